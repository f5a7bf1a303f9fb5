{
  "top": "vpu_lane",
  "files": [
    "rtl/lane/lane_alu.sv",
    "rtl/lane/lane_bank.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_mac.sv",
    "rtl/lane/lane_mbist.sv",
    "rtl/lane/lane_operand_xbar.sv",
    "rtl/lane/lane_store_queue.sv",
    "rtl/lane/lane_writeback.sv",
    "rtl/lane/vpu_lane.sv",
    "rtl/lane/vpu_sram_64x64.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esker_vpu_tb",
    "files": [
      "rtl/esker_vpu.sv",
      "rtl/vpu_ahb_regs.sv",
      "rtl/vpu_bank_calendar.sv",
      "rtl/vpu_chain_sched.sv",
      "rtl/vpu_clock_delay.sv",
      "rtl/vpu_clock_gate.sv",
      "rtl/vpu_clock_mux.sv",
      "rtl/vpu_core.sv",
      "rtl/vpu_dispatch_queue.sv",
      "rtl/vpu_lsu_load.sv",
      "rtl/vpu_lsu_store.sv",
      "rtl/vpu_test_ctrl.sv",
      "model/vpu_ref_model.sv",
      "tb/vpu_tb_pkg.sv",
      "tb/tcm_model.sv",
      "tb/esker_vpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=resets",
      "+test=ahb_reset",
      "+test=bist",
      "+test=illegal",
      "+test=models",
      "+test=hazards",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_ref_model.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_64x64_c2_bm_bist",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
      ]
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpu_lane/mission_clocks.sdc",
      "constraints/vpu_lane/func.sdc",
      "constraints/vpu_lane/mission_ports.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle_at_64_bit_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
