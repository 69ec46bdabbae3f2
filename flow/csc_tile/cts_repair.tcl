# CONSTRAINTS AGAINST THE TREE
# With the tree built, the port delays count from the register nearest the mean arrival.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
# Both corners are loaded, so setup is repaired at SS, then hold at FF with the hold-delay cells.
source $::env(HOLD_REPAIR_TCL)
repair_setup_then_hold $::env(CTS_HOLD_MARGIN)

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
