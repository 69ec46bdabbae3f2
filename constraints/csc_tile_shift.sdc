source constraints/grade_800.sdc
source constraints/graded/csc_tile_shift.sdc
