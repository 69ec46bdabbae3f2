# ROUTING OF THE PATCHED TOP
# The nets whose pins the patch changed, and the new cells' nets, are routed in a session of the
# router's follow_edits on the patched database: it places the new cells legally, takes the
# fillers out, routes the changed nets globally and in detail, and extracts. Every start cell is
# locked through it, and the stage fails if one has moved or changed its master. Fillers go back
# at the end of the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow begonia_csc patch_layout.tcl]
patch_load $::env(PATCH_IN_ODB) $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)

set block [ord::get_db_block]
lassign [patch_read_layout $::env(PATCH_START_LAYOUT)] start_cells start_nets
set kept_cells [patch_lock_start $block $start_cells]
puts "Start cells locked: [dict size $kept_cells] of [dict size $start_cells]"

# The detailed router's options, as the flow's routing step gives them
set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# CHANGED NETS
# The session starts before the edits that it must follow: the wires of every changed net are
# taken out in it, and each new cell is placed again where the patch put it.
set changed [patch_changed_nets $block $start_nets]
set opened [follow_edits]
puts "Session opened: $opened"
set unwired 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller] } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr new_cells
}
puts "Changed nets: [llength $changed], of which $unwired had wires; new cells: $new_cells"

set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $::env(RCX_RULES)]]
global_route -end_incremental
puts "Routed: $result"

# CHECKS
set moved [patch_start_changes $block $kept_cells]
if { [llength $moved] > 0 } {
  utl::error FLW 181 "Start cells changed in routing: [join [lrange $moved 0 19] {; }]"
}
if { ![design_is_routed] } {
  utl::error FLW 182 "The patched top has unrouted nets."
}
set faults [check_wiring]
if { $faults != 0 } {
  utl::error FLW 183 "The patched top's wiring has $faults faults."
}
if { [dict get $result violations] != 0 } {
  utl::error FLW 184 "Detailed routing left [dict get $result violations] violations."
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(PATCH_OUT_ODB)
