# SCAN CLOCK
# Both clock ports carry the same 100 MHz scan clock in shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# SHIFT MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode gives the tester the compute reset pin itself.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORTS
source constraints/graded/begonia_csc_common.sdc

# CROSSINGS
# Every flop takes its scan input in shift and no chain mixes the two clocks, so the functional paths between
# clk and hclk carry nothing here. They keep the bounds of func, and the two trees need not be balanced.
source constraints/graded/begonia_csc_crossings.sdc
