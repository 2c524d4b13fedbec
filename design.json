{
  "top": "ulsync",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/sine_table.sv",
    "rtl/prefix_adder.sv",
    "rtl/cordic.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_combiner.sv",
    "rtl/fit_scheduler.sv",
    "rtl/fit_engine.sv",
    "rtl/tone_ingress.sv",
    "rtl/coarse_estimator.sv",
    "rtl/ltf_buffers.sv",
    "rtl/ref_store.sv",
    "rtl/result_port.sv",
    "rtl/ctrl_regs.sv",
    "rtl/fab_bridge.sv",
    "rtl/ulsync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ulsync_tb",
    "files": ["tb/ulsync_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single484",
      "+test=mixed",
      "+test=empty",
      "+test=overrun",
      "+test=stalls",
      "+test=regs",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=disorder",
      "+test=stream_switch",
      "+test=quick_empty"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulsync_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_completion_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
