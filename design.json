{
  "top": "l1d",
  "files": [
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_256x64.sv",
    "rtl/l1d_sram_64x28.sv",
    "rtl/l1d_sram_64x256.sv",
    "rtl/l1d_tex_stage.sv",
    "rtl/l1d_apb_regs.sv",
    "rtl/l1d_lsu_if.sv",
    "rtl/l1d_tag_array.sv",
    "rtl/l1d_data_lane.sv",
    "rtl/l1d_dirty_lane.sv",
    "rtl/l1d_replace.sv",
    "rtl/l1d_miss_queue.sv",
    "rtl/l1d_wcb.sv",
    "rtl/l1d_pipe.sv",
    "rtl/l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_l2_agent.sv",
      "tb/l1d_lsu_scoreboard.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=random,random,random +seed=1,2,3",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=buffer_full",
      "+test=misses",
      "+test=ordering,registers",
      "+test=drains",
      "+test=model_cases",
      "+test=workload",
      "+test=release_store",
      "+test=reset_edges",
      "+test=apb_read_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x28", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/l1d_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
