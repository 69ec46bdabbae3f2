# SETUP REPAIR
# Global placement leaves a few multiplier paths on long wires. Repairing setup here, with ideal
# clocks, lets the clock tree stage start from a placement that meets the clock. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
