set clk_period 1111

# CROSSINGS
# Every path between clk and hclk is bounded to one compute period.
set crossing_bound 1111

# TOP PORT BUDGETS
# Each compute port keeps its share of the period (40%, 44.8% and 50%). AHB-Lite stays on hclk.
set job_budget 444
set result_budget 498
set fill_budget 556
set ahb_budget 1125

# TILE PORT BUDGETS
# The tile keeps the share that it needs inside at 800 MHz (260 ps behind an input, 410 ps ahead
# of an output), and the band takes the 139 ps that the period loses (Begonia-CSC specification,
# section 900 MHz grade).
set tile_input_max 811
set tile_input_min 0
set tile_output_max 661
set tile_output_min -25
set tile_test_input_max 661
