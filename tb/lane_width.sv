// Testbench and top at each lane width, for a simulator that takes configurations

config esker_vpu_tb_lane32;
  design esker_vpu_tb;
  instance esker_vpu_tb use #(.LANE_WIDTH(32));
  instance esker_vpu_tb.dut use #(.LANE_WIDTH(32));
  instance esker_vpu_tb.dut.u_lane0 use #(.LANE_WIDTH(32));
  instance esker_vpu_tb.dut.u_lane1 use #(.LANE_WIDTH(32));
  instance esker_vpu_tb.dut.u_lane2 use #(.LANE_WIDTH(32));
  instance esker_vpu_tb.dut.u_lane3 use #(.LANE_WIDTH(32));
endconfig

config esker_vpu_tb_lane64;
  design esker_vpu_tb;
  instance esker_vpu_tb use #(.LANE_WIDTH(64));
  instance esker_vpu_tb.dut use #(.LANE_WIDTH(64));
  instance esker_vpu_tb.dut.u_lane0 use #(.LANE_WIDTH(64));
  instance esker_vpu_tb.dut.u_lane1 use #(.LANE_WIDTH(64));
  instance esker_vpu_tb.dut.u_lane2 use #(.LANE_WIDTH(64));
  instance esker_vpu_tb.dut.u_lane3 use #(.LANE_WIDTH(64));
endconfig
