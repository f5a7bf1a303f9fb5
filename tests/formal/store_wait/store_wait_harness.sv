// Proof harness of the store-wait invariant: the scheduler, its load unit and the TCM's load-port contract
module store_wait_harness #(
  parameter int LANE_WIDTH = 32,
  parameter int FIRST_PLACE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_valid,
  input  logic [95:0] q_data,
  input  logic        st_credit_return,
  input  logic        st_op_done,
  input  logic        clear_illegal,
  input  logic        clear_misaligned,
  input  logic [3:0]  load_lead,
  input  logic        ldq_ready,
  input  logic        ldr_valid,
  output logic        memory_ok,
  output logic        store_meets_unit_stride,
  output logic [53:0] lemma
);

  localparam int ROW_CYCLES = 64 / LANE_WIDTH;

  logic ldu_desc_valid, ldu_desc_ready, ldu_desc_strided, ldu_req_done, ldu_beat_arrive;
  logic [31:0] ldu_desc_addr, ldu_desc_stride;
  logic [1:0] ldu_desc_sew;
  logic [11:0] ldu_desc_bytes;
  logic [3:0] ldu_fifo_count;
  logic ldu_pop, ldu_row_load, ldu_srow_valid, ldu_srow_last, ldu_srow_take;
  logic [4:0] ldu_offset;
  logic [5:0] ldu_srow_index;
  logic ldq_valid, ldr_ready;

  vpu_chain_sched #(.LANE_WIDTH(LANE_WIDTH)) u_sched (
    .clk, .rst_n, .q_valid, .q_ready(), .q_data,
    .freeze(), .iss_ex_valid(), .iss_ex_op(), .iss_ex_sew(), .iss_ex_bank(), .iss_ex_vs2_word(), .iss_ex_vs1_word(),
    .iss_ex_vd_word(), .iss_ex_vs2_sel(), .iss_ex_vs1_sel(), .iss_ex_vd_sel(), .iss_ex_scalar(), .iss_ex_row_bytes(),
    .iss_ex_wr_late(), .iss_ld_valid(), .iss_ld_bank(), .iss_ld_word(), .iss_ld_row_bytes(), .iss_st_valid(),
    .iss_st_bank(), .iss_st_word(), .iss_st_sel(), .iss_st_row_bytes(),
    .st_desc_valid(), .st_desc_beat(), .st_credit_return, .st_op_done,
    .busy(), .illegal(), .misaligned(), .vl(), .vtype(), .retired(), .clear_illegal, .clear_misaligned,
    .ldu_desc_valid, .ldu_desc_ready, .ldu_desc_addr, .ldu_desc_stride, .ldu_desc_strided, .ldu_desc_sew,
    .ldu_desc_bytes, .ldu_req_done, .ldu_fifo_count, .ldu_beat_arrive, .ldu_pop, .ldu_row_load, .ldu_offset,
    .ldu_srow_valid, .ldu_srow_index, .ldu_srow_last, .ldu_srow_take);

  vpu_lsu_load #(.LANE_WIDTH(LANE_WIDTH)) u_load (
    .clk, .rst_n, .load_lead, .ldq_valid, .ldq_ready, .ldq_addr(), .ldr_valid, .ldr_ready, .ldr_data('0),
    .ld_data(), .ldu_desc_valid, .ldu_desc_ready, .ldu_desc_addr, .ldu_desc_stride, .ldu_desc_strided,
    .ldu_desc_sew, .ldu_desc_bytes, .ldu_req_done, .ldu_fifo_count, .ldu_beat_arrive, .ldu_pop, .ldu_row_load,
    .ldu_offset, .ldu_srow_valid, .ldu_srow_index, .ldu_srow_last, .ldu_srow_take);

  // Beats owed by the memory
  logic [4:0] owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 5'(ldq_valid && ldq_ready) - 5'(ldr_valid && ldr_ready);
    end
  end

  assign memory_ok = !(ldr_valid && ldr_ready && owed == '0);

  // Property
  always_comb begin
    store_meets_unit_stride = 1'b0;
    for (int p = FIRST_PLACE; p < 4; p++) begin
      if (3'(p) < u_sched.load_count && !u_sched.load_strided[2'(u_sched.load_head + 2'(p))] && u_sched.d_move &&
          u_sched.d_op.kind == 2'd3) begin
        store_meets_unit_stride = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Load numbers
  // Every posted load gets the next number, and the number follows it through the start unit, the
  // channel slots, the row registers and the load unit.

  logic [7:0] next_number;
  logic [7:0] table_number [4];
  logic [7:0] unit_number [4];
  logic [7:0] start_number;
  logic [7:0] strided_number;
  logic [7:0] cur_number;
  logic [7:0] pend_number;
  logic [7:0] ahead_number;
  logic [7:0] out_number;
  logic [7:0] request_number;
  logic [3:0] unit_started;
  logic [3:0] strided_started;
  logic       cur_next_valid;

  assign cur_next_valid = (u_sched.chan_last[0] || !u_sched.chan_cur[0].valid) ? u_sched.chan_pend[0].valid
                                                                               : u_sched.chan_cur[0].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
      unit_started <= '0;
      strided_started <= '0;
    end else begin
      if (u_sched.load_post) begin
        next_number <= next_number + 8'd1;
      end
      if (u_sched.start_fire && u_sched.r_is_load) begin
        unit_started[u_sched.r_entry] <= 1'b1;
      end
      if (u_sched.start_fire && u_sched.r_is_strided_load) begin
        strided_started[u_sched.r_entry] <= 1'b1;
      end
      if (u_sched.load_post) begin
        unit_started[u_sched.load_tail] <= 1'b0;
        strided_started[u_sched.load_tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_sched.load_post) begin
      table_number[u_sched.load_tail] <= next_number;
    end
    if (u_sched.d_move && u_sched.d_op.kind == 2'd2) begin
      start_number <= table_number[u_sched.d_entry];
    end
    if (u_load.post) begin
      unit_number[u_load.post_ptr] <= table_number[u_sched.handover_ptr];
    end
    if (u_sched.start_fire && u_sched.r_is_strided_load) begin
      strided_number <= start_number;
    end
    if (u_load.req_issue) begin
      request_number <= unit_number[u_load.req_entry];
    end
    if (u_sched.advance) begin
      if (u_sched.chan_last[0] || !u_sched.chan_cur[0].valid) begin
        cur_number <= pend_number;
      end
      if (u_sched.chan_start[0]) begin
        if (cur_next_valid) begin
          pend_number <= start_number;
        end else begin
          cur_number <= start_number;
        end
      end
      ahead_number <= cur_number;
      out_number <= ahead_number;
    end
  end

  //--------------------------------------------------------------------------
  // Views

  logic [2:0] count;
  logic [2:0] waiting;
  logic [1:0] head;
  logic [1:0] cons;
  logic [7:0] handover_number;
  logic [7:0] head_number;
  logic       last_request_waiting;
  logic       decode_load;
  logic       start_unit_load;
  logic       start_strided_load;
  logic       cur_valid;
  logic       pend_valid;

  assign count = u_sched.load_count;
  assign waiting = u_sched.handover_count;
  assign head = u_sched.load_head;
  assign cons = u_load.consume_ptr;
  assign handover_number = next_number - 8'(waiting);
  assign head_number = next_number - 8'(count);
  assign last_request_waiting = u_load.ldq_valid && u_load.req_last_q;
  assign decode_load = u_sched.d_valid && u_sched.d_op.kind == 2'd2 && u_sched.d_posted;
  assign start_unit_load = u_sched.step != 3'd0 && u_sched.r_is_load;
  assign start_strided_load = u_sched.step != 3'd0 && u_sched.r_is_strided_load;
  assign cur_valid = u_sched.chan_cur[0].valid;
  assign pend_valid = u_sched.chan_pend[0].valid;

  function automatic logic [7:0] age(input logic [7:0] id);
    return 8'(next_number - id);
  endfunction

  function automatic logic is_open(input logic [7:0] id);
    return age(id) >= 8'd1 && age(id) <= 8'(count);
  endfunction

  function automatic logic is_waiting(input logic [7:0] id);
    return age(id) >= 8'd1 && age(id) <= 8'(waiting);
  endfunction

  function automatic logic in_unit(input logic [7:0] id);
    return 8'(handover_number - id) >= 8'd1 && 8'(handover_number - id) <= 8'(u_load.posted);
  endfunction

  function automatic logic [1:0] table_index(input logic [7:0] id);
    return 2'(u_sched.load_tail - 2'(age(id)));
  endfunction

  function automatic logic [1:0] unit_index(input logic [7:0] id);
    return 2'(u_load.post_ptr - 2'(8'(handover_number - id)));
  endfunction

  function automatic logic [12:0] slot_left(input logic [6:0] slot, input logic [6:0] rows, input logic prime,
                                            input logic last_pop);
    return 13'(prime) + 13'(rows) - 13'(!last_pop) - 13'(slot);
  endfunction

  function automatic logic [12:0] beats(input logic [4:0] offset, input logic [11:0] bytes);
    return 13'(12'((({7'd0, offset} + bytes - 12'd1) >> 5) + 12'd1));
  endfunction

  function automatic logic sane(input logic [11:0] bytes, input logic [1:0] sew);
    return bytes != '0 && bytes <= 12'd2048 && sew <= 2'd2 && (bytes & 12'((12'd1 << sew) - 12'd1)) == '0;
  endfunction

  function automatic logic fits(input logic [11:0] bytes, input logic [4:0] offset, input logic [6:0] rows,
                                input logic prime, input logic last_pop, input logic strided, input logic [1:0] sew);
    logic [11:0] less;
    logic [7:0]  beats_less;
    less = bytes - 12'd1;
    beats_less = 8'(({8'd0, offset} + {1'b0, less}) >> 5);
    return sane(bytes, sew) && rows == less[11:5] + 7'd1 && prime == (!strided && offset != '0) &&
           last_pop == (offset == '0 || beats_less == {1'b0, rows});
  endfunction

  function automatic logic [12:0] unit_total(input logic [1:0] u);
    return u_load.load_strided[u] ? 13'(u_load.load_bytes[u] >> u_load.load_sew[u]) :
                                    beats(u_load.load_addr[u][4:0], u_load.load_bytes[u]);
  endfunction

  function automatic logic [12:0] table_total(input logic [1:0] e);
    return beats(u_sched.load_addr[e][4:0], u_sched.load_bytes[e]);
  endfunction

  logic [12:0] cur_left;
  logic [12:0] pend_left;
  logic        cur_live;

  assign cur_left = slot_left(u_sched.chan_cur[0].slot, u_sched.chan_cur[0].op.rows, u_sched.chan_cur[0].op.prime,
                              u_sched.chan_cur[0].op.last_pop);
  assign pend_left = slot_left(u_sched.chan_pend[0].slot, u_sched.chan_pend[0].op.rows, u_sched.chan_pend[0].op.prime,
                               u_sched.chan_pend[0].op.last_pop);
  assign cur_live = cur_valid && cur_left != '0;

  // Pops that the scheduler still owes a load
  function automatic logic [12:0] pops_owed(input logic [7:0] id);
    logic [12:0] pops;
    pops = '0;
    if (u_sched.ld_out.pop && out_number == id) pops += 13'd1;
    if (u_sched.ld_ahead.pop && ahead_number == id) pops += 13'd1;
    if (cur_valid && cur_number == id) pops += cur_left;
    if (pend_valid && pend_number == id) pops += pend_left;
    return pops;
  endfunction

  logic [12:0] pops_total;
  assign pops_total = 13'(u_sched.ld_out.pop) + 13'(u_sched.ld_ahead.pop) + (cur_valid ? cur_left : '0) +
                      (pend_valid ? pend_left : '0);

  // Beats requested and not yet popped, by load
  logic [12:0] requested_beats;
  always_comb begin
    requested_beats = '0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0]  u;
      logic [12:0] left;
      u = 2'(cons + 2'(k));
      if (3'(k) < u_load.posted - u_load.unrequested) begin
        left = (k == 0 && u_load.cons_active) ? 13'(u_load.cons_left) : unit_total(u);
        if (u_load.req_active && u_load.req_entry == u) left -= 13'(u_load.req_left);
        requested_beats += left;
      end
    end
  end

  // An open load that has started as unit-stride and left its channel slot
  function automatic logic left_slot(input logic [7:0] id);
    return is_open(id) && !u_sched.load_strided[table_index(id)] && unit_started[table_index(id)] &&
           !(cur_valid && cur_number == id) && !(pend_valid && pend_number == id);
  endfunction

  logic head_left_slot;
  logic second_left_slot;
  assign head_left_slot = count != '0 && left_slot(head_number);
  assign second_left_slot = count >= 3'd2 && left_slot(8'(head_number + 8'd1));

  //--------------------------------------------------------------------------
  // Invariants

  always_comb begin
    lemma = '1;

    // Table, hand-over and load unit pointers
    lemma[0] = count <= 3'd4 && waiting <= count && u_sched.load_tail == 2'(head + 2'(count)) &&
               u_sched.handover_ptr == 2'(u_sched.load_tail - 2'(waiting));
    lemma[1] = u_load.post_ptr == u_sched.handover_ptr && u_load.posted <= 3'd4 &&
               u_load.unrequested <= u_load.posted &&
               u_load.request_ptr == 2'(u_load.post_ptr - 2'(u_load.unrequested)) &&
               cons == 2'(u_load.post_ptr - 2'(u_load.posted));
    lemma[2] = count == waiting + u_load.unrequested + 3'(u_load.req_active) + 3'(last_request_waiting) &&
               u_load.posted - u_load.unrequested >= 3'(u_load.req_active) + 3'(last_request_waiting);
    lemma[3] = (!(u_load.ldq_valid && !u_load.req_last_q) || (u_load.req_active && request_number == unit_number[u_load.req_entry])) &&
               (!u_load.req_active || (u_load.req_left != '0 && u_load.req_entry == 2'(u_load.request_ptr - 2'd1) &&
                                       unit_number[u_load.req_entry] == 8'(head_number + 8'(last_request_waiting)))) &&
               (!last_request_waiting || request_number == head_number);
    lemma[4] = 6'(u_load.outstanding) == 6'(u_load.ldq_valid) + 6'(owed) + 6'(u_load.fifo_count) &&
               u_load.outstanding <= 4'd8 && u_load.fifo_count <= 4'd8;

    // Requested beats by the number of begun loads
    // The sum is split so that each induction step stays small, as the step of the whole sum had
    // not finished after 300 s.
    for (int j = 0; j < 5; j++) begin
      if (u_load.posted - u_load.unrequested == 3'(j)) lemma[5 + j] = 13'(u_load.outstanding) == requested_beats;
    end

    // Consumption and requests
    lemma[10] = !u_load.cons_active || (u_load.posted != 3'd0 && u_load.cons_strided == u_load.load_strided[cons] &&
               u_load.cons_sew == u_load.load_sew[cons] && 13'(u_load.cons_left) <= unit_total(cons) &&
               (u_load.cons_strided || u_load.cons_left != '0));
    lemma[11] = !u_load.req_active || (13'(u_load.req_left) <= unit_total(u_load.req_entry) &&
               (!last_request_waiting || 13'(u_load.req_left) == unit_total(u_load.req_entry)));
    lemma[12] = u_load.cons_active || u_load.posted == u_load.unrequested;
    lemma[13] = !u_load.cons_active ||
               ((u_load.posted != u_load.unrequested || 13'(u_load.cons_left) == unit_total(cons)) &&
                (!(u_load.req_active && u_load.req_entry == cons) || u_load.cons_left >= u_load.req_left));

    // Numbers and descriptors
    for (int k = 0; k < 4; k++) begin
      logic [1:0] e;
      logic [1:0] u;
      e = 2'(head + 2'(k));
      u = 2'(cons + 2'(k));
      if (3'(k) < count) begin
        lemma[14] &= table_number[e] == 8'(head_number + 8'(k));
        lemma[15] &= sane(u_sched.load_bytes[e], u_sched.load_sew[e]);
      end
      if (3'(k) < count - waiting) begin
        lemma[16] &= u_load.load_strided[e] == u_sched.load_strided[e] && u_load.load_bytes[e] == u_sched.load_bytes[e] &&
                     u_load.load_addr[e][4:0] == u_sched.load_addr[e][4:0] && u_load.load_sew[e] == u_sched.load_sew[e];
      end
      if (3'(k) < u_load.posted) begin
        lemma[17] &= unit_number[u] == 8'(handover_number - 8'(u_load.posted) + 8'(k)) &&
                     sane(u_load.load_bytes[u], u_load.load_sew[u]);
      end
    end

    // Decode register and start unit
    lemma[18] = (14'(u_sched.cur_vl) << u_sched.cur_sew) <= 14'd2048 && u_sched.cur_sew <= 2'd2 &&
                u_sched.step <= 3'd4 && (!u_sched.fire_pending || u_sched.step == 3'd4);
    lemma[19] = !(u_sched.d_valid && u_sched.d_op.kind == 2'd2) ||
                fits(u_sched.d_op.bytes, u_sched.d_op.addr[4:0], u_sched.d_op.rows, u_sched.d_op.prime,
                     u_sched.d_op.last_pop, u_sched.d_op.strided, u_sched.d_op.sew);
    lemma[20] = !decode_load || (u_sched.load_bytes[u_sched.d_entry] == u_sched.d_op.bytes &&
                u_sched.load_addr[u_sched.d_entry][4:0] == u_sched.d_op.addr[4:0] &&
                u_sched.load_strided[u_sched.d_entry] == u_sched.d_op.strided &&
                u_sched.load_sew[u_sched.d_entry] == u_sched.d_op.sew && count != '0 && waiting != '0 &&
                u_sched.d_entry == 2'(u_sched.load_tail - 2'd1) && !u_sched.handover_ready[u_sched.d_entry]);
    lemma[21] = !(start_unit_load || start_strided_load) ||
                (u_sched.r_op.kind == 2'd2 && u_sched.r_op.strided == u_sched.r_is_strided_load &&
                 !(u_sched.r_is_load && u_sched.r_is_strided_load) && !u_sched.r_is_exe && !u_sched.r_is_store &&
                 fits(u_sched.r_op.bytes, u_sched.r_op.addr[4:0], u_sched.r_op.rows, u_sched.r_op.prime,
                      u_sched.r_op.last_pop, u_sched.r_op.strided, u_sched.r_op.sew) &&
                 age(start_number) == (decode_load ? 8'd2 : 8'd1) && u_sched.r_entry == table_index(start_number));
    lemma[22] = !start_unit_load || (is_waiting(start_number) && u_sched.load_bytes[u_sched.r_entry] == u_sched.r_op.bytes &&
                 u_sched.load_addr[u_sched.r_entry][4:0] == u_sched.r_op.addr[4:0] &&
                 !u_sched.load_strided[u_sched.r_entry] && !u_sched.handover_ready[u_sched.r_entry]);
    lemma[23] = !start_strided_load || ((!is_open(start_number) || u_sched.load_strided[u_sched.r_entry]) &&
                 (is_waiting(start_number) || (in_unit(start_number) && u_load.load_strided[unit_index(start_number)])));

    // Where each open load is
    for (int k = 0; k < 4; k++) begin
      logic [1:0] e;
      logic [7:0] id;
      logic       in_d;
      logic       in_su;
      logic       started;
      e = 2'(head + 2'(k));
      id = 8'(head_number + 8'(k));
      in_d = decode_load && u_sched.d_entry == e;
      in_su = (start_unit_load || start_strided_load) && start_number == id;
      started = u_sched.load_strided[e] ? strided_started[e] : unit_started[e];
      if (3'(k) < count) begin
        lemma[24] &= (3'(in_d) + 3'(in_su) + 3'(started)) == 3'd1 &&
                     !(u_sched.load_strided[e] ? unit_started[e] : strided_started[e]);
        if (u_sched.load_strided[e]) begin
          lemma[25] &= !started || (u_sched.strided_active && strided_number == id);
        end else begin
          lemma[26] &= !(started && is_waiting(id)) ||
                       (cur_valid && cur_number == id) || (pend_valid && pend_number == id);
          lemma[53] &= !(started && is_waiting(id)) || u_sched.handover_ready[e] ||
                       (cur_valid && cur_number == id && u_sched.chan_cur[0].slot == '0 &&
                        u_sched.chan_cur[0].delay >= 8'd9) ||
                       (pend_valid && pend_number == id && u_sched.chan_pend[0].delay >= 8'd9);
        end
        if (in_d || in_su) begin
          lemma[27] &= pops_owed(id) == '0;
        end
      end
    end

    // Pops owed against the beats of each load
    for (int k = 0; k < 4; k++) begin
      logic [1:0] u;
      u = 2'(cons + 2'(k));
      if (3'(k) < u_load.posted) begin
        if (!u_load.load_strided[u]) begin
          lemma[28] &= pops_owed(unit_number[u]) == ((k == 0 && u_load.cons_active) ? 13'(u_load.cons_left) : unit_total(u));
        end else begin
          lemma[29] &= pops_owed(unit_number[u]) == '0;
        end
      end
    end
    if (cur_live) lemma[30] &= in_unit(cur_number) || is_waiting(cur_number);
    if (pend_valid) lemma[30] &= in_unit(pend_number) || is_waiting(pend_number);
    if (u_sched.ld_out.pop) lemma[30] &= in_unit(out_number) || is_waiting(out_number);
    if (u_sched.ld_ahead.pop) lemma[30] &= in_unit(ahead_number) || is_waiting(ahead_number);
    if (cur_live && is_waiting(cur_number)) lemma[31] &= pops_owed(cur_number) == table_total(table_index(cur_number)) &&
                                                  !u_sched.load_strided[table_index(cur_number)];
    if (pend_valid && is_waiting(pend_number)) lemma[31] &= pops_owed(pend_number) == table_total(table_index(pend_number)) &&
                                                     !u_sched.load_strided[table_index(pend_number)];
    if (u_sched.ld_out.pop && is_waiting(out_number)) lemma[31] &= pops_owed(out_number) == table_total(table_index(out_number));
    if (u_sched.ld_ahead.pop && is_waiting(ahead_number)) lemma[31] &= pops_owed(ahead_number) == table_total(table_index(ahead_number));

    // Channel slots and their order
    lemma[32] = (!cur_valid ||
                 (13'(u_sched.chan_cur[0].slot) < 13'(u_sched.chan_cur[0].op.prime) + 13'(u_sched.chan_cur[0].op.rows) &&
                  u_sched.chan_cur[0].op.rows != '0 && u_sched.chan_cur[0].op.rows <= 7'd64 &&
                  (u_sched.chan_cur[0].op.prime || u_sched.chan_cur[0].op.last_pop))) &&
                (!pend_valid || (u_sched.chan_pend[0].slot == '0 && cur_valid && u_sched.chan_pend[0].op.rows != '0 &&
                  u_sched.chan_pend[0].op.rows <= 7'd64 && (u_sched.chan_pend[0].op.prime || u_sched.chan_pend[0].op.last_pop)));
    lemma[33] = (!(u_sched.ld_out.pop && u_sched.ld_ahead.pop) || age(out_number) >= age(ahead_number)) &&
                (!(u_sched.ld_ahead.pop && cur_valid) || age(ahead_number) >= age(cur_number)) &&
                (!(u_sched.ld_out.pop && cur_valid) || age(out_number) >= age(cur_number)) &&
                (!(pend_valid && cur_valid) || age(pend_number) < age(cur_number)) &&
                (!(cur_valid && !cur_live) ||
                 (u_sched.ld_ahead.pop && ahead_number == cur_number && u_sched.chan_cur[0].delay == 8'(ROW_CYCLES - 1)) ||
                 (ROW_CYCLES == 2 && u_sched.ld_out.pop && out_number == cur_number && !u_sched.ld_ahead.pop &&
                  !u_sched.ld_ahead.valid && u_sched.chan_cur[0].delay == 8'd0));
    if (cur_live || (cur_valid && u_sched.chan_cur[0].slot == '0))
      lemma[34] &= u_sched.chan_cur[0].op.entry == (is_waiting(cur_number) ? table_index(cur_number) : unit_index(cur_number));
    if (pend_valid)
      lemma[34] &= u_sched.chan_pend[0].op.entry == (is_waiting(pend_number) ? table_index(pend_number) : unit_index(pend_number));

    // Hand-over marks
    lemma[35] = (!(cur_valid && u_sched.chan_cur[0].slot == '0 && u_sched.chan_cur[0].delay >= 8'd9) ||
                 (is_waiting(cur_number) && !u_sched.handover_ready[table_index(cur_number)])) &&
                (!(pend_valid && u_sched.chan_pend[0].delay >= 8'd9) ||
                 (is_waiting(pend_number) && !u_sched.handover_ready[table_index(pend_number)])) &&
                (!(cur_valid && u_sched.chan_cur[0].slot != '0) || u_sched.chan_cur[0].delay <= 8'(ROW_CYCLES - 1));
    if (cur_valid && is_waiting(cur_number) && (cur_live || u_sched.chan_cur[0].slot == '0))
      lemma[36] &= u_sched.handover_ready[table_index(cur_number)] || u_sched.chan_cur[0].delay >= 8'd9;
    if (pend_valid && is_waiting(pend_number))
      lemma[36] &= u_sched.handover_ready[table_index(pend_number)] || u_sched.chan_pend[0].delay >= 8'd9;

    // Row registers, freeze and the return FIFO
    lemma[37] = (u_sched.ldu_pop == (u_sched.advance && u_sched.ld_out.pop)) &&
                (u_sched.ldu_row_load == (u_sched.advance && u_sched.ld_out.valid && !u_sched.ld_out.strided)) &&
                (u_sched.ldu_srow_take == (u_sched.advance && u_sched.ld_out.valid && u_sched.ld_out.strided)) &&
                (!u_sched.advance || 5'(u_load.fifo_count) >= 5'(u_sched.ld_out.pop));
    lemma[38] = u_sched.freeze_stage1 ||
                5'(u_load.fifo_count) + 5'(u_load.fifo_push) >=
                  (u_sched.advance ? 5'(u_sched.ld_out.pop) + 5'(u_sched.ld_ahead.pop) : 5'(u_sched.ld_out.pop));

    // Strided rows
    lemma[39] = (!(u_load.cons_active && u_load.cons_strided) ||
                 (!(u_load.row_ready && u_load.row_last || u_load.element_valid && u_load.element_last) ||
                  u_load.cons_left == '0)) &&
                (!u_load.row_last || u_load.row_ready) &&
                (!(u_load.row_ready && u_load.row_last) || !u_load.element_valid) &&
                (!(u_load.row_ready || u_load.element_valid) || (u_load.cons_active && u_load.cons_strided));
    lemma[40] = u_sched.srow_inflight == ((u_sched.ld_ahead.valid && u_sched.ld_ahead.strided) ||
                                          (u_sched.ld_out.valid && u_sched.ld_out.strided)) &&
                !(u_sched.ld_ahead.valid && u_sched.ld_ahead.strided && u_sched.ld_out.valid && u_sched.ld_out.strided) &&
                (!u_sched.srow_inflight || (u_load.row_ready && u_load.cons_active && u_load.cons_strided)) &&
                !(u_sched.ld_ahead.strided && (u_sched.ld_ahead.pop || !u_sched.ld_ahead.valid)) &&
                !(u_sched.ld_out.strided && (u_sched.ld_out.pop || !u_sched.ld_out.valid)) &&
                (!(u_sched.srow_inflight && u_load.row_last) || !u_sched.strided_active);
    lemma[41] = !(u_load.cons_active && u_load.cons_strided) || pops_total == '0;
    lemma[42] = !u_sched.strided_active || is_waiting(strided_number) ||
                (in_unit(strided_number) && u_load.load_strided[unit_index(strided_number)]);
    lemma[43] = !(u_sched.strided_active && u_load.cons_active && u_load.cons_strided) || unit_number[cons] == strided_number ||
                !in_unit(strided_number);
    for (int k = 0; k < 4; k++) begin
      logic [1:0] u;
      u = 2'(cons + 2'(k));
      if (3'(k) < u_load.posted && u_load.load_strided[u])
        lemma[44] &= (u_sched.strided_active && strided_number == unit_number[u]) || (start_strided_load && start_number == unit_number[u]) ||
                     (k == 0 && u_load.cons_active && u_sched.srow_inflight && u_load.row_last && u_load.cons_left == '0);
    end
    lemma[45] = !u_sched.srow_inflight || !(start_strided_load && in_unit(start_number) && unit_number[cons] == start_number);
    lemma[46] = !u_sched.strided_active || ((!(start_unit_load || start_strided_load) || age(start_number) < age(strided_number)) &&
                (!decode_load || age(strided_number) > 8'd1) &&
                (!u_sched.ld_out.pop || age(out_number) > age(strided_number)) &&
                (!u_sched.ld_ahead.pop || age(ahead_number) > age(strided_number)) &&
                (!cur_valid || age(cur_number) > age(strided_number)) &&
                (!pend_valid || age(pend_number) > age(strided_number)));

    // Starts
    lemma[47] = !(u_sched.fire_pending && (u_sched.r_is_load || u_sched.r_is_strided_load)) ||
                (!u_sched.strided_active && !(u_sched.ld_ahead.valid && u_sched.ld_ahead.strided));
    lemma[48] = !(u_sched.fire_pending && u_sched.r_is_load) ||
                (!pend_valid && !(head_left_slot && cur_valid && u_sched.ld_ahead.pop && ahead_number == head_number));

    // A unit-stride load that has left its slot while still open
    lemma[49] = !head_left_slot || (!pend_valid && (u_sched.freeze_stage1 || u_sched.freeze_stage2));
    lemma[50] = !second_left_slot || (head_left_slot && !cur_valid && u_sched.freeze_stage2);
    for (int k = 2; k < 4; k++) begin
      if (3'(k) < count) lemma[51] &= !left_slot(8'(head_number + 8'(k)));
    end
    lemma[52] = !(head_left_slot && u_sched.advance) || (u_sched.ld_ahead.pop && ahead_number == head_number);
  end

endmodule
