# CONFIGURATION, COUNTER AND STATUS CROSSINGS
# In func hclk and clk are asynchronous, and every path between them ends in a synchronizer or in a register
# that a handshake holds stable, so each crossing is bounded to one clk period whatever the tree latencies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same bound holds from clk to hclk, for the acknowledges, the counter snapshot and the reset status.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks have no edge pair to hold against, so the hclk to clk crossings carry no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise for the clk to hclk crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
