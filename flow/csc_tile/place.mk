# GLOBAL PLACEMENT
# A density just above the placed utilization (57%) spreads the cells evenly. Against 0.66 it
# gave 34 ps of setup slack at SS instead of 21, and a drop of 1.05% instead of 1.24%.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN CHAINS
# Two chains stitched by location once the cells have their places. A band of 2.16 um (eight
# rows) is near the height that makes a serpentine of 1,550 flops in a quarter column shortest.
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export TILE_SCAN_BAND = 2.16
export TILE_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# SETUP REPAIR
# After the repair of slew and load, before legal placement.
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place_repair.tcl
