{
  "top": "rob_top",
  "files": [
    "rtl/common/rob_clock_gate.sv",
    "rtl/common/rob_sync.sv",
    "rtl/common/rob_sram_128x64.sv",
    "rtl/common/rob_sram_2048x39.sv",
    "rtl/common/rob_sram_32x46.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rob_tb",
    "files": ["tb/rob_tb_pkg.sv", "tb/rob_tb_regulator.sv", "tb/rob_tb.sv"],
    "inc": [],
    "defines": ["ROB_TB_STUCK_CELLS"],
    "data": ["tests/cases/directed.mem"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=peers",
      "+test=power",
      "+test=tap_mbist",
      "+test=resets",
      "+test=apb_resets",
      "+test=blocks,free_slots,slot_offers",
      "+test=held_slice"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rob_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_2048x39", "fakeregfile_32x46", "rob_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/rob_top/config.mk", "sdc": ["flow/constraints/rob_top.sdc"]},
  "goal": {"figure": "bench_in_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Proving a dual-clock FIFO safe"]}
}
