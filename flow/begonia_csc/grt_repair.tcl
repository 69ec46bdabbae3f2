# REPAIR ON THE GLOBAL ROUTES
# Slew and load with long wires cut, then setup, then hold with the hold-delay cells.
source $::env(HOLD_REPAIR_TCL)

# LONG WIRES
# Bus wires of 130 um and more in the strips, on a single buffer, broke the slew limit of 320 ps
# once extracted (up to 387 ps) while the global routes' estimates met it. They are cut to
# TOP_MAX_WIRE_LENGTH um here, setup and hold are repaired again on the new wires, and the moved
# cells are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -global_routing
repair_setup_then_hold $::env(GRT_HOLD_MARGIN)

# PORT BUFFERS
# A cone of logic that the timing repair rebuilds can take an input port's own buffer into it
# (hsize[2] was left driving an OR3 so), and sign-off's electrical check wants a buffer between
# every port and its logic. Such a port gets a buffer back for its logic loads.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set logic_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      lappend logic_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if { [llength $logic_pins] } {
    set name port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $logic_pins -buffer_name $name \
      -net_name ${name}_net
    puts "[$bterm getName]: a buffer for [llength $logic_pins] logic loads"
  }
}

detailed_placement
global_route -end_incremental -congestion_report_file \
  [file join $::env(REPORTS_DIR) congestion_post_long_wires.rpt]
estimate_parasitics -global_routing
