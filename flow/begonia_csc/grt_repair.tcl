# LONG WIRES
# Bus wires of 130 um and more in the strips, on a single buffer, broke the slew limit of 320 ps
# once extracted (up to 387 ps) while the global routes' estimates met it. They are cut to
# TOP_MAX_WIRE_LENGTH um here, setup and hold are repaired again on the new wires, and the moved
# cells are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file \
  [file join $::env(REPORTS_DIR) congestion_post_long_wires.rpt]
estimate_parasitics -global_routing
