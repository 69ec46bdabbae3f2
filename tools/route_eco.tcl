# REPAIR ON EXTRACTED WIRES AFTER DETAILED ROUTING
# A scripted ECO stage on the routed database of either level, with the router's own command
# repair_routed_timing: it extracts the routed wires, repairs hold (and any setup or limit that
# fails) against them, routes the changed nets again incrementally, extracts again and keeps a
# round only where it gained. Hold aims at ECO_HOLD_MARGIN, a small margin over the flow's
# extraction, since the repairs before it aimed short of the final margin. As in the other
# stages, only the hold repair may use the hold-delay cells: they are allowed for this call alone,
# and the stage reports any that stand outside a hold buffer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)
# A level's own settings for this stage
if { [info exists ::env(ECO_PREPARE_TCL)] && $::env(ECO_PREPARE_TCL) != "" } {
  source $::env(ECO_PREPARE_TCL)
}

# The detailed router's options, as the flow's routing step gives them
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc hold_buffer_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr count
    }
  }
  return $count
}
set before [hold_buffer_count]

set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $cells
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
set_dont_use $cells

puts [format "ECO: hold buffers %d before, %d after" $before [hold_buffer_count]]

if { ![design_is_routed] } {
  error "The ECO left nets unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
