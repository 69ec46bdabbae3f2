tests/tile/icg_model.sv
rtl/csc_pkg.sv
tb/csc_model_pkg.sv
rtl/csc_clock_gate.sv
rtl/csc_slab_extent.sv
rtl/csc_slab_test.sv
rtl/csc_halve.sv
rtl/csc_tile_input.sv
rtl/csc_interpolate.sv
rtl/csc_project.sv
rtl/csc_front_end.sv
rtl/csc_context.sv
rtl/csc_subdivide.sv
rtl/csc_tile_result.sv
rtl/csc_tile.sv
tests/tile/csc_tile_tb.sv
