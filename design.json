{
  "top": "hiz_unit",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_64x64.v",
    "rtl/quad_input.v",
    "rtl/depth_range.v",
    "rtl/summary_select.v",
    "rtl/block_test.v",
    "rtl/summary_store.v",
    "rtl/quad_queue.v",
    "rtl/word_select.v",
    "rtl/depth_lanes.v",
    "rtl/depth_banks.v",
    "rtl/tile_streamer.v",
    "rtl/result_output.v",
    "rtl/apb_registers.v",
    "rtl/hiz_unit.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hiz_unit_tb",
    "files": ["model/hiz_model.sv", "tb/hiz_unit_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=forward",
      "+test=functions",
      "+test=tiles",
      "+test=bursts",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hiz_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
