source constraints/grade_900.sdc
source constraints/graded/csc_tile.sdc
