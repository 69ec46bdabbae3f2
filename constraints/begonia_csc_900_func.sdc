source constraints/grade_900.sdc
source constraints/graded/begonia_csc_func.sdc
