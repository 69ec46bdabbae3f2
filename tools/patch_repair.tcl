# REPAIR OF THE PATCHED TOP ON EXTRACTED WIRES
# The router's repair_routed_timing on the routed, patched database, as in the layout's own ECO
# stage (route_eco.tcl), with every start cell locked and under dont_touch, so that the repair
# only sizes and buffers the ECO's own cells and nets. The stage fails if a start cell has moved,
# gone or changed its master.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow begonia_csc patch_layout.tcl]
patch_load $::env(PATCH_IN_ODB) $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)
if { [info exists ::env(ECO_PREPARE_TCL)] && $::env(ECO_PREPARE_TCL) != "" } {
  source $::env(ECO_PREPARE_TCL)
}

set block [ord::get_db_block]
lassign [patch_read_layout $::env(PATCH_START_LAYOUT)] start_cells start_nets
set kept_cells [patch_lock_start $block $start_cells]
puts "Start cells locked: [dict size $kept_cells] of [dict size $start_cells]"
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $kept_cells [$inst getName]] } {
    lappend held $inst
  }
}
set_dont_touch $held

set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc new_cell_count { block start_cells } {
  set count 0
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller] } {
      incr count
    }
  }
  return $count
}
set before [new_cell_count $block $start_cells]

set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $cells
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(PATCH_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
set_dont_use $cells
unset_dont_touch $held
puts [format "Repair: new cells %d before, %d after" $before [new_cell_count $block $start_cells]]

# CHECKS
set moved [patch_start_changes $block $kept_cells]
if { [llength $moved] > 0 } {
  utl::error FLW 185 "Start cells changed in the repair: [join [lrange $moved 0 19] {; }]"
}
if { ![design_is_routed] } {
  utl::error FLW 186 "The repair left nets unrouted."
}
set faults [check_wiring]
if { $faults != 0 } {
  utl::error FLW 187 "The repaired top's wiring has $faults faults."
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(PATCH_OUT_ODB)
