# CLOCK TREE
# The tree is balanced to a bounded skew, so that the port registers stay near the mean arrival
# that the port budgets count from. Register clock pins aim at 45 ps of slew at SS, which leaves
# room under the 60 ps that sign-off allows at TT. The tree is built of LVT buffers, like the flops.
export TILE_CLOCK_MAX_SKEW = 25
export TILE_CLOCK_MAX_SLEW = 45
export TILE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TILE_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_ARGS = -max_skew $(TILE_CLOCK_MAX_SKEW) -max_slew $(TILE_CLOCK_MAX_SLEW) \
	-buf_list {$(TILE_CLOCK_BUFFERS)} -root_buf $(TILE_CLOCK_ROOT_BUFFER)

# Clock wires are estimated as M5, where the router takes the tree's trunks.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_wires.tcl
export TILE_CLOCK_LAYER = M5

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the SDC is read again once the tree stands, and setup and
# hold are repaired against it at both corners. SDC_FILE is unset by then, so the path comes
# under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_FLOW_SDC = $(TILE_ROOT)/constraints/csc_tile.sdc
