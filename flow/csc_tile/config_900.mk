# 900 MHZ GRADE
# Release 1.2's settings, with the grade's constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# REPAIR AFTER THE TREE
export TILE_FLOW_SDC = $(SDC_FILE)
