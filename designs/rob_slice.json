{
  "top": "rob_slice",
  "files": [
    "rtl/common/rob_clock_gate.sv",
    "rtl/common/rob_sram_128x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "slice_rst_n", "active": "low", "sync": true},
  "more_resets": [],
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/common/rob_sync.sv",
      "rtl/common/rob_sram_2048x39.sv",
      "rtl/common/rob_sram_32x46.sv",
      "rtl/top/*.sv",
      "tb/rob_tb_pkg.sv",
      "tb/rob_tb_regulator.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "defines": ["ROB_TB_STUCK_CELLS"],
    "data": ["tests/cases/directed.mem"],
    "instance": "dut.u_slice0",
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
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rob_slice/config.mk", "sdc": ["flow/constraints/rob_slice.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
