// Open loads that a store meets when it moves into the scheduler's start unit
//
// A unit-stride load starts only when its channel holds no load that waits for its first row, and that load
// takes its first row only after the last row of the load ahead of it, whose requests have all been taken by
// then. A strided load keeps every later load from starting until its last row. So no unit-stride load is open
// in the third or fourth place when a store moves, and the wait counts a strided load there as touching every
// line anyway. Top mutant 95 changes the compare of the third place alone. Sign-off's bench step cannot bind
// into the design, so this file is read only by check-store-wait.
`timescale 1ns/1ps

module store_wait_guard #(
  parameter int FIRST_PLACE = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic       store_move,
  input logic [2:0] load_count,
  input logic [1:0] load_head,
  input logic       load_strided [4]
);

  logic       unit_stride_open;
  logic [1:0] place;

  always_comb begin
    unit_stride_open = 1'b0;
    place = '0;
    for (int p = 3; p >= FIRST_PLACE; p--) begin
      if (3'(p) < load_count && !load_strided[2'(load_head + 2'(p))]) begin
        unit_stride_open = 1'b1;
        place = 2'(p);
      end
    end
  end

  no_late_unit_stride : assert property (@(posedge clk) disable iff (!rst_n) store_move |-> !unit_stride_open)
    else $error("store wait guard: a store moves with a unit-stride load open in place %0d of %0d", $sampled(place),
                $sampled(load_count));

endmodule

bind vpu_chain_sched store_wait_guard u_store_wait_guard (
  .clk          (clk),
  .rst_n        (rst_n),
  .store_move   (d_move && d_op.kind == KIND_STORE),
  .load_count   (load_count),
  .load_head    (load_head),
  .load_strided (load_strided)
);
