// Lane store queue of 14 rows, whose output register is the head entry.
// Rows are pushed in W+3 from the bank capture flop or the result word,
// and only while the lane is not frozen. The top takes the head with st_pop
// in the same cycle, also during a freeze, and the next row moves into the
// output register from the 13-entry ring behind it or straight from a push.
module lane_store_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][63:0] bank_data,
  input  logic [63:0]      result,
  input  logic             store_push,
  input  logic [1:0]       store_bank,
  input  logic             store_from_result,
  input  logic [7:0]       store_strobe,
  input  logic             st_pop,
  output logic             st_valid,
  output logic [63:0]      st_data,
  output logic [7:0]       st_strb
);

  localparam int RING_DEPTH = 13;

  logic [71:0] push_entry;

  assign push_entry = {store_strobe, store_from_result ? result : bank_data[store_bank]};

  // Ring behind the head
  logic [71:0] ring [RING_DEPTH];
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic [3:0]  ring_count;
  logic        ring_empty;
  logic        head_free;
  logic        refill_from_ring;
  logic        refill_from_push;
  logic        push_to_ring;

  assign ring_empty = ring_count == 4'd0;
  assign head_free = !st_valid || st_pop;
  assign refill_from_ring = head_free && !ring_empty;
  assign refill_from_push = head_free && ring_empty && store_push;
  assign push_to_ring = store_push && !refill_from_push;

  logic [71:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (read_index == 4'(i)) begin
        ring_head = ring[i];
      end
    end
  end

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return index == 4'(RING_DEPTH - 1) ? 4'd0 : index + 4'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 4'd0;
      write_index <= 4'd0;
      ring_count <= 4'd0;
      st_valid <= 1'b0;
    end else begin
      if (refill_from_ring) begin
        read_index <= next_index(read_index);
      end
      if (push_to_ring) begin
        write_index <= next_index(write_index);
      end
      if (push_to_ring && !refill_from_ring) begin
        ring_count <= ring_count + 4'd1;
      end else if (refill_from_ring && !push_to_ring) begin
        ring_count <= ring_count - 4'd1;
      end
      if (head_free) begin
        st_valid <= !ring_empty || store_push;
      end
    end
  end

  // Every push is written at write_index, also one that goes straight to
  // the head, because the slot is free whenever the ring is empty. This keeps
  // st_pop, which arrives late, off the enables of the ring entries.
  always_ff @(posedge clk) begin
    if (store_push) begin
      ring[write_index] <= push_entry;
    end
  end

  // Head register
  // The next head is formed for both values of st_pop, which arrives late
  // and only picks one. A head loaded as st_valid falls is never read.
  logic [71:0] head_refill;
  logic [71:0] head_kept;

  assign head_refill = ring_empty ? push_entry : ring_head;
  assign head_kept = st_valid ? {st_strb, st_data} : head_refill;

  always_ff @(posedge clk) begin
    {st_strb, st_data} <= st_pop ? head_refill : head_kept;
  end

  // Credits keep the queue from overflowing
  // The lint tool counts disable iff as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  queue_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push_to_ring && ring_count == 4'(RING_DEPTH) && !refill_from_ring)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
