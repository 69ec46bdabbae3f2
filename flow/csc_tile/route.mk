# GLOBAL ROUTING
# The global routes' estimates take the extraction rules (tools/), and the repair after global
# routing is the flow's own hook, so that only its hold repair takes the hold-delay cells.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_repair.tcl

# HOLD MARGINS BY STAGE, ps
# Only the repair on extracted wires after detailed routing (the ECO stage) pads hold to the
# final margin. The repairs on placement estimates after the tree and on the global routes
# before it mend only what fails, since their estimates err by a few ps either way.
export CTS_HOLD_MARGIN = -20
export GRT_HOLD_MARGIN = -5
export ECO_HOLD_MARGIN = 8
