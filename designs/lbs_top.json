{
  "top": "lbs_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lbs_tb",
    "files": [
      "tb/lbs_tb_pkg.sv",
      "tb/lbs_axil_master.sv",
      "tb/lbs_tap_driver.sv",
      "tb/lbs_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=broadcast",
      "+test=broadcast +seed=2",
      "+test=axil",
      "+test=bist",
      "+test=bist_fault +mem_faults=0:0:0:1,3:46:255:0,6:0:0:1,6:100:0:1,13:91:63:0,19:17:128:1,20:36:1:1,22:63:100:0,28:54:31:1,28:0:0:0,28:1:0:0,29:201:17:0",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=bist_early_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lbs_tb_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "fakeram7_256x32", "lbs_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/lbs_top/config.mk", "sdc": ["constraints/lbs_top.sdc"]},
  "goal": {"figure": "bench_egress_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
