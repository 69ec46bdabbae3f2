# 900 MHZ GRADE
# Release 1.2's settings, with the grade's constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# OUTLINE
# The grade keeps release 1.2's outline, where the outline script would size the die from the
# grade's larger synthesis (70.416 x 105.840 um in the first run).
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/held_outline.tcl
export TILE_DIE_WIDTH = 69.984
export TILE_DIE_HEIGHT = 104.760

# REPAIR AFTER THE TREE
export TILE_FLOW_SDC = $(SDC_FILE)
