# REPAIR ON THE GLOBAL ROUTES
# Slew and load, then setup, then hold with the hold-delay cells, and the moved cells are routed
# again.
source $::env(HOLD_REPAIR_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
estimate_parasitics -global_routing
repair_setup_then_hold $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file \
    [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
estimate_parasitics -global_routing
