tests/tile/icg_model.sv
rtl/csc_clock_gate.sv
rtl/csc_sync.sv
rtl/csc_reset_sync.sv
rtl/csc_ahb_slave.sv
rtl/csc_config_cdc.sv
rtl/csc_event_counter.sv
rtl/csc_counters.sv
rtl/csc_counter_cdc.sv
rtl/csc_control.sv
