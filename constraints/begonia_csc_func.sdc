source constraints/grade_800.sdc
source constraints/graded/begonia_csc_func.sdc
