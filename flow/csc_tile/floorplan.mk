# OUTLINE
# floorplan.tcl sizes the die from the synthesized area before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export TILE_UTILIZATION = 0.62
export TILE_ASPECT = 1.5
export TILE_CORE_MARGIN = 1.08

# Area that the clock tree, hold buffers and timing repair add, as a share of the scan netlist.
# The routed tile grew 5.8% over its scan netlist (4,006 to 4,239 um2), with the chains
# stitched by clock gate.
export TILE_GROWTH = 0.06

# PINS
# All ports sit on the south edge on M5, which faces the band in the top's R0 and MX rows.
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export TILE_PIN_LAYER = M5
export TILE_PIN_CORNER_GAP = 2.0

# SCAN
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl

# TAPS
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export TILE_TAP_DISTANCE = 25

# POWER GRID
# M1 and M2 rails, M5 and M6 straps, supply pins on M6. Straps are given as width, spacing,
# pitch and offset in um. The tile may drop 0.4% of the supply, and the rail vias under the M5
# straps carry most of it: at the default activity and SS power (49 mW), an M5 pitch of 5.4 um
# dropped 4.1%, 2.7 um 2.3% and 1.35 um 1.3% after placement. Sign-off judges the drop at the
# workload's power at TT (4.3 mW), where the routed tile on the 1.35 um pitch dropped 0.065%. The
# grid stays, since routing has room beside it. The pin script keeps the M5 pins off the strap
# columns.
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export TILE_M5_STRAP = 0.12 0.072 1.35 0.3
export TILE_M6_STRAP = 0.288 0.096 5.4 0.513
