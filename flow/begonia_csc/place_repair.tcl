# SETUP REPAIR
# With ideal clocks, after the repair of slew and load and before legal placement, so that the
# clock tree stage starts from a placement that meets the clock. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
