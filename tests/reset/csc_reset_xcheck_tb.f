rtl/csc_pkg.sv
rtl/csc_clock_gate.sv
rtl/csc_sync.sv
rtl/csc_reset_sync.sv
rtl/csc_round_robin.sv
rtl/csc_ahb_slave.sv
rtl/csc_config_cdc.sv
rtl/csc_event_counter.sv
rtl/csc_counters.sv
rtl/csc_counter_cdc.sv
rtl/csc_control.sv
rtl/csc_job_port.sv
rtl/csc_job_queue.sv
rtl/csc_rf_64x64.sv
rtl/csc_dispatcher.sv
rtl/csc_fill_stage.sv
rtl/csc_sram_256x128.sv
rtl/csc_curve_bank.sv
rtl/csc_bank_array.sv
rtl/csc_port_select.sv
rtl/csc_crossbar.sv
rtl/csc_result_fifo.sv
rtl/csc_result_merge.sv
rtl/csc_node_count.sv
rtl/csc_tile_input.sv
rtl/csc_interpolate.sv
rtl/csc_project.sv
rtl/csc_slab_extent.sv
rtl/csc_slab_test.sv
rtl/csc_front_end.sv
rtl/csc_halve.sv
rtl/csc_context.sv
rtl/csc_subdivide.sv
rtl/csc_tile_result.sv
rtl/csc_tile.sv
rtl/begonia_csc.sv
models/fakeram_256x128.v
models/fakeregfile_64x64.v
tests/tile/icg_model.sv
tests/reset/csc_reset_xcheck_tb.sv
