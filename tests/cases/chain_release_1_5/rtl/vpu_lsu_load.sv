// Load request unit, return FIFO and load half of the aligner
//
// Loads are requested line by line (unit stride) or element by element (strided), in the
// order the scheduler hands them over, with at most LOAD_LEAD beats requested and not yet
// taken from the FIFO. Each load is held for a while after its hand-over, so that its first
// request goes out LOAD_LEAD cycles before its first pop. The scheduler pops unit-stride
// beats for its load rows, and the aligner register takes bytes o to 31 of the merge register
// and bytes 0 to o - 1 of the popped beat. Strided beats are popped here instead, one element
// each, and assembled into rows that the scheduler takes when it has booked a bank slot.
module vpu_lsu_load #(
  parameter int LANE_WIDTH = 64
) (
  input  logic         clk,
  // The assertions sample rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]   load_lead,

  // TCM read port
  output logic         ldq_valid,
  input  logic         ldq_ready,
  output logic [31:0]  ldq_addr,
  input  logic         ldr_valid,
  output logic         ldr_ready,
  input  logic [255:0] ldr_data,

  // Aligner register to the lanes
  output logic [255:0] ld_data,

  // Scheduler
  input  logic         ldu_desc_valid,
  output logic         ldu_desc_ready,
  input  logic [31:0]  ldu_desc_addr,
  input  logic [31:0]  ldu_desc_stride,
  input  logic         ldu_desc_strided,
  input  logic [1:0]   ldu_desc_sew,
  input  logic [11:0]  ldu_desc_bytes,
  output logic         ldu_req_done,
  output logic [3:0]   ldu_fifo_count,
  output logic         ldu_beat_arrive,
  input  logic         ldu_pop,
  input  logic         ldu_row_load,
  input  logic [4:0]   ldu_offset,
  output logic         ldu_srow_valid,
  output logic [5:0]   ldu_srow_index,
  output logic         ldu_srow_last,
  input  logic         ldu_srow_take
);

  localparam int LOADS = 4;
  localparam int FIFO_DEPTH = 8;

  // The scheduler hands a unit-stride load over ten cycles before its first pop
  localparam logic [3:0] HANDOVER_LEAD = 4'd10;

  //--------------------------------------------------------------------------
  // Posted loads

  logic [31:0] load_addr [LOADS];
  logic [31:0] load_stride [LOADS];
  logic        load_strided [LOADS];
  logic [1:0]  load_sew [LOADS];
  logic [11:0] load_bytes [LOADS];
  logic [1:0]  post_ptr;
  logic [1:0]  request_ptr;
  logic [1:0]  consume_ptr;
  logic [2:0]  posted;
  logic [2:0]  unrequested;
  logic        post;
  logic        consume_done;

  assign ldu_desc_ready = posted != 3'(LOADS);
  assign post = ldu_desc_valid && ldu_desc_ready;

  always_ff @(posedge clk) begin
    if (post) begin
      load_addr[post_ptr] <= ldu_desc_addr;
      load_stride[post_ptr] <= ldu_desc_stride;
      load_strided[post_ptr] <= ldu_desc_strided;
      load_sew[post_ptr] <= ldu_desc_sew;
      load_bytes[post_ptr] <= ldu_desc_bytes;
    end
  end

  //--------------------------------------------------------------------------
  // Requests

  logic        req_active;
  logic [31:0] req_addr;
  logic [31:0] req_step;
  logic [11:0] req_left;
  logic        req_begin;
  logic        req_issue;
  logic        req_last_q;
  logic [3:0]  lead;
  logic [3:0]  outstanding;
  logic        beat_pop;
  logic [3:0]  outstanding_after_pop;
  logic [11:0] first_beats;
  logic [11:0] first_elements;
  logic [3:0]  load_age [LOADS];
  logic [3:0]  hold;
  logic [1:0]  req_entry;
  logic        req_held;

  // LOAD_LEAD is kept within 1 and the FIFO depth, so the FIFO never overflows
  assign lead = (load_lead == 4'd0) ? 4'd1 : ((load_lead > 4'(FIFO_DEPTH)) ? 4'(FIFO_DEPTH) : load_lead);

  assign first_beats = 12'((({7'd0, load_addr[request_ptr][4:0]} + load_bytes[request_ptr] - 12'd1) >> 5) + 12'd1);
  assign first_elements = load_bytes[request_ptr] >> load_sew[request_ptr];
  assign outstanding_after_pop = outstanding - {3'd0, beat_pop};
  assign req_held = load_age[req_entry] < hold;

  // Request spacing
  // At 32-bit lanes the load rows, and with them the pops, come every second cycle, so the
  // unit-stride requests are spaced the same way. A beat then waits in the FIFO for about as
  // long as at 64-bit lanes, and the lead in cycles stays LOAD_LEAD. Strided requests are
  // one an element and are not spaced.
  localparam int ROW_CYCLES = 64 / LANE_WIDTH;

  logic req_last_cycle;
  logic req_spaced;

  assign req_spaced = ROW_CYCLES == 2 && req_last_cycle && !load_strided[req_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last_cycle <= 1'b0;
    end else begin
      req_last_cycle <= req_issue;
    end
  end

  assign req_issue = req_active && !req_held && !req_spaced && (!ldq_valid || ldq_ready) &&
                     (outstanding_after_pop < lead);

  // Hold after the hand-over
  // The age is 0 in the cycle after the hand-over, and a new load reaches the request port
  // two cycles after its hand-over at the earliest. So a hold of HANDOVER_LEAD - 1 - LOAD_LEAD
  // lets the first request out exactly LOAD_LEAD cycles before the first pop, when nothing
  // freezes in between. The age stops at the longest hold, 8.
  assign hold = HANDOVER_LEAD - 4'd1 - lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < LOADS; p++) begin
        load_age[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < LOADS; p++) begin
        if (post && (post_ptr == p[1:0])) begin
          load_age[p] <= 4'd0;
        end else if (load_age[p] != 4'd8) begin
          load_age[p] <= load_age[p] + 4'd1;
        end
      end
    end
  end

  // The next load takes over in the cycle of the last request, so that back-to-back loads
  // leave no gap in the requests
  assign req_begin = (!req_active || (req_issue && (req_left == 12'd1))) && (unrequested != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_active <= 1'b0;
      req_addr <= 32'd0;
      req_step <= 32'd0;
      req_left <= 12'd0;
      ldq_valid <= 1'b0;
      ldq_addr <= 32'd0;
      req_last_q <= 1'b0;
      outstanding <= 4'd0;
      req_entry <= 2'd0;
    end else begin
      if (ldq_valid && ldq_ready) begin
        ldq_valid <= 1'b0;
      end
      if (req_issue) begin
        ldq_valid <= 1'b1;
        ldq_addr <= {req_addr[31:5], 5'd0};
        req_last_q <= req_left == 12'd1;
        req_addr <= req_addr + req_step;
        req_left <= req_left - 12'd1;
        if (req_left == 12'd1) begin
          req_active <= 1'b0;
        end
      end
      if (req_begin) begin
        req_entry <= request_ptr;
        req_active <= 1'b1;
        req_addr <= load_addr[request_ptr];
        req_step <= load_strided[request_ptr] ? load_stride[request_ptr] : 32'd32;
        req_left <= load_strided[request_ptr] ? first_elements : first_beats;
      end
      outstanding <= outstanding_after_pop + {3'd0, req_issue};
    end
  end

  assign ldu_req_done = ldq_valid && ldq_ready && req_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_ptr <= 2'd0;
      request_ptr <= 2'd0;
      consume_ptr <= 2'd0;
      posted <= 3'd0;
      unrequested <= 3'd0;
    end else begin
      if (post) begin
        post_ptr <= post_ptr + 2'd1;
      end
      if (req_begin) begin
        request_ptr <= request_ptr + 2'd1;
      end
      if (consume_done) begin
        consume_ptr <= consume_ptr + 2'd1;
      end
      posted <= posted + {2'd0, post} - {2'd0, consume_done};
      unrequested <= unrequested + {2'd0, post} - {2'd0, req_begin};
    end
  end

  //--------------------------------------------------------------------------
  // Return FIFO

  logic [255:0] fifo [FIFO_DEPTH];
  logic [2:0]   fifo_write;
  logic [2:0]   fifo_read;
  logic [3:0]   fifo_count;
  logic         fifo_push;
  logic         element_pop;
  logic [255:0] fifo_head;

  // The return port stays closed while in reset and on the cycle after it.
  logic         return_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_open <= 1'b0;
    end else begin
      return_open <= 1'b1;
    end
  end

  assign ldr_ready = return_open && (fifo_count != 4'(FIFO_DEPTH));
  assign fifo_push = ldr_valid && ldr_ready;
  assign beat_pop = ldu_pop || element_pop;
  assign fifo_head = fifo[fifo_read];
  assign ldu_fifo_count = fifo_count;
  assign ldu_beat_arrive = fifo_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (beat_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= ldr_data;
    end
  end

  //--------------------------------------------------------------------------
  // Consumption in load order

  logic        cons_active;
  logic        cons_strided;
  logic [11:0] cons_left;
  logic [1:0]  cons_sew;
  logic [4:0]  cons_offset;
  logic [4:0]  cons_step;
  logic [4:0]  cons_place;
  logic [4:0]  cons_last_place;
  logic        cons_begin;
  logic [1:0]  cons_next;
  logic        unit_done;
  logic        strided_done;

  // As with requests, the next load takes over in the cycle that ends the current one
  assign cons_next = consume_done ? consume_ptr + 2'd1 : consume_ptr;
  assign cons_begin = (!cons_active || consume_done) && (posted != {2'd0, consume_done});
  assign unit_done = cons_active && !cons_strided && ldu_pop && (cons_left == 12'd1);
  assign consume_done = unit_done || strided_done;
  assign cons_last_place = 5'((6'd32 >> cons_sew) - 6'd1);

  //--------------------------------------------------------------------------
  // Strided element assembly

  logic         element_valid;
  logic [31:0]  element_data;
  logic [4:0]   element_place;
  logic         element_row_end;
  logic         element_last;
  logic         element_move;
  logic [255:0] row_buffer;
  logic         row_ready;
  logic         row_last;
  logic [5:0]   row_index;
  logic [31:0]  element_pick;

  assign element_move = element_valid && (!row_ready || ldu_srow_take);
  assign element_pop = cons_active && cons_strided && (cons_left != 12'd0) && (fifo_count != 4'd0) &&
                       (!element_valid || element_move);
  assign strided_done = ldu_srow_take && row_last;
  assign element_pick = 32'(fifo_head >> {cons_offset, 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cons_active <= 1'b0;
      cons_strided <= 1'b0;
      cons_left <= 12'd0;
      cons_sew <= 2'd0;
      cons_offset <= 5'd0;
      cons_step <= 5'd0;
      cons_place <= 5'd0;
      element_valid <= 1'b0;
      element_place <= 5'd0;
      element_row_end <= 1'b0;
      element_last <= 1'b0;
      row_ready <= 1'b0;
      row_last <= 1'b0;
      row_index <= 6'd0;
    end else begin
      if (unit_done || strided_done) begin
        cons_active <= 1'b0;
      end
      if (cons_active && !cons_strided && ldu_pop) begin
        cons_left <= cons_left - 12'd1;
      end
      if (cons_begin) begin
        cons_active <= 1'b1;
        cons_strided <= load_strided[cons_next];
        cons_sew <= load_sew[cons_next];
        cons_offset <= load_addr[cons_next][4:0];
        cons_step <= load_stride[cons_next][4:0];
        cons_place <= 5'd0;
        if (load_strided[cons_next]) begin
          cons_left <= load_bytes[cons_next] >> load_sew[cons_next];
        end else begin
          cons_left <= 12'((({7'd0, load_addr[cons_next][4:0]} + load_bytes[cons_next] - 12'd1) >> 5) + 12'd1);
        end
      end
      if (element_pop) begin
        cons_left <= cons_left - 12'd1;
        cons_offset <= cons_offset + cons_step;
        cons_place <= (cons_place == cons_last_place) ? 5'd0 : cons_place + 5'd1;
        element_place <= cons_place;
        element_row_end <= (cons_place == cons_last_place) || (cons_left == 12'd1);
        element_last <= cons_left == 12'd1;
      end
      if (element_pop) begin
        element_valid <= 1'b1;
      end else if (element_move) begin
        element_valid <= 1'b0;
      end
      if (ldu_srow_take) begin
        row_index <= row_last ? 6'd0 : row_index + 6'd1;
      end
      if (element_move && element_row_end) begin
        row_ready <= 1'b1;
        row_last <= element_last;
      end else if (ldu_srow_take) begin
        row_ready <= 1'b0;
        row_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (element_pop) begin
      element_data <= element_pick;
    end
  end

  // Each element fills the bytes of its place in the row
  always_ff @(posedge clk) begin
    if (element_move) begin
      for (int b = 0; b < 32; b++) begin
        logic [1:0] part;
        part = 2'(b) & 2'((3'd1 << cons_sew) - 3'd1);
        if (5'(b >> cons_sew) == element_place) begin
          row_buffer[8*b +: 8] <= element_data[{part, 3'd0} +: 8];
        end
      end
    end
  end

  assign ldu_srow_valid = row_ready;
  assign ldu_srow_index = row_index;
  assign ldu_srow_last = row_last;

  //--------------------------------------------------------------------------
  // Aligner register and merge register

  logic [255:0] merge;
  logic [255:0] popped;
  logic [255:0] joined;

  // The last row of a misaligned load has no beat of its own, and its upper bytes are
  // inactive, so they are filled with zeros rather than a stale FIFO entry
  assign popped = ldu_pop ? fifo_head : 256'd0;
  assign joined = 256'({popped, merge} >> {ldu_offset, 3'd0});

  always_ff @(posedge clk) begin
    if (ldu_pop) begin
      merge <= fifo_head;
    end
    if (ldu_row_load) begin
      ld_data <= (ldu_offset == 5'd0) ? popped : joined;
    end else if (ldu_srow_take) begin
      ld_data <= row_buffer;
    end
  end

  //--------------------------------------------------------------------------
  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) fifo_push |-> fifo_count != 4'(FIFO_DEPTH))
    else $error("load unit: return FIFO overflow");
  assert property (@(posedge clk) disable iff (!rst_n) ldu_pop |-> cons_active && !cons_strided)
    else $error("load unit: unit-stride pop outside a unit-stride load");
  assert property (@(posedge clk) disable iff (!rst_n) ldu_pop |-> !element_pop)
    else $error("load unit: two pops in one cycle");

endmodule
