# WELL TAPS
# A cell must lie within 30 um of a tap along both wells. Taps every 25 um in each row, with
# the tap cell as end cap, keep every cell well inside that.
tapcell -distance $::env(TILE_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
