{
  "top": "ophelia",
  "files": [
    "rtl/ophelia_sync.sv",
    "rtl/ophelia_reset_sync.sv",
    "rtl/ophelia_clock_gate.sv",
    "rtl/ophelia_sram.sv",
    "rtl/ophelia_cordic.sv",
    "rtl/ophelia_lane.sv",
    "rtl/ophelia_input.sv",
    "rtl/ophelia_xbar.sv",
    "rtl/ophelia_bank.sv",
    "rtl/ophelia_peak.sv",
    "rtl/ophelia_refine.sv",
    "rtl/ophelia_regs.sv",
    "rtl/ophelia_ahb.sv",
    "rtl/ophelia.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ahb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_resetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ophelia_tb",
    "files": ["tb/ophelia_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=onebank",
      "+test=saturate",
      "+test=poles",
      "+test=framing",
      "+test=window",
      "+test=backpressure",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ophelia_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_end_to_result_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
