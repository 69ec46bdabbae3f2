# TILE PORT BUDGETS
# Delay outside the tile in ps, counted from the mean clock arrival at its registers. The specification derives
# them from the routed top (Begonia-CSC specification, section Port budgets).
set tile_input_max 950
set tile_input_min 0
set tile_output_max 800
set tile_output_min -25

# scan_en and test_mode are held steady in every mode, so they take a budget of their own that their buffer
# trees inside the tile fit in.
set tile_test_input_max 800
