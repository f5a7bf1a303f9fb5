// Memory order of stores behind open loads, watched in the scheduler and at the ports
//
// store_wait_guard: a unit-stride load starts only when its channel holds no load that waits for its first row,
// and that load takes its first row only after the last row of the load ahead of it, whose requests have all
// been taken by then. A strided load keeps every later load from starting until its last row. So no unit-stride
// load is open in the third or fourth place when a store moves, and the wait counts a strided load there as
// touching every line anyway. Top mutant 95 changes the compare of the third place alone.
//
// store_order_guard: a store beat for a line may be taken only after every earlier load from that line has had
// its request for the line taken. A strided load counts as reading every line, so a store beat behind an open
// strided load is always a miss. The load unit requests the open loads in order, one line after the other, so
// only the oldest open load can have some of its requests taken.
//
// Sign-off's bench step cannot bind into the design, so this file is read only by check-store-wait.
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

module store_order_guard (
  input logic        clk,
  input logic        rst_n,
  input logic        load_post,
  input logic [1:0]  load_tail,
  input logic [1:0]  load_head,
  input logic [2:0]  load_count,
  input logic [31:0] post_addr,
  input logic [11:0] post_bytes,
  input logic        post_strided,
  input logic        request_taken,
  input logic        requests_done,
  input logic        store_alloc,
  input logic [1:0]  store_tail,
  input logic        beat_taken,
  input logic        beat_last,
  input logic [31:0] beat_addr
);

  // Open loads, by place in the memory-order table
  logic [26:0] first_line [4];
  int unsigned line_count [4];
  bit          every_line [4];
  int unsigned head_requests;

  // Earlier loads still open, by store
  int unsigned loads_before [4];
  logic [1:0]  beat_owner;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_requests = 0;
      beat_owner = '0;
      for (int s = 0; s < 4; s++)
        loads_before[s] = 0;
    end else begin
      if (beat_taken) begin
        for (int p = 0; p < 4; p++) begin
          logic [1:0]  place;
          int unsigned line_offset;
          place = 2'(load_head + 2'(p));
          line_offset = int'(27'(beat_addr[31:5] - first_line[place]));
          if (p < int'(loads_before[beat_owner]) &&
              (every_line[place] || (line_offset < line_count[place] && (p != 0 || head_requests <= line_offset))))
            $error("store wait guard: store beat to %h taken before the request for its line of the load in place %0d, %0s",
                   beat_addr, p, every_line[place] ? "a strided load" :
                   $sformatf("request %0d of %0d from %h", line_offset + 1, line_count[place], {first_line[place], 5'd0}));
        end
        if (beat_last)
          beat_owner = beat_owner + 2'd1;
      end

      if (request_taken)
        head_requests++;
      if (requests_done) begin
        head_requests = 0;
        for (int s = 0; s < 4; s++)
          if (loads_before[s] != 0)
            loads_before[s]--;
      end

      if (load_post) begin
        first_line[load_tail] = post_addr[31:5];
        line_count[load_tail] = (int'(post_addr[4:0]) + int'(post_bytes) - 1) / 32 + 1;
        every_line[load_tail] = post_strided;
      end
      if (store_alloc)
        loads_before[store_tail] = int'(load_count) - (requests_done ? 1 : 0);
    end
  end

endmodule

bind vpu_chain_sched store_wait_guard u_store_wait_guard (
  .clk          (clk),
  .rst_n        (rst_n),
  .store_move   (d_move && d_op.kind == KIND_STORE),
  .load_count   (load_count),
  .load_head    (load_head),
  .load_strided (load_strided)
);

bind vpu_core store_order_guard u_store_order_guard (
  .clk           (core_clk),
  .rst_n         (core_rst_sync_n),
  .load_post     (u_sched.load_post),
  .load_tail     (u_sched.load_tail),
  .load_head     (u_sched.load_head),
  .load_count    (u_sched.load_count),
  .post_addr     (u_sched.d_op.addr),
  .post_bytes    (u_sched.d_op.bytes),
  .post_strided  (u_sched.d_op.strided),
  .request_taken (ldq_valid && ldq_ready),
  .requests_done (u_sched.ldu_req_done),
  .store_alloc   (u_sched.store_alloc),
  .store_tail    (u_sched.store_tail),
  .beat_taken    (st_valid && st_ready),
  .beat_last     (u_store.port_last),
  .beat_addr     (st_addr)
);
