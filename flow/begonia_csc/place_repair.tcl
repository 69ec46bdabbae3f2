# LONG WIRES
# Bus wires in the strips are cut to TOP_MAX_WIRE_LENGTH um before the timing repair, since
# single buffers on 130 um broke the slew limit once routed (grt_repair.tcl).
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# SETUP REPAIR
# With ideal clocks, after the repair of slew and load and before legal placement, so that the
# clock tree stage starts from a placement that meets the clock. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
