# FUNCTIONAL CLOCK
source constraints/graded/csc_tile_clock.sdc

# The timing views are written without port drivers, because the view writer would add the clock port's
# driver to every arc, and the top drives the tile's ports with its own cells. scan_en and test_mode stay
# free, as in the flow.
source constraints/graded/csc_tile_common.sdc
