# FUNCTIONAL CLOCKS
source constraints/graded/begonia_csc_clocks.sdc

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# scan_en and test_mode stay free here, so that the flow also times and repairs the shift paths behind the
# clock gates. Only the sign-off mode files hold them by case analysis.
source constraints/graded/begonia_csc_common.sdc
source constraints/graded/begonia_csc_crossings.sdc
