// The top's guarantee to each lane during a march, checked at the lane's pins
//
// A lane's march controller keeps its table and the banks closed while a march runs, but the proof of
// prove-mutants takes the guarantee below instead. A start must come at least 16 unfrozen cycles after the
// last micro-op, which covers the 13 cycles from the pins to the last bank access of a micro-op, and from
// the start until bist_busy has fallen again no micro-op and no table write may reach the lane. Sign-off's
// bench step cannot bind into the design, so this file is read only by check-march-guard.
`timescale 1ns/1ps

module lane_march_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic freeze,
  input  logic iss_ex_valid,
  input  logic iss_ld_valid,
  input  logic iss_st_valid,
  input  logic cfg_table_we,
  input  logic cfg_bist_start,
  input  logic bist_busy
);

  localparam int QUIET_CYCLES = 16;

  logic       micro_op;
  logic [4:0] quiet;
  logic       marching;
  logic       busy_seen;

  assign micro_op = iss_ex_valid || iss_ld_valid || iss_st_valid;

  // Unfrozen cycles since the last micro-op, and the march from its start until busy falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 5'(QUIET_CYCLES);
      marching <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      if (micro_op) begin
        quiet <= '0;
      end else if (!freeze && quiet != 5'(QUIET_CYCLES)) begin
        quiet <= quiet + 5'd1;
      end
      if (cfg_bist_start) begin
        marching <= 1'b1;
        busy_seen <= 1'b0;
      end else if (marching && bist_busy) begin
        busy_seen <= 1'b1;
      end else if (marching && busy_seen) begin
        marching <= 1'b0;
      end
    end
  end

  start_after_quiet : assert property (@(posedge clk) disable iff (!rst_n) cfg_bist_start |-> quiet == 5'(QUIET_CYCLES))
    else $error("march guard: a march starts %0d unfrozen cycles after a micro-op", $sampled(quiet));
  nothing_during_march : assert property (@(posedge clk) disable iff (!rst_n)
                                          (cfg_bist_start || marching) |-> !micro_op && !cfg_table_we)
    else $error("march guard: a %s reaches the lane while its march runs", $sampled(cfg_table_we) ? "table write" : "micro-op");

endmodule

bind vpu_lane lane_march_guard u_march_guard (.*);
