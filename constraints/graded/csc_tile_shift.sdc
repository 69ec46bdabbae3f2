# SCAN CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# SHIFT MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode on, as the tester does.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORTS
source constraints/graded/csc_tile_common.sdc
