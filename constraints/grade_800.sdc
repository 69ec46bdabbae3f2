# COMPUTE CLOCK
set clk_period 1250

# CROSSINGS
# Every path between clk and hclk is bounded to one compute period.
set crossing_bound 1250

# TOP PORT BUDGETS
# Delay outside the block in ps: the requirements' job, result, fill and AHB-Lite figures.
set job_budget 500
set result_budget 560
set fill_budget 625
set ahb_budget 1125

# TILE PORT BUDGETS
# Derived from the routed top at RTL freeze (Begonia-CSC specification, section Port budgets).
set tile_input_max 950
set tile_input_min 0
set tile_output_max 800
set tile_output_min -25
set tile_test_input_max 800
