# DESIGN
export DESIGN_NAME = csc_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(abspath $(patsubst %/,%,$(dir $(DESIGN_CONFIG))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

# CONSTRAINTS
# The flow's SDC leaves scan_en and test_mode free. Paths inside it count from the project's root.
export SDC_FILE ?= $(TILE_ROOT)/constraints/csc_tile.sdc

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CELLS
# DFFHQx4 has no scan twin, so flops are DFFHQN until the scan swap. The platform's own list
# would overwrite a plain assignment.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# The hold-delay cells, which only the hold repairs may use (flow/common/hold_repair.tcl)
export HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R
export HOLD_REPAIR_TCL = $(TILE_ROOT)/flow/common/hold_repair.tcl

# The router's settings for estimates and its repair on extracted wires (tools/)
export GRT_ESTIMATE_TCL = $(TILE_ROOT)/tools/grt_estimate.tcl
export ROUTE_ECO_TCL = $(TILE_ROOT)/tools/route_eco.tcl

# Synthesis builds no scan flops and no clock gates of its own. The RTL's clock gates are
# instances and stay.
export SYNTH_DONT_USE = SDF* ICG*

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# MARGINS
# Hold slack fell from 10 ps at the tree's estimates to 7 ps at sign-off's extraction, and the
# top's flat timing reads hold inside a block 4 to 6 ps worse again, so the flow's own steps aim
# at 15 ps. The repairs of the tree, the global routes and the ECO stage aim at theirs
# (route.mk).
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# STAGES
include $(TILE_FLOW_DIR)/floorplan.mk
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
include $(TILE_FLOW_DIR)/views.mk
