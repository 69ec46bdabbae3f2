# CLOCK WIRES
# The platform's estimate of clock wires (51 ohm/um) is far above M5's 19 ohm/um.
set_wire_rc -clock -layer $::env(TILE_CLOCK_LAYER)
