{
  "top": "lbs_tile",
  "files": [
    "rtl/lbs_clock_gate.v",
    "rtl/lbs_sram_64x256.v",
    "rtl/lbs_regfile_128x64.v",
    "rtl/lbs_march_engine.v",
    "rtl/lbs_tile_bist.v",
    "rtl/lbs_free_list.v",
    "rtl/lbs_pointer_queue.v",
    "rtl/lbs_ingress.v",
    "rtl/lbs_intermediate.v",
    "rtl/lbs_egress.v",
    "rtl/lbs_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "tile_rst", "active": "high", "sync": true},
  "more_resets": [],
  "bench": {
    "top": "lbs_tb",
    "files": [
      "rtl/lbs_sync.v",
      "rtl/lbs_reset_sync.v",
      "rtl/lbs_clock_mux.v",
      "rtl/lbs_clock_reset.v",
      "rtl/lbs_sram_256x32.v",
      "rtl/lbs_group_table.v",
      "rtl/lbs_crossbar.v", "rtl/lbs_keep_reg.v",
      "rtl/lbs_axil_regs.v",
      "rtl/lbs_bist_ctrl.v",
      "rtl/lbs_tap.v",
      "rtl/lbs_top.v",
      "tb/lbs_tb_pkg.sv",
      "tb/lbs_axil_master.sv",
      "tb/lbs_tap_driver.sv",
      "tb/lbs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lbs_tile/config.mk", "sdc": ["constraints/lbs_tile.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
