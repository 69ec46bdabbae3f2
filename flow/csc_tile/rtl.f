# SHARED
rtl/csc_pkg.sv
rtl/csc_clock_gate.sv

# INPUT BUFFERS
rtl/csc_tile_input.sv

# FRONT END
rtl/csc_interpolate.sv
rtl/csc_project.sv
rtl/csc_slab_extent.sv
rtl/csc_slab_test.sv
rtl/csc_front_end.sv

# SUBDIVISION
rtl/csc_halve.sv
rtl/csc_context.sv
rtl/csc_subdivide.sv

# RESULT AND TOP
rtl/csc_tile_result.sv
rtl/csc_tile.sv
