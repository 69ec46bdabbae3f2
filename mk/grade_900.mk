# 900 MHZ GRADE
# Release 1.2's RTL, outlines and floorplan, closed afresh at a compute clock of 1.111 ns in a
# build folder of its own. The 800 MHz grade's files are left as they are, so its build is not
# redone.
BUILD ?= build/900

# CONSTRAINTS
# The grade's values (constraints/grade_900.sdc) feed the mode files in constraints/graded/.
TILE_SDC := constraints/csc_tile_900.sdc
TILE_FUNC_SDC := constraints/csc_tile_900_func.sdc
TILE_SHIFT_SDC := constraints/csc_tile_900_shift.sdc
TILE_VIEWS_SDC := constraints/csc_tile_900_views.sdc
TOP_SDC := constraints/begonia_csc_900.sdc
TOP_FUNC_SDC := constraints/begonia_csc_900_func.sdc
TOP_SHIFT_SDC := constraints/begonia_csc_900_shift.sdc

# FLOW SETTINGS
# Each level's settings for the grade read the 800 MHz settings first and change only what the
# grade needs.
TILE_FLOW_CONFIG := flow/csc_tile/config_900.mk
TOP_FLOW_CONFIG := flow/begonia_csc/config_900.mk
TILE_GRADE_INPUTS := $(TILE_FLOW_CONFIG) flow/csc_tile/held_outline.tcl
TOP_GRADE_INPUTS := $(TOP_FLOW_CONFIG)

# SIGN-OFF
# The sign-off command's folders are named by configuration, and the own checks read the
# grade's layouts, mode files and budgets.
SIGNOFF_NAMES := csc_tile_900 begonia_csc_900
TILE_SIGNOFF := build/signoff/csc_tile_900
TOP_SIGNOFF := build/signoff/begonia_csc_900
TOP_FINAL_DEF := $(BUILD)/begonia_csc/spared/begonia_csc.def
FLAT_SDC_STEM := begonia_csc_900
BUDGET_SDC := constraints/begonia_csc_900.sdc
TILE_BUDGETS := constraints/grade_900.sdc

# OWN CHECKS
# The simulations run at the grade's compute period, the latency and clock gate runs from the
# grade's design description. Their bench logs, and the four-state reset run's, must show that
# period. The top's scan run reads the spared top, as at 800 MHz, and the targets take
# the grade's utilization and hold buffer limits.
GRADE_PERIOD_NS := 1.111
LATENCY_DESIGN := designs/begonia_csc_900.json
LATENCY_PLUSARGS := +test=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS)
LATENCY_PERIOD_NS := $(GRADE_PERIOD_NS)
GATES_DESIGN := designs/begonia_csc_900.json
GATES_BAD_RUN := +test=ahb +seed=4 +period_ns=$(GRADE_PERIOD_NS)
GATES_PERIOD_NS := $(GRADE_PERIOD_NS)
RESET_XCHECK_PLUSARGS := +period_ns=$(GRADE_PERIOD_NS)
RESET_XCHECK_PERIOD_NS := $(GRADE_PERIOD_NS)
TOP_SCAN_NETLIST := $(BUILD)/begonia_csc/spared/begonia_csc.v
TOP_SCAN_CHAINS := $(BUILD)/begonia_csc/spared/scan_chains.rpt
TARGETS_LIMITS := --max-utilization 65 --max-hold-buffers 1500

# PICTURES
TOP_PICTURE_GDS := $(BUILD)/begonia_csc/spared/begonia_csc.gds
TOP_PICTURE := runs/layout-begonia_csc_900.png
TILE_PICTURE := runs/layout-csc_tile_900.png


# SPARE CELL POOL
# The top's grid follows the grade's own placement; the tile's outline, and so its grid, is shared.
SPARE_TOP_GRID := flow/begonia_csc/spare_grid_900.txt

# DRC WINDOWS
# Sign-off's draws depend on the layout, so each grade has its own seeds.
DRC_TILE_SEEDS := 16 19 12 15
DRC_TOP_SEEDS := 6 9
