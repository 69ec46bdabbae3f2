# TILE TEST ENABLES
# scan_en and test_mode reach the tiles on nets of their own, driven from the port's buffer. The
# port's tree also drives the band's scan flops, and on that shared tree scan_en reached u_tile0
# 837 ps after the tile's reference at SS, past the tiles' budget for test inputs (800 ps at
# 800 MHz, make tile-budgets). The repair of long wires below buffers the new nets by length, and
# the trees are then kept from later repairs, which would merge them back into the band's tree.
set block [ord::get_db_block]
set tile_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffers [$port_net getITerms]
  if { [llength $port_buffers] != 1 } {
    utl::error FLW 230 "$port drives [llength $port_buffers] cell pins, not its port buffer alone."
  }
  set port_buffer [[lindex $port_buffers 0] getInst]
  set buffered ""
  foreach iterm [$port_buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffered [$iterm getNet]
    }
  }
  if { $buffered == "" || $buffered == "NULL" } {
    utl::error FLW 231 "The port buffer [$port_buffer getName] of $port drives no net."
  }

  set tile_net [odb::dbNet_create $block ${port}_tiles]
  set driver [odb::dbInst_create $block $tile_driver ${port}_tiles_driver]
  [$driver findITerm A] connect $buffered
  [$driver findITerm Y] connect $tile_net
  lassign [$port_buffer getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  set moved 0
  foreach tile [$block getInsts] {
    if { [[$tile getMaster] getName] != "csc_tile" } {
      continue
    }
    set pin [$tile findITerm $port]
    $pin disconnect
    $pin connect $tile_net
    incr moved
  }
  if { $moved != 8 } {
    utl::error FLW 232 "$port reached $moved tiles, not 8."
  }
  puts "Tile test enable: $port to $moved tiles on [$tile_net getName], from [$port_buffer getName]"
}

# LONG WIRES
# Bus wires in the strips are cut to TOP_MAX_WIRE_LENGTH um before the timing repair, since
# single buffers on 130 um broke the slew limit once routed (grt_repair.tcl).
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# TILE TEST ENABLE TREES
# The repair of long wires sizes for slew alone, and its small buffers took test_mode to u_tile3
# 859 ps after the tile's reference. Each buffer and inverter of the trees, the driver included,
# becomes a BUFx12f or an INVx8, and every cell and net from the driver to the tiles' pins is
# then kept as it stands. A load other than a buffer, an inverter or a tile pin stops the flow.
set tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set tree_inverter [[ord::get_db] findMaster INVx8_ASAP7_75t_R]
foreach port {scan_en test_mode} {
  set driver [$block findInst ${port}_tiles_driver]
  $driver swapMaster $tree_buffer
  $driver setDoNotTouch 1
  set nets [list [$block findNet ${port}_tiles]]
  set reached 0
  set kept 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $master == "csc_tile" } {
        incr reached
      } elseif { [string match BUF* $master] || [string match INV* $master] } {
        $inst swapMaster [expr { [string match BUF* $master] ? $tree_buffer : $tree_inverter }]
        $inst setDoNotTouch 1
        incr kept
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      } else {
        utl::error FLW 233 "[$inst getName] ($master) loads the tiles' $port tree."
      }
    }
  }
  if { $reached != 8 } {
    utl::error FLW 234 "The tiles' $port tree reaches $reached tile pins, not 8."
  }
  puts "Tile test enable: $port tree of $kept buffers kept to 8 tile pins"
}

# SETUP REPAIR
# With ideal clocks, after the repair of slew and load and before legal placement, so that the
# clock tree stage starts from a placement that meets the clock. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
