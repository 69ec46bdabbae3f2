TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME = begonia_csc
export DESIGN_NICKNAME = begonia_csc
export PLATFORM = asap7

# CONSTRAINTS
# The flow's SDC leaves scan_en and test_mode free. Paths inside it count from the project's root.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/begonia_csc.sdc

# TILE
# The tile is hardened on its own and enters the top as a macro, by its abstract and one
# Liberty view a corner. The project's make passes their paths.
TILE_VIEWS ?= $(PROJECT_DIR)/build/csc_tile/views
TILE_LEF ?= $(TILE_VIEWS)/csc_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/csc_tile_SS.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/csc_tile_FF.lib
TILE_GDS ?= $(PROJECT_DIR)/build/csc_tile/final/csc_tile.gds

# LIBRARIES
# The memories have a typical view only, which both corners read (the SDC derates it).
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(TILE_SLOW_LIB)

# LVT comes first, so flops, clock buffers, taps and ties are LVT. The clock gate wrapper's
# cell is RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TILE_GDS)

# CELLS
# DFFHQx4 has no scan twin, so flops are DFFHQN until the scan swap. The platform's own list
# would overwrite a plain assignment.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export SYNTH_DONT_USE = SDF* ICG*

# The hold-delay cells, which only the hold repairs may use (flow/common/hold_repair.tcl)
export HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R
export HOLD_REPAIR_TCL = $(PROJECT_DIR)/flow/common/hold_repair.tcl

# The router's settings for estimates and its repair on extracted wires (tools/)
export GRT_ESTIMATE_TCL = $(PROJECT_DIR)/tools/grt_estimate.tcl
export ROUTE_ECO_TCL = $(PROJECT_DIR)/tools/route_eco.tcl

# FLOORPLAN
# Die, core, rows and pins follow the tile's abstract (plan.tcl).
# Over the RAMs only M6 runs east to west, so the bus strips above and below them carry the
# rest of the band's horizontal wires. Strips of 13 um left 737 gcell edges short at global
# route, 17 um left 9 and 21.6 um none, at placement with an earlier band.
export TOP_STRIP_HEIGHT ?= 21.6
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export TOP_CHANNEL_DENSITY ?= 45
export TAPCELL_TCL = $(TOP_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/routing.tcl

# PLACEMENT
# The router's repair settings (tools/) are set ahead of global placement.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_prepare.tcl
export TOP_ROUTER_SETTINGS = $(PROJECT_DIR)/tools/top_repair_settings.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_MAX_WIRE_LENGTH = 100

# SCAN CHAINS
# Chains 16 and 17 are stitched by location after global placement. Columns of 4.32 um (80
# sites) are walked north and south in turn.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_COLUMN = 4.32
export TOP_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# MARGINS
# In the SDC's unit, ps. The stock repairs after the tree and on the global routes are off, so
# hold is repaired by the project's steps alone. Those after the tree and on the global routes
# mend only what fails, since their estimates err by a few ps either way, and the ECO stage pads
# hold to 10 ps on the flow's extraction, where 6 ps had read +2.4 ps at sign-off. Slew keeps 40%
# of each limit in hand, since long routed wires in the bus strips took pins up to 53 ps past
# their limit of 320 ps with 20%.
export CTS_HOLD_MARGIN = -20
export GRT_HOLD_MARGIN = -5
export ECO_HOLD_MARGIN = 10
# The ECO stage pads the hold of the data inputs for the reference that flat timing takes
# (eco_prepare.tcl), which counts the clk inputs from every clk register, the tiles' included. The
# band's own clk scan input is padded like the data inputs. Chain 17 is on hclk, whose registers
# all lie in the band, so its reference is the same in flat timing as at the top.
export ECO_PREPARE_TCL = $(TOP_FLOW_DIR)/eco_prepare.tcl
export TOP_PADDED_INPUTS = job_valid job_data[*] fill_valid fill_addr[*] fill_word[*] fill_data[*] \
  res_ready scan_in[16]
export TOP_PORT_HOLD_EXTRA = 25
# It also holds the band to the tiles' output budget (-25 ps, so 25 ps of hold) on their outputs.
export TOP_TILE_OUTPUTS = beat_credit result_valid result_data[*] node_done
export TOP_TILE_OUTPUT_HOLD = 25
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 40

# CLOCK TREE
# Skew is bounded, so that the port registers stay near the mean arrival that the port budgets
# count from, and register clock pins aim at 45 ps of slew at SS under sign-off's 60 ps at TT.
# The tiles' clk pins are balanced with the latency that their Liberty views give for their own
# trees. The tree is built of LVT buffers, like the flops.
export TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -max_skew 25 -max_slew 45 -buf_list {$(TOP_CLOCK_BUFFERS)} \
  -root_buf BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export TOP_MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
# Branches fed anew from up the tree (cts_repair.tcl), with their aims before the registers' mean
# arrival: the gates of the job and fill input registers, the queue and bank macros. Other gate
# branches aim at the mean where they lie more than TOP_BRANCH_TOLERANCE ps after it.
export TOP_BRANCH_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export TOP_PORT_REGISTERS = u_job_port.in_* u_fill.input_*
export TOP_PORT_CLOCK_LEAD = 10
export TOP_QUEUE_CLOCK_LEAD = 30
export TOP_BANK_CLOCK_LEAD = 30
export TOP_BRANCH_TOLERANCE = 8
export TOP_CLOCK_LAYER = M5

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the SDC is read again once the tree stands. SDC_FILE is
# unset by then, so its path comes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_FLOW_SDC := $(SDC_FILE)

# GLOBAL AND DETAILED ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_prepare.tcl
# The repair after global routing is the flow's own hook, so that only its hold repair takes the
# hold-delay cells.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_prepare.tcl
