# FUNCTIONAL CLOCK
source constraints/graded/csc_tile_clock.sdc

# FUNCTIONAL MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORTS
source constraints/graded/csc_tile_common.sdc
