# LIBERTY AND DATABASE
# One mode a session, at SS. The mode's SDC is read as sign-off reads it, after the clock tree, and
# written out again as one file with every sourced file and helper resolved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "handoff_constraints.tcl: one corner a session, not $corner"
}
read_db $::env(RESULTS_DIR)/6_final.odb

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
if { ![file exists $spef] } {
  error "handoff_constraints.tcl: no parasitics $spef"
}
file mkdir $handoff

# NETLISTS
# The router writes every instance unless it is named for removal. The plain netlist leaves out the
# physical-only cells (fill, decap, taps, antenna cells), as the flow's final netlist does. The
# netlist for LVS keeps them and adds the supply connections.
if { $::env(HANDOFF_NETLISTS) } {
  set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach type $physical_types {
        if { [string match $type [$master getType]] } {
          lappend physical_masters [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical_masters $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/$design.pg.v
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the built tree and the parasitics.
# The SDC's port loads come after the first read of the parasitics, so they are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
write_sdc $handoff/${design}_$mode.sdc.full

# SUPPLY PORTS
# The SDC's port loads reach the supply ports too, which the netlist without supplies lacks.
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    lappend supplies [$net getName]
  }
}
set full [open $handoff/${design}_$mode.sdc.full r]
set written [open $handoff/${design}_$mode.sdc w]
set dropped 0
foreach line [split [string trimright [read $full] "\n"] "\n"] {
  set supply_line 0
  foreach supply $supplies {
    if { [string match "*\\\[get_ports {$supply}\\\]" $line] } {
      set supply_line 1
    }
  }
  if { $supply_line } {
    incr dropped
    continue
  }
  puts $written $line
}
close $full
close $written
file delete $handoff/${design}_$mode.sdc.full
puts "handoff $design $mode: $dropped lines on the supply ports left out"
puts [format "handoff %s %s: setup slack %.1f ps, hold slack %.1f ps at %s" $design $mode \
  [worst_slack -max] [worst_slack -min] $corner]
