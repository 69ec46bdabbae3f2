# FUNCTIONAL CLOCKS
source constraints/graded/begonia_csc_clocks.sdc

# FUNCTIONAL MODE
# Functional mode holds scan shift off and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the compute reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORTS AND CROSSINGS
source constraints/graded/begonia_csc_common.sdc
source constraints/graded/begonia_csc_crossings.sdc
