{
  "top": "esker_vpu",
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
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_test_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "fabric_clk",
      "period_ns": 13.33,
      "target_ns": 13.33
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esker_vpu_tb",
    "files": [
      "model/vpu_ref_model.sv",
      "tb/vpu_tb_pkg.sv",
      "tb/tcm_model.sv",
      "tb/esker_vpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=scan",
      "+test=shared_lines"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_ref_model.sv",
  "macros": [
    {
      "name": "vpu_lane",
      "model": []
    },
    {
      "name": "RM_IHPSG13_1P_64x64_c2_bm_bist",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
      ]
    },
    {
      "name": "sg13g2_slgcp_1",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
      ]
    },
    {
      "name": "sg13g2_mux2_2",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
      ]
    },
    {
      "name": "sg13g2_dlygate4sd3_1",
      "model": [
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
      ]
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/esker_vpu/mission_clocks.sdc",
      "constraints/esker_vpu/func.sdc",
      "constraints/esker_vpu/mission_ports.sdc"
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
