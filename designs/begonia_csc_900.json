{
 "top": "begonia_csc",
 "files": [
  "rtl/csc_pkg.sv",
  "rtl/begonia_csc.sv",
  "rtl/csc_ahb_slave.sv",
  "rtl/csc_bank_array.sv",
  "rtl/csc_clock_gate.sv",
  "rtl/csc_config_cdc.sv",
  "rtl/csc_context.sv",
  "rtl/csc_control.sv",
  "rtl/csc_counter_cdc.sv",
  "rtl/csc_counters.sv",
  "rtl/csc_crossbar.sv",
  "rtl/csc_curve_bank.sv",
  "rtl/csc_dispatcher.sv",
  "rtl/csc_event_counter.sv",
  "rtl/csc_fill_stage.sv",
  "rtl/csc_front_end.sv",
  "rtl/csc_halve.sv",
  "rtl/csc_interpolate.sv",
  "rtl/csc_job_port.sv",
  "rtl/csc_job_queue.sv",
  "rtl/csc_node_count.sv",
  "rtl/csc_port_select.sv",
  "rtl/csc_project.sv",
  "rtl/csc_reset_sync.sv",
  "rtl/csc_result_fifo.sv",
  "rtl/csc_result_merge.sv",
  "rtl/csc_rf_64x64.sv",
  "rtl/csc_round_robin.sv",
  "rtl/csc_slab_extent.sv",
  "rtl/csc_slab_test.sv",
  "rtl/csc_sram_256x128.sv",
  "rtl/csc_subdivide.sv",
  "rtl/csc_sync.sv",
  "rtl/csc_tile.sv",
  "rtl/csc_tile_input.sv",
  "rtl/csc_tile_result.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "csc_tb",
  "files": [
   "models/fakeram_256x128.v",
   "models/fakeregfile_64x64.v",
   "tb/csc_model_pkg.sv",
   "tb/csc_cases_pkg.sv",
   "tb/csc_gate_pkg.sv",
   "tb/csc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload +seed=1 +period_ns=1.111",
   "+test=random,head_commit +seed=1 +period_ns=1.111",
   "+test=random,idle +seed=2 +period_ns=1.111",
   "+test=fills,drain_zero +seed=3 +period_ns=1.111",
   "+test=ahb,tile_guard +seed=4 +period_ns=1.111",
   "+test=config,guard_resets +seed=5 +period_ns=1.111",
   "+test=resets,idle +seed=6 +period_ns=1.111",
   "+test=resets,reset_enable +seed=1 +period_ns=1.111",
   "+test=reset_config,reset_enable +seed=7 +period_ns=1.111",
   "+test=reset_snapshot +seed=8 +period_ns=1.111",
   "+test=counters,drain +seed=9 +period_ns=1.111",
   "+test=edges,drain +seed=10 +hclk_ns=2.5 +period_ns=1.111"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/csc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64",
  "csc_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/begonia_csc/config_900.mk",
  "sdc": [
   "constraints/begonia_csc_900.sdc"
  ]
 },
 "goal": {
  "figure": "bench_segments_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}