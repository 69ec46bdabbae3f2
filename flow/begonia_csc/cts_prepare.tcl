# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where M5, which takes the trunks, has 19.
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

# MEMORY CLOCK PINS
# The tree builder would put the memories on one macro tree with the tiles, away from the
# registers that they talk to. Their clock pins leave the clock net here and are clocked from
# the register tree once it is built (cts_repair.tcl).
set block [ord::get_db_block]
set ::top_memory_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  switch $master_name {
    fakeram_256x128 { set pins {clk} }
    fakeregfile_64x64 { set pins {wclk rclk} }
    default { continue }
  }
  foreach pin $pins {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if { $net == "NULL" || [$net getName] != "clk" } {
      utl::error FLW 161 "[$inst getName]/$pin is not on the clk net."
    }
    $term disconnect
    lappend ::top_memory_clock_pins [list [$inst getName] $pin]
  }
}
puts "Took [llength $::top_memory_clock_pins] memory clock pins off clk for the tree."
