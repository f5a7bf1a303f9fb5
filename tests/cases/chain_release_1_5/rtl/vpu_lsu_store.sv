// Store half of the aligner, in the east strip. Store descriptors from the
// scheduler arrive in three beats, are shifted into the entry register, wait
// in a small FIFO and are decoded one ahead of use. Rows are taken from the
// four lane store queues and rotated to their memory offset, and a unit-stride
// store keeps the bytes that spill into the next line in a merge register. A
// strided store writes one beat per element and holds the row at the queue
// heads until its last element has gone.

module vpu_lsu_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         st_desc_valid,
  input  logic [26:0]  st_desc_beat,
  input  logic [3:0]   lane_st_valid,
  input  logic [255:0] lane_st_data,
  input  logic [31:0]  lane_st_strb,
  output logic         st_pop,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [31:0]  st_addr,
  output logic [255:0] st_data,
  output logic [31:0]  st_strb,
  output logic         st_credit_return,
  output logic         st_op_done
);

  // The scheduler keeps at most four stores open and counts one as open
  // until its st_op_done arrives, so the entry register, the FIFO, the
  // decoded descriptor and the active one always have room. There is no
  // ready, and the overflow check below holds that count to account.
  localparam int FIFO_DEPTH = 2;

  // Local reset
  // The core reset pin is synchronized here on its own, so that its release
  // reaches the strip's flops from two flops nearby. Taken from the test
  // controller's synchronizer, the release crossed the die through 40
  // repeaters and missed recovery at its first stage.
  // The assertions sample local_rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  logic local_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  vpu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (local_rst_n)
  );

  // Descriptor FIFO

  typedef struct packed {
    logic [31:0] addr;
    logic [31:0] stride;
    logic        strided;
    logic [1:0]  sew;
    logic [11:0] bytes;
  } descriptor_t;

  descriptor_t entry;
  logic        entry_valid;
  descriptor_t fifo [FIFO_DEPTH];
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  descriptor_t fifo_head;

  // Entry register
  // A descriptor arrives in three beats on consecutive cycles, highest bits first, and is shifted
  // in. The two top bits of the first beat carry nothing and leave the register again.
  logic [78:0] entry_bits;
  logic [1:0]  entry_beat;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      entry_valid <= 1'b0;
      entry_beat <= 2'd0;
    end else begin
      entry_valid <= st_desc_valid && (entry_beat == 2'd2);
      if (st_desc_valid) begin
        entry_beat <= (entry_beat == 2'd2) ? 2'd0 : entry_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_desc_valid) begin
      entry_bits <= {entry_bits[51:0], st_desc_beat};
    end
  end

  assign entry = descriptor_t'(entry_bits);

  assign fifo_push = entry_valid;
  assign fifo_head = fifo[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // Decode of the next descriptor

  // A unit-stride store of n bytes at offset o takes ceil(n / 32) rows and
  // needs one extra beat when its last byte falls past the line of its last
  // row, that is when o + ((n - 1) mod 32) >= 32. Example: 40 bytes at
  // offset 30 are two rows and three beats.
  logic [11:0] last_byte;
  logic        decoded_spill;
  logic [11:0] decoded_beats;
  logic [4:0]  element_bytes;
  logic [31:0] decoded_low_mask;
  logic [31:0] decoded_element_mask;
  logic [4:0]  decoded_delta;

  assign last_byte = fifo_head.bytes - 12'd1;
  assign decoded_spill = !fifo_head.strided & (6'(fifo_head.addr[4:0]) + 6'(last_byte[4:0]) > 6'd31);
  assign element_bytes = 5'd1 << fifo_head.sew;

  always_comb begin
    if (fifo_head.strided) begin
      decoded_beats = fifo_head.bytes >> fifo_head.sew;
    end else begin
      decoded_beats = {5'd0, last_byte[11:5]} + 12'd1 + 12'(decoded_spill);
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      decoded_low_mask[b] = !fifo_head.strided & (5'(b) < fifo_head.addr[4:0]);
      decoded_element_mask[b] = !fifo_head.strided | (5'(b) < element_bytes);
    end
  end

  assign decoded_delta = fifo_head.strided ? fifo_head.stride[4:0] - element_bytes : 5'd0;

  logic        next_valid;
  logic        next_strided;
  logic [1:0]  next_sew;
  logic [31:0] next_addr;
  logic [31:0] next_step;
  logic [11:0] next_beats;
  logic        next_spill;
  logic [4:0]  next_rotate;
  logic [4:0]  next_delta;
  logic [31:0] next_low_mask;
  logic [31:0] next_element_mask;
  logic        next_take;

  assign fifo_pop = (fifo_count != 2'd0) & (!next_valid | next_take);

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      next_valid <= 1'b0;
    end else if (fifo_pop) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      next_strided <= fifo_head.strided;
      next_sew <= fifo_head.sew;
      next_addr <= fifo_head.addr;
      next_step <= fifo_head.strided ? fifo_head.stride : 32'd32;
      next_beats <= decoded_beats;
      next_spill <= decoded_spill;
      next_rotate <= fifo_head.addr[4:0];
      next_delta <= decoded_delta;
      next_low_mask <= decoded_low_mask;
      next_element_mask <= decoded_element_mask;
    end
  end

  // Active descriptor

  logic        active;
  logic        active_strided;
  logic [1:0]  active_sew;
  logic [31:0] active_addr;
  logic [31:0] address_step;
  logic [11:0] beats_left;
  logic        last_beat;
  logic        active_spill;
  logic [4:0]  rotate;
  logic [4:0]  rotate_delta;
  logic [31:0] low_mask;
  logic [31:0] element_mask;

  // Beat control
  // need_row: this beat takes bytes from the lane queue heads. Only the
  // spill beat at the end of an unaligned unit-stride store does not.
  // pop_row: this beat is the last one to use the heads.
  logic need_row;
  logic pop_row;
  logic rows_ready;
  logic beat_fire;
  logic skid_valid;

  assign need_row = active_strided | !(active_spill & last_beat);
  assign pop_row = active_strided ? (element_mask[31] | last_beat) : need_row;
  assign rows_ready = &lane_st_valid;
  assign beat_fire = active & !skid_valid & (!need_row | rows_ready);
  assign st_pop = beat_fire & pop_row;
  assign next_take = next_valid & (!active | (beat_fire & last_beat));

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      active <= 1'b0;
      beats_left <= '0;
      last_beat <= 1'b0;
    end else if (next_take) begin
      active <= 1'b1;
      beats_left <= next_beats;
      last_beat <= next_beats == 12'd1;
    end else if (beat_fire) begin
      active <= !last_beat;
      beats_left <= beats_left - 12'd1;
      last_beat <= beats_left == 12'd2;
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      active_strided <= 1'b0;
      active_sew <= '0;
      active_spill <= 1'b0;
      rotate <= '0;
      rotate_delta <= '0;
    end else if (next_take) begin
      active_strided <= next_strided;
      active_sew <= next_sew;
      active_spill <= next_spill;
      rotate <= next_rotate;
      rotate_delta <= next_delta;
    end else if (beat_fire) begin
      rotate <= rotate + rotate_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      active_addr <= next_addr;
      address_step <= next_step;
      low_mask <= next_low_mask;
      element_mask <= next_element_mask;
    end else if (beat_fire) begin
      active_addr <= active_addr + address_step;
      if (active_strided) begin
        case (active_sew)
          2'd0: element_mask <= {element_mask[30:0], element_mask[31]};
          2'd1: element_mask <= {element_mask[29:0], element_mask[31:30]};
          default: element_mask <= {element_mask[27:0], element_mask[31:28]};
        endcase
      end
    end
  end

  // Beat datapath

  // Rotate the row left by the rotate amount in bytes, so that row byte j
  // lands at line offset (j + rotate) mod 32.
  logic [31:0][7:0] row_bytes;
  logic [31:0]      row_strb;
  logic [31:0][7:0] rotated_bytes;
  logic [31:0]      rotated_strb;

  assign row_bytes = lane_st_data;
  assign row_strb = lane_st_strb & element_mask & {32{need_row}};

  always_comb begin
    logic [63:0][7:0] data_twice;
    logic [63:0]      strb_twice;
    rotated_bytes = row_bytes;
    rotated_strb = row_strb;
    for (int level = 0; level < 5; level++) begin
      data_twice = {rotated_bytes, rotated_bytes};
      strb_twice = {rotated_strb, rotated_strb};
      if (rotate[level]) begin
        rotated_bytes = data_twice[32 - (1 << level) +: 32];
        rotated_strb = strb_twice[32 - (1 << level) +: 32];
      end
    end
  end

  // Merge with the spill of the previous row
  logic [31:0][7:0] merge_bytes;
  logic [31:0]      merge_strb;
  logic [31:0][7:0] beat_bytes;
  logic [31:0]      beat_strb;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      beat_bytes[b] = low_mask[b] ? merge_bytes[b] : rotated_bytes[b];
      beat_strb[b] = low_mask[b] ? merge_strb[b] : rotated_strb[b];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire & need_row) begin
      merge_bytes <= rotated_bytes;
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      merge_strb <= '0;
    end else if (next_take) begin
      merge_strb <= '0;
    end else if (beat_fire & need_row) begin
      merge_strb <= rotated_strb;
    end
  end

  // Store port register

  // A beat made while the port register is stalled waits in the skid
  // register. st_ready then only reaches the port and skid enables, and
  // never st_pop, which crosses back to the lanes.
  logic [31:0]      skid_addr;
  logic [255:0]     skid_data;
  logic [31:0]      skid_strb;
  logic             skid_last;
  logic             port_take;
  logic             port_last;
  logic [31:0]      beat_addr;

  assign beat_addr = {active_addr[31:5], 5'd0};
  assign port_take = !st_valid | st_ready;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      st_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (port_take) begin
        st_valid <= skid_valid | beat_fire;
        port_last <= skid_valid ? skid_last : beat_fire & last_beat;
        skid_valid <= 1'b0;
      end else if (beat_fire) begin
        skid_valid <= 1'b1;
        skid_last <= last_beat;
      end
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      st_addr <= '0;
      st_strb <= '0;
      skid_addr <= '0;
      skid_strb <= '0;
    end else if (port_take) begin
      st_addr <= skid_valid ? skid_addr : beat_addr;
      st_strb <= skid_valid ? skid_strb : beat_strb;
    end else if (beat_fire) begin
      skid_addr <= beat_addr;
      skid_strb <= beat_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      st_data <= skid_valid ? skid_data : beat_bytes;
    end else if (beat_fire) begin
      skid_data <= beat_bytes;
    end
  end

  // Credits and completion
  // The credit takes its first stage here and its second on entry to the
  // scheduler, so that both signals cross the lane column from flop to flop.
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      st_credit_return <= 1'b0;
      st_op_done <= 1'b0;
    end else begin
      st_credit_return <= st_pop;
      st_op_done <= st_valid & st_ready & port_last;
    end
  end

  // Descriptor checks
  // The scheduler sends no store of zero bytes, a strided store has an
  // element-aligned address and stride, no descriptor arrives while the
  // FIFO is full and keeps its head, and the beats of a descriptor come
  // without a gap.
  logic [1:0] element_align;

  assign element_align = 2'((1 << entry.sew) - 1);

  assert property (@(posedge clk) disable iff (!local_rst_n) fifo_push |-> entry.bytes != 12'd0)
    else $error("store descriptor of zero bytes");
  assert property (@(posedge clk) disable iff (!local_rst_n)
                   fifo_push && entry.strided |-> ((entry.addr[1:0] | entry.stride[1:0]) & element_align) == 2'd0)
    else $error("strided store descriptor not element aligned");
  assert property (@(posedge clk) disable iff (!local_rst_n) fifo_push |-> (fifo_count != 2'(FIFO_DEPTH)) || fifo_pop)
    else $error("store descriptor FIFO overflow, more than four stores open");
  assert property (@(posedge clk) disable iff (!local_rst_n) entry_beat != 2'd0 |-> st_desc_valid)
    else $error("store descriptor beats not on consecutive cycles");

endmodule
