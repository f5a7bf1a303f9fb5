// Chaining scheduler and micro-op sequencer
//
// Instructions are decoded in order, vset* takes effect at decode, and loads are posted as
// soon as no earlier store touches their lines. Each operation is then examined against the
// scoreboard, checked against the calendar, and started in the next cycle, which books its
// bank phases and fixes the lane cycle of every one of its rows. A posted load is handed to
// the load unit a fixed number of cycles before its first pop. Started operations wait in a
// slot of their channel until their first row, and rows leave through the sequencer output
// register and the issue register, with freeze predicted two cycles ahead from the return
// FIFO and the store credits.
module vpu_chain_sched #(
  parameter int LANE_WIDTH = 64
) (
  input  logic        clk,
  // The assertions sample rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Dispatch queue
  input  logic        q_valid,
  output logic        q_ready,
  input  logic [95:0] q_data,

  // Lane issue, broadcast to the four lanes
  output logic        freeze,
  output logic        iss_ex_valid,
  output logic [4:0]  iss_ex_op,
  output logic [1:0]  iss_ex_sew,
  output logic [1:0]  iss_ex_bank,
  output logic [5:0]  iss_ex_vs2_word,
  output logic [5:0]  iss_ex_vs1_word,
  output logic [5:0]  iss_ex_vd_word,
  output logic [1:0]  iss_ex_vs2_sel,
  output logic [2:0]  iss_ex_vs1_sel,
  output logic [1:0]  iss_ex_vd_sel,
  output logic [31:0] iss_ex_scalar,
  output logic [5:0]  iss_ex_row_bytes,
  output logic        iss_ex_wr_late,
  output logic        iss_ld_valid,
  output logic [1:0]  iss_ld_bank,
  output logic [5:0]  iss_ld_word,
  output logic [5:0]  iss_ld_row_bytes,
  output logic        iss_st_valid,
  output logic [1:0]  iss_st_bank,
  output logic [5:0]  iss_st_word,
  output logic        iss_st_sel,
  output logic [5:0]  iss_st_row_bytes,

  // Store unit
  output logic        st_desc_valid,
  output logic [26:0] st_desc_beat,
  input  logic        st_credit_return,
  input  logic        st_op_done,

  // Status
  output logic        busy,
  output logic        illegal,
  output logic        misaligned,
  output logic [11:0] vl,
  output logic [7:0]  vtype,
  output logic [31:0] retired,
  input  logic        clear_illegal,
  input  logic        clear_misaligned,

  // Load unit
  output logic        ldu_desc_valid,
  input  logic        ldu_desc_ready,
  output logic [31:0] ldu_desc_addr,
  output logic [31:0] ldu_desc_stride,
  output logic        ldu_desc_strided,
  output logic [1:0]  ldu_desc_sew,
  output logic [11:0] ldu_desc_bytes,
  input  logic        ldu_req_done,
  input  logic [3:0]  ldu_fifo_count,
  input  logic        ldu_beat_arrive,
  output logic        ldu_pop,
  output logic        ldu_row_load,
  output logic [4:0]  ldu_offset,
  input  logic        ldu_srow_valid,
  input  logic [5:0]  ldu_srow_index,
  input  logic        ldu_srow_last,
  output logic        ldu_srow_take
);

  // Operation kinds
  localparam logic [1:0] KIND_EXE = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_STORE = 2'd3;

  // Execute operation codes
  localparam logic [4:0] OP_ADD = 5'd0;
  localparam logic [4:0] OP_SUB = 5'd1;
  localparam logic [4:0] OP_RSUB = 5'd2;
  localparam logic [4:0] OP_MINU = 5'd3;
  localparam logic [4:0] OP_MIN = 5'd4;
  localparam logic [4:0] OP_MAXU = 5'd5;
  localparam logic [4:0] OP_MAX = 5'd6;
  localparam logic [4:0] OP_AND = 5'd7;
  localparam logic [4:0] OP_OR = 5'd8;
  localparam logic [4:0] OP_XOR = 5'd9;
  localparam logic [4:0] OP_SLL = 5'd10;
  localparam logic [4:0] OP_SRL = 5'd11;
  localparam logic [4:0] OP_SRA = 5'd12;
  localparam logic [4:0] OP_MV = 5'd13;
  localparam logic [4:0] OP_MUL = 5'd14;
  localparam logic [4:0] OP_MULH = 5'd15;
  localparam logic [4:0] OP_MULHU = 5'd16;
  localparam logic [4:0] OP_MULHSU = 5'd17;
  localparam logic [4:0] OP_MACC = 5'd18;
  localparam logic [4:0] OP_NMSAC = 5'd19;
  localparam logic [4:0] OP_MADD = 5'd20;
  localparam logic [4:0] OP_NMSUB = 5'd21;

  // Operand sources
  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_BANK = 2'd1;
  localparam logic [1:0] SRC_LOAD_BYPASS = 2'd2;
  localparam logic [1:0] SRC_RESULT_BYPASS = 2'd3;
  localparam logic [2:0] SRC_SCALAR = 3'd4;

  // Channels
  localparam int CH_LD = 0;
  localparam int CH_EX = 1;
  localparam int CH_ST = 2;

  // Lane width
  // At 32-bit lanes a row takes two lane cycles, so every channel issues a row every second
  // cycle, rows of a register land two cycles apart and the calendar needs a longer horizon.
  localparam int ROW_CYCLES = 64 / LANE_WIDTH;
  localparam int PHASE_BITS = ROW_CYCLES + 1;
  localparam int HORIZON = 64 * ROW_CYCLES + 32;
  localparam int TIME_BITS = $clog2(HORIZON);
  localparam int COUNT_BITS = TIME_BITS + 1;

  typedef logic [TIME_BITS-1:0] time_t;
  typedef logic signed [COUNT_BITS-1:0] count_t;

  // Earliest lane cycle of row 0, counted from the cycle that checks the plan, which is one
  // cycle ahead of the start. A started operation takes five cycles to reach the lanes. Loads
  // start nine cycles later than that, because the consumer behind a load reaches its own
  // start five cycles after it and must still meet the load bypass four cycles ahead of the
  // load row.
  localparam time_t EARLIEST_EXE = 6;
  localparam time_t EARLIEST_STORE = 6;
  localparam time_t EARLIEST_LOAD = 15;
  localparam time_t EARLIEST_STRIDED = 5;

  // A strided row is booked from the cycle that puts it into the sequencer, so it reaches
  // the lanes four cycles later and writes the bank one cycle after that.
  localparam time_t STRIDED_WRITE = 5;

  // A unit-stride load goes to the load unit ten non-frozen cycles before its first pop, in
  // the cycle after its channel slot is nine cycles from its first row. The load unit holds
  // its requests back until LOAD_LEAD cycles before that pop, so ten covers the largest
  // LOAD_LEAD of 8 and the two cycles a new descriptor needs to reach the request port.
  localparam time_t HANDOVER_DELAY = 9;

  // Calendar length plus one: a stream of n rows from lane cycle x ends at
  // x + ROW_CYCLES x (n - 1)
  localparam logic [COUNT_BITS-1:0] HORIZON_END = COUNT_BITS'(HORIZON + 1);

  // A store takes the result register two cycles after an execute consumer would. At 32-bit
  // lanes the lane joins the high half from the register's input, so the lag is the same.
  localparam logic signed [9:0] STORE_RESULT_LAG = 10'sd7;

  // Lane cycles between row 0 of two registers of a group
  localparam int REGISTER_CYCLES = 8 * ROW_CYCLES;

  localparam count_t COUNT_FLOOR = -count_t'(REGISTER_CYCLES * 8);
  localparam logic [3:0] STORE_CREDITS = 4'd14;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef struct packed {
    logic [1:0]  kind;
    logic        strided;
    logic [1:0]  sew;
    logic [1:0]  lmul;
    logic [11:0] vl;
    logic [11:0] bytes;
    logic [6:0]  rows;
    logic [5:0]  last_bytes;
    logic [4:0]  op;
    logic [4:0]  vd;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic        use_vs2;
    logic        use_vs1;
    logic        use_scalar;
    logic        use_vd;
    logic [31:0] scalar;
    logic [31:0] addr;
    logic [31:0] stride;
    logic [26:0] line_low;
    logic [26:0] line_high;
    logic        every_line;
    logic        prime;
    logic        last_pop;
  } op_t;

  typedef struct packed {
    logic [4:0]  op;
    logic [1:0]  sew;
    logic [4:0]  vd;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic [1:0]  vs2_sel;
    logic [2:0]  vs1_sel;
    logic [1:0]  vd_sel;
    logic        wr_late;
    logic [31:0] scalar;
    logic [6:0]  rows;
    logic [5:0]  last_bytes;
    logic        prime;
    logic        last_pop;
    logic [4:0]  offset;
    logic        st_sel;
    logic [1:0]  entry;
  } chan_op_t;

  typedef struct packed {
    logic       valid;
    time_t      delay;
    logic [6:0] slot;
    chan_op_t   op;
  } chan_slot_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  op;
    logic [1:0]  sew;
    logic [1:0]  bank;
    logic [5:0]  vs2_word;
    logic [5:0]  vs1_word;
    logic [5:0]  vd_word;
    logic [1:0]  vs2_sel;
    logic [2:0]  vs1_sel;
    logic [1:0]  vd_sel;
    logic [31:0] scalar;
    logic [5:0]  row_bytes;
    logic        wr_late;
  } ex_uop_t;

  typedef struct packed {
    logic       valid;
    logic       pop;
    logic       strided;
    logic [1:0] bank;
    logic [5:0] word;
    logic [5:0] row_bytes;
    logic [4:0] offset;
  } ld_uop_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [5:0] word;
    logic       sel;
    logic [5:0] row_bytes;
  } st_uop_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [5:0] word;
    logic [5:0] row_bytes;
  } ld_issue_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  base;
    logic [1:0]  sew;
    logic [11:0] vl;
    logic [31:0] regs;
    time_t       time_left;
  } producer_t;

  function automatic count_t larger(input count_t a, input count_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] group_mask(input logic [4:0] base, input logic [1:0] lmul);
    logic [31:0] size_mask;
    size_mask = (32'd1 << (32'd1 << lmul)) - 32'd1;
    return size_mask << base;
  endfunction

  // Largest counter of a register group, as two halves of four registers, with each
  // register taken relative to the start of its aligned block of eight
  function automatic logic [2*COUNT_BITS-1:0] group_halves(input logic [31:0][COUNT_BITS-1:0] counter,
                                                            input logic [4:0] base, input logic [1:0] lmul);
    count_t masked [8];
    logic [3:0] first;
    logic [3:0] last;
    first = {1'b0, base[2:0]};
    last = first + (4'd1 << lmul);
    for (int m = 0; m < 8; m++) begin
      if ((4'(m) >= first) && (4'(m) < last)) begin
        masked[m] = $signed(counter[{base[4:3], 3'(m)}]);
      end else begin
        masked[m] = COUNT_FLOOR;
      end
    end
    return {larger(larger(masked[4], masked[5]), larger(masked[6], masked[7])),
            larger(larger(masked[0], masked[1]), larger(masked[2], masked[3]))};
  endfunction

  // Lane cycle that row 0 must not precede, from the two halves of a group
  function automatic logic signed [9:0] group_need(input logic [2*COUNT_BITS-1:0] halves, input logic [2:0] place,
                                                  input logic [3:0] offset);
    count_t top;
    top = larger($signed(halves[2*COUNT_BITS-1:COUNT_BITS]), $signed(halves[COUNT_BITS-1:0]));
    return 10'(top) + $signed(10'(REGISTER_CYCLES * place)) + 10'sd1 - $signed({6'd0, offset});
  endfunction

  function automatic logic [5:0] row_word(input logic [4:0] base, input logic [3:0] quad);
    return {base, 1'b0} + {2'd0, quad};
  endfunction

  function automatic logic signed [9:0] lane_time(input time_t cycles);
    return $signed(10'(cycles));
  endfunction

  //--------------------------------------------------------------------------
  // Freeze register pair

  logic freeze_stage1;
  logic freeze_stage2;
  logic advance;
  logic freeze_next;

  assign freeze = freeze_stage1;
  assign advance = !freeze_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_stage1 <= 1'b0;
      freeze_stage2 <= 1'b0;
    end else begin
      freeze_stage1 <= freeze_next;
      freeze_stage2 <= freeze_stage1;
    end
  end

  //--------------------------------------------------------------------------
  // Decode

  logic [31:0] inst;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [5:0]  funct6;
  logic [4:0]  field_vd;
  logic [4:0]  field_rs1;
  logic [4:0]  field_vs2;
  logic        field_vm;

  assign inst = q_data[31:0];
  assign rs1_value = q_data[63:32];
  assign rs2_value = q_data[95:64];
  assign opcode = inst[6:0];
  assign funct3 = inst[14:12];
  assign funct6 = inst[31:26];
  assign field_vd = inst[11:7];
  assign field_rs1 = inst[19:15];
  assign field_vs2 = inst[24:20];
  assign field_vm = inst[25];

  logic [1:0]  cur_sew;
  logic [1:0]  cur_lmul;
  logic [11:0] cur_vl;
  logic [7:0]  cur_vtype;

  // vsetvli, vsetivli and vsetvl
  logic        is_opv;
  logic        is_vset;
  logic        vset_ok;
  logic [31:0] vset_type;
  logic        vset_type_ok;
  logic [11:0] vset_vlmax;
  logic [11:0] vset_vl;

  assign is_opv = opcode == 7'b1010111;
  assign is_vset = is_opv && (funct3 == 3'b111);

  always_comb begin
    vset_ok = 1'b1;
    if (!inst[31]) begin
      vset_type = {21'd0, inst[30:20]};
    end else if (inst[30]) begin
      vset_type = {22'd0, inst[29:20]};
    end else begin
      vset_type = rs2_value;
      vset_ok = inst[29:25] == 5'd0;
    end
    vset_type_ok = (vset_type[31:8] == 24'd0) && !vset_type[2] && (vset_type[5:3] <= 3'd2);
    vset_vlmax = (12'd256 << vset_type[1:0]) >> vset_type[4:3];
    if (inst[31:30] == 2'b11) begin
      vset_vl = ({7'd0, field_rs1} < vset_vlmax) ? {7'd0, field_rs1} : vset_vlmax;
    end else if (field_rs1 != 5'd0) begin
      vset_vl = (rs1_value < {20'd0, vset_vlmax}) ? rs1_value[11:0] : vset_vlmax;
    end else if (field_vd != 5'd0) begin
      vset_vl = vset_vlmax;
    end else begin
      // vl is kept, but never above the new VLMAX, which the ISA leaves reserved
      vset_vl = (cur_vl < vset_vlmax) ? cur_vl : vset_vlmax;
    end
  end

  // Arithmetic
  logic       arith_form_vv;
  logic       arith_form_vx;
  logic       arith_form_vi;
  logic       arith_mul_group;
  logic       arith_known;
  logic [4:0] arith_op;
  logic       arith_allow_vv;
  logic       arith_allow_vx;
  logic       arith_allow_vi;
  logic       arith_unsigned_imm;

  assign arith_form_vv = (funct3 == 3'b000) || (funct3 == 3'b010);
  assign arith_form_vx = (funct3 == 3'b100) || (funct3 == 3'b110);
  assign arith_form_vi = funct3 == 3'b011;
  assign arith_mul_group = (funct3 == 3'b010) || (funct3 == 3'b110);

  always_comb begin
    arith_known = 1'b1;
    arith_op = OP_ADD;
    arith_allow_vv = 1'b1;
    arith_allow_vx = 1'b1;
    arith_allow_vi = 1'b0;
    arith_unsigned_imm = 1'b0;
    if (arith_mul_group) begin
      case (funct6)
        6'b100101: arith_op = OP_MUL;
        6'b100111: arith_op = OP_MULH;
        6'b100100: arith_op = OP_MULHU;
        6'b100110: arith_op = OP_MULHSU;
        6'b101101: arith_op = OP_MACC;
        6'b101111: arith_op = OP_NMSAC;
        6'b101001: arith_op = OP_MADD;
        6'b101011: arith_op = OP_NMSUB;
        default: arith_known = 1'b0;
      endcase
    end else begin
      case (funct6)
        6'b000000: begin
          arith_op = OP_ADD;
          arith_allow_vi = 1'b1;
        end
        6'b000010: arith_op = OP_SUB;
        6'b000011: begin
          arith_op = OP_RSUB;
          arith_allow_vv = 1'b0;
          arith_allow_vi = 1'b1;
        end
        6'b000100: arith_op = OP_MINU;
        6'b000101: arith_op = OP_MIN;
        6'b000110: arith_op = OP_MAXU;
        6'b000111: arith_op = OP_MAX;
        6'b001001: begin
          arith_op = OP_AND;
          arith_allow_vi = 1'b1;
        end
        6'b001010: begin
          arith_op = OP_OR;
          arith_allow_vi = 1'b1;
        end
        6'b001011: begin
          arith_op = OP_XOR;
          arith_allow_vi = 1'b1;
        end
        6'b100101: begin
          arith_op = OP_SLL;
          arith_allow_vi = 1'b1;
          arith_unsigned_imm = 1'b1;
        end
        6'b101000: begin
          arith_op = OP_SRL;
          arith_allow_vi = 1'b1;
          arith_unsigned_imm = 1'b1;
        end
        6'b101001: begin
          arith_op = OP_SRA;
          arith_allow_vi = 1'b1;
          arith_unsigned_imm = 1'b1;
        end
        6'b010111: begin
          arith_op = OP_MV;
          arith_allow_vi = 1'b1;
        end
        default: arith_known = 1'b0;
      endcase
    end
  end

  logic        arith_is_mv;
  logic        arith_uses_vd;
  logic        arith_ok;

  assign arith_is_mv = !arith_mul_group && (funct6 == 6'b010111);
  assign arith_uses_vd = (arith_op == OP_MACC) || (arith_op == OP_NMSAC) || (arith_op == OP_MADD) ||
                         (arith_op == OP_NMSUB);
  assign arith_ok = arith_known &&
                    ((arith_form_vv && arith_allow_vv) || (arith_form_vx && arith_allow_vx) ||
                     (arith_form_vi && arith_allow_vi)) &&
                    (!arith_is_mv || (field_vs2 == 5'd0));

  // Register numbers must be multiples of LMUL
  logic [4:0] lmul_low;
  logic       vd_aligned;
  logic       vs2_aligned;
  logic       vs1_aligned;

  assign lmul_low = 5'((5'd1 << cur_lmul) - 5'd1);
  assign vd_aligned = (field_vd & lmul_low) == 5'd0;
  assign vs2_aligned = arith_is_mv || ((field_vs2 & lmul_low) == 5'd0);
  assign vs1_aligned = !arith_form_vv || ((field_rs1 & lmul_low) == 5'd0);

  // Loads and stores
  logic       is_load;
  logic       is_store;
  logic       mem_width_ok;
  logic [1:0] mem_sew;
  logic       mem_unit;
  logic       mem_strided;
  logic       mem_ok;
  logic       mem_misaligned;
  logic [1:0] mem_elem_low;

  assign is_load = opcode == 7'b0000111;
  assign is_store = opcode == 7'b0100111;

  always_comb begin
    mem_width_ok = 1'b1;
    mem_sew = 2'd0;
    case (funct3)
      3'b000: mem_sew = 2'd0;
      3'b101: mem_sew = 2'd1;
      3'b110: mem_sew = 2'd2;
      default: mem_width_ok = 1'b0;
    endcase
  end

  assign mem_unit = (inst[27:26] == 2'b00) && (field_vs2 == 5'd0);
  assign mem_strided = inst[27:26] == 2'b10;
  assign mem_ok = mem_width_ok && (mem_sew == cur_sew) && (inst[31:28] == 4'd0) && (mem_unit || mem_strided);
  assign mem_elem_low = 2'((3'd1 << cur_sew) - 3'd1);
  assign mem_misaligned = mem_strided && (((rs1_value[1:0] | rs2_value[1:0]) & mem_elem_low) != 2'd0);

  // Sizes
  logic [11:0] op_bytes;
  logic [11:0] op_bytes_less;
  logic [6:0]  op_rows;
  logic [5:0]  op_last_bytes;
  logic [26:0] op_end_line;
  logic        op_wraps;
  logic [7:0]  op_beats_less;
  logic        op_prime;
  logic        op_last_pop;

  assign op_bytes = cur_vl << cur_sew;
  assign op_bytes_less = op_bytes - 12'd1;
  assign op_rows = op_bytes_less[11:5] + 7'd1;
  assign op_last_bytes = {1'b0, op_bytes_less[4:0]} + 6'd1;
  assign op_end_line = 27'((rs1_value + {20'd0, op_bytes_less}) >> 5);
  assign op_wraps = op_end_line < rs1_value[31:5];
  assign op_beats_less = 8'(({8'd0, rs1_value[4:0]} + {1'b0, op_bytes_less}) >> 5);
  assign op_prime = rs1_value[4:0] != 5'd0;
  assign op_last_pop = !op_prime || (op_beats_less == {1'b0, op_rows});

  // Instruction classification
  logic       take;
  logic       dec_illegal;
  logic       dec_misaligned;
  logic       dec_vector;
  op_t        dec_op;
  logic [31:0] arith_imm;

  assign take = q_valid && q_ready;
  assign arith_imm = arith_unsigned_imm ? {27'd0, field_rs1} : {{27{field_rs1[4]}}, field_rs1};

  always_comb begin
    dec_illegal = 1'b0;
    dec_misaligned = 1'b0;
    dec_vector = 1'b0;
    dec_op = '0;
    dec_op.sew = cur_sew;
    dec_op.lmul = cur_lmul;
    dec_op.vl = cur_vl;
    dec_op.bytes = op_bytes;
    dec_op.rows = op_rows;
    dec_op.last_bytes = op_last_bytes;
    dec_op.vd = field_vd;
    dec_op.vs2 = field_vs2;
    dec_op.vs1 = field_rs1;
    dec_op.addr = rs1_value;
    dec_op.stride = rs2_value;
    if (is_vset) begin
      dec_illegal = !(vset_ok && vset_type_ok);
    end else if (is_opv) begin
      dec_op.kind = KIND_EXE;
      dec_op.op = arith_op;
      dec_op.use_vs2 = !arith_is_mv;
      dec_op.use_vs1 = arith_form_vv;
      dec_op.use_scalar = !arith_form_vv;
      dec_op.use_vd = arith_uses_vd;
      dec_op.scalar = arith_form_vi ? arith_imm : rs1_value;
      dec_illegal = !(arith_ok && field_vm && vd_aligned && vs2_aligned && vs1_aligned);
      dec_vector = !dec_illegal;
    end else if (is_load || is_store) begin
      dec_op.kind = is_load ? KIND_LOAD : KIND_STORE;
      dec_op.strided = mem_strided;
      dec_op.prime = is_load && !mem_strided && op_prime;
      dec_op.last_pop = op_last_pop;
      if (mem_strided || op_wraps) begin
        // Strided accesses, and unit-stride ones that wrap past the top of the address space, are
        // ordered against every line
        dec_op.every_line = 1'b1;
        dec_op.line_low = '0;
        dec_op.line_high = '1;
      end else begin
        dec_op.line_low = rs1_value[31:5];
        dec_op.line_high = op_end_line;
      end
      dec_illegal = !(mem_ok && field_vm && vd_aligned);
      dec_misaligned = !dec_illegal && mem_misaligned;
      dec_vector = !dec_illegal && !mem_misaligned;
    end else begin
      dec_illegal = 1'b1;
    end
    if (cur_vl == 12'd0) begin
      dec_vector = 1'b0;
    end
  end

  // Architectural state and status
  logic        illegal_q;
  logic        misaligned_q;
  logic [31:0] retired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_sew <= 2'd0;
      cur_lmul <= 2'd0;
      cur_vl <= 12'd0;
      cur_vtype <= 8'd0;
      illegal_q <= 1'b0;
      misaligned_q <= 1'b0;
      retired_q <= 32'd0;
    end else begin
      if (take) begin
        retired_q <= retired_q + 32'd1;
      end
      if (take && is_vset && vset_ok && vset_type_ok) begin
        cur_sew <= vset_type[4:3];
        cur_lmul <= vset_type[1:0];
        cur_vtype <= vset_type[7:0];
        cur_vl <= vset_vl;
      end
      if (take && dec_illegal) begin
        illegal_q <= 1'b1;
      end else if (clear_illegal) begin
        illegal_q <= 1'b0;
      end
      if (take && dec_misaligned) begin
        misaligned_q <= 1'b1;
      end else if (clear_misaligned) begin
        misaligned_q <= 1'b0;
      end
    end
  end

  assign illegal = illegal_q;
  assign misaligned = misaligned_q;
  assign retired = retired_q;
  assign vl = cur_vl;
  assign vtype = cur_vtype;

  //--------------------------------------------------------------------------
  // Returns from the store unit
  //
  // Both are registered on entry, because they cross the lane column. The credit has its
  // first stage in the store unit, so its loop is unchanged. Completion is seen one cycle
  // later, which only holds back a load behind the store for that cycle.

  logic store_done;
  logic credit_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_done <= 1'b0;
      credit_arrive <= 1'b0;
    end else begin
      store_done <= st_op_done;
      credit_arrive <= st_credit_return;
    end
  end

  //--------------------------------------------------------------------------
  // Decoded operation and memory order

  logic d_valid;
  op_t  d_op;
  logic d_posted;
  logic d_move;
  logic start_free;

  // Stores not yet fully accepted at the store port
  logic [26:0] store_low [4];
  logic [26:0] store_high [4];
  logic [1:0]  store_head;
  logic [1:0]  store_tail;
  logic [2:0]  store_count;
  logic        store_overlap;
  logic        store_alloc;

  // Loads posted and not yet fully requested, with their descriptors until the hand-over
  logic [31:0] load_addr [4];
  logic [26:0] load_high [4];
  logic        load_every [4];
  logic [31:0] load_stride [4];
  logic        load_strided [4];
  logic [1:0]  load_sew [4];
  logic [11:0] load_bytes [4];
  logic [1:0]  load_head;
  logic [1:0]  load_tail;
  logic [2:0]  load_count;
  logic        load_post;
  logic [2:0]  load_wait;
  logic [2:0]  time_wait;
  logic [3:0]  time_mask;
  logic [1:0]  d_entry;

  // Request numbers
  // Every line request of a unit-stride load has a number, in the order in which the load unit
  // makes them, and the store unit counts the accepted ones. A posted load keeps the number of its
  // first request. Numbers are compared modulo 1024, well above the 260 requests that four posted
  // loads can owe.
  localparam int REQUEST_BITS = 10;
  typedef logic [REQUEST_BITS-1:0] request_t;

  request_t    posted_requests;
  request_t    load_first_request [4];
  logic [6:0]  post_lines_less;

  assign post_lines_less = 7'(({7'd0, d_op.addr[4:0]} + d_op.bytes - 12'd1) >> 5);

  // Store gate
  // Beat j of a unit-stride store writes line s_lo + j, and it may leave once request
  // min(first + j, last) has been accepted, where first is the load's request for line s_lo, or a
  // lower number when the store starts below the load, and last is the load's last request.
  logic        gate_on;
  request_t    gate_first;
  request_t    gate_last;

  always_comb begin
    gate_on = 1'b0;
    gate_first = '0;
    gate_last = '0;
    for (int p = 0; p < 4; p++) begin
      if (time_mask[p]) begin
        gate_on = 1'b1;
        gate_first = load_first_request[p] + request_t'(d_op.line_low - load_addr[p][31:5]);
        gate_last = load_first_request[p] + request_t'(({7'd0, load_addr[p][4:0]} + load_bytes[p] - 12'd1) >> 5);
      end
    end
  end

  always_comb begin
    store_overlap = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if ((3'(e) < store_count) &&
          !((d_op.line_high < store_low[2'(store_head + 2'(e))]) ||
            (store_high[2'(store_head + 2'(e))] < d_op.line_low))) begin
        store_overlap = 1'b1;
      end
    end
  end

  // Earlier loads that share a line with this store
  // When both are unit-stride and stay below the top of the address space, the youngest such load
  // is followed line by line: the store unit holds each beat until that load's request for the
  // beat's line has been accepted, and the start check keeps the store close enough behind the
  // load's pops (time_wait and time_mask). Against any other load the store waits for the load's
  // last request, so load_wait is the position of the youngest such load. An older unit-stride
  // load is waited for in full too, because a gate that followed two loads could hold a beat for
  // a request that the start check does not bound.
  always_comb begin
    load_wait = 3'd0;
    time_wait = 3'd0;
    time_mask = 4'd0;
    for (int e = 0; e < 4; e++) begin
      logic [1:0] place;
      place = load_head + e[1:0];
      if ((3'(e) < load_count) &&
          (load_every[place] ||
           !((d_op.line_high < load_addr[place][31:5]) || (load_high[place] < d_op.line_low)))) begin
        if (load_every[place] || d_op.every_line) begin
          load_wait = 3'(e + 1);
        end else begin
          if (time_wait > load_wait) begin
            load_wait = time_wait;
          end
          time_wait = 3'(e + 1);
          time_mask = 4'd0;
          time_mask[place] = 1'b1;
        end
      end
    end
    if (ldu_req_done && (load_wait != 3'd0)) begin
      load_wait = load_wait - 3'd1;
    end
    if (ldu_req_done && (time_wait != 3'd0)) begin
      time_wait = time_wait - 3'd1;
    end
  end

  // The overlap is registered, and a load is posted no earlier than the cycle after it was
  // decoded. No store can be added meanwhile, because the load holds the decode register,
  // and a store that completes only clears the overlap one cycle late.
  logic store_overlap_q;
  logic d_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_overlap_q <= 1'b0;
      d_checked <= 1'b0;
    end else begin
      store_overlap_q <= store_overlap;
      d_checked <= !take;
    end
  end

  assign load_post = d_valid && (d_op.kind == KIND_LOAD) && !d_posted && d_checked && !store_overlap_q &&
                     (load_count != 3'd4);

  assign d_move = d_valid && advance && start_free &&
                  ((d_op.kind != KIND_LOAD) || d_posted) &&
                  ((d_op.kind != KIND_STORE) || (store_count != 3'd4));
  assign store_alloc = d_move && (d_op.kind == KIND_STORE);
  assign q_ready = !d_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_posted <= 1'b0;
      store_head <= 2'd0;
      store_tail <= 2'd0;
      store_count <= 3'd0;
      load_head <= 2'd0;
      load_tail <= 2'd0;
      load_count <= 3'd0;
      d_entry <= 2'd0;
      posted_requests <= '0;
    end else begin
      if (take) begin
        d_valid <= dec_vector;
        d_posted <= 1'b0;
      end else if (d_move) begin
        d_valid <= 1'b0;
      end else if (load_post) begin
        d_posted <= 1'b1;
      end
      if (store_alloc) begin
        store_tail <= store_tail + 2'd1;
      end
      if (store_done) begin
        store_head <= store_head + 2'd1;
      end
      if (store_alloc && !store_done) begin
        store_count <= store_count + 3'd1;
      end else if (store_done && !store_alloc) begin
        store_count <= store_count - 3'd1;
      end
      if (load_post) begin
        load_tail <= load_tail + 2'd1;
        d_entry <= load_tail;
      end
      if (load_post && !d_op.strided) begin
        posted_requests <= posted_requests + request_t'(post_lines_less) + 1'b1;
      end
      if (ldu_req_done) begin
        load_head <= load_head + 2'd1;
      end
      if (load_post && !ldu_req_done) begin
        load_count <= load_count + 3'd1;
      end else if (ldu_req_done && !load_post) begin
        load_count <= load_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      d_op <= dec_op;
    end
    if (store_alloc) begin
      store_low[store_tail] <= d_op.line_low;
      store_high[store_tail] <= d_op.line_high;
    end
    if (load_post) begin
      load_addr[load_tail] <= d_op.addr;
      load_high[load_tail] <= d_op.line_high;
      load_every[load_tail] <= d_op.every_line;
      load_stride[load_tail] <= d_op.stride;
      load_strided[load_tail] <= d_op.strided;
      load_sew[load_tail] <= d_op.sew;
      load_bytes[load_tail] <= d_op.bytes;
      load_first_request[load_tail] <= posted_requests;
    end
  end

  // Hand-over to the load unit
  // Posted loads go to the load unit in program order, each once it is marked ready. A
  // unit-stride load is marked from its channel slot, ten non-frozen cycles before its first
  // pop (or priming pop). Handed over at decode, its first beats would wait in the return FIFO
  // for the whole start of the operation and add about ten cycles to the chain. A strided load
  // has no row slots and is marked when it enters the start unit. Behind another load, its
  // requests follow that load's last request and are paced by LOAD_LEAD as usual.
  logic [1:0] handover_ptr;
  logic [2:0] handover_count;
  logic [3:0] handover_mark;
  logic [3:0] handover_ready;
  logic       handover;

  assign ldu_desc_valid = (handover_count != 3'd0) && handover_ready[handover_ptr];
  assign ldu_desc_addr = load_addr[handover_ptr];
  assign ldu_desc_stride = load_stride[handover_ptr];
  assign ldu_desc_strided = load_strided[handover_ptr];
  assign ldu_desc_sew = load_sew[handover_ptr];
  assign ldu_desc_bytes = load_bytes[handover_ptr];
  assign handover = ldu_desc_valid && ldu_desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_ptr <= 2'd0;
      handover_count <= 3'd0;
      handover_ready <= 4'd0;
    end else begin
      handover_ready <= handover_ready | handover_mark;
      if (load_post) begin
        handover_ready[load_tail] <= 1'b0;
      end
      if (handover) begin
        handover_ptr <= handover_ptr + 2'd1;
      end
      if (load_post && !handover) begin
        handover_count <= handover_count + 3'd1;
      end else if (handover && !load_post) begin
        handover_count <= handover_count - 3'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Scoreboard
  //
  // Each counter is the lane cycle, from now, of row 0 of the register's last pending write
  // (land) or bank read (read), less eight times the register's place in its aligned block of
  // eight. With that offset a whole group written by one operation holds one value.

  logic [31:0][COUNT_BITS-1:0] land_count;
  logic [31:0][COUNT_BITS-1:0] read_count;
  logic [31:0]      strided_busy;
  logic             strided_active;
  chan_slot_t       chan_cur [3];
  chan_slot_t       chan_pend [3];
  logic [2:0]       chan_emit;

  //--------------------------------------------------------------------------
  // Start unit: examine, plan and start one operation at a time

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_GATHER = 3'd1;
  localparam logic [2:0] STEP_NEED = 3'd2;
  localparam logic [2:0] STEP_PLAN = 3'd3;
  localparam logic [2:0] STEP_START = 3'd4;

  logic [2:0] step;
  // Parts of the descriptor are used only before the start unit
  /* verilator lint_off UNUSEDSIGNAL */
  op_t        r_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] r_load_wait;
  logic [2:0] r_time_wait;
  logic [3:0] r_time_mask;
  logic [1:0] r_entry;
  logic       r_desc_sent;
  logic       start_fire;

  logic [4:0] group_a_base;
  logic       group_a_used;
  logic [3:0] write_offset;
  logic       r_is_exe;
  logic       r_is_load;
  logic       r_is_store;
  logic       r_is_strided_load;

  assign group_a_base = r_is_store ? r_op.vd : r_op.vs2;
  assign group_a_used = r_is_store || (r_is_exe && r_op.use_vs2);
  assign write_offset = r_is_exe ? ((r_op.use_vs1 || ROW_CYCLES == 2) ? 4'd12 : 4'd10) : 4'd1;

  // Gather: group maxima in halves
  logic [2*COUNT_BITS-1:0] halves_a;
  logic [2*COUNT_BITS-1:0] halves_b;
  logic [2*COUNT_BITS-1:0] halves_land;
  logic [2*COUNT_BITS-1:0] halves_read;
  logic [31:0] r_touch_mask;
  logic [31:0] r_dest_mask;

  // Need: lane cycles that row 0 must not precede, for the next cycle
  logic signed [9:0] need_a;
  logic signed [9:0] need_b;
  logic signed [9:0] need_c;
  logic signed [9:0] need_land;
  logic signed [9:0] need_read;

  // Bypass
  producer_t  load_producer;
  producer_t  exe_producer;
  logic       bypass_possible;
  time_t      bypass_time;
  logic [1:0] bypass_src;
  logic       bypass_a;
  logic       bypass_b;
  logic       bypass_c;
  logic [COUNT_BITS-1:0] plan_limit;

  logic       match_load_a;
  logic       match_load_b;
  logic       match_load_c;
  logic       match_exe_a;
  logic       match_exe_b;
  logic       match_exe_c;
  logic signed [9:0] load_bypass_time;
  logic signed [9:0] exe_bypass_time;

  logic load_fits;
  logic exe_fits;

  // Same SEW and no more elements than the producer wrote
  assign load_fits = load_producer.valid && (load_producer.sew == r_op.sew) && (r_op.vl <= load_producer.vl);
  assign exe_fits = exe_producer.valid && (exe_producer.sew == r_op.sew) && (r_op.vl <= exe_producer.vl);
  assign match_load_a = r_is_exe && load_fits && r_op.use_vs2 && (r_op.vs2 == load_producer.base);
  assign match_load_b = r_is_exe && load_fits && r_op.use_vs1 && (r_op.vs1 == load_producer.base);
  assign match_load_c = r_is_exe && load_fits && r_op.use_vd && (r_op.vd == load_producer.base);
  assign match_exe_a = exe_fits && group_a_used && (group_a_base == exe_producer.base);
  assign match_exe_b = r_is_exe && exe_fits && r_op.use_vs1 && (r_op.vs1 == exe_producer.base);
  assign match_exe_c = r_is_exe && exe_fits && r_op.use_vd && (r_op.vd == exe_producer.base);

  // Load bypass register is offered four cycles after the consumer's lane cycle, the result
  // register five cycles after the producer's (seven for a store)
  assign load_bypass_time = lane_time(load_producer.time_left) - 10'sd4;
  assign exe_bypass_time = lane_time(exe_producer.time_left) + (r_is_store ? STORE_RESULT_LAG : 10'sd5);

  // Plan: the candidate lane cycle of row 0 for the next cycle
  time_t      plan_time;
  logic       plan_try;
  logic       plan_keep;
  logic       plan_raw_ok;
  logic       plan_write_ok;
  logic [1:0] plan_sel_a;
  logic [1:0] plan_sel_b;
  logic [1:0] plan_sel_c;

  time_t      chan_free [3];
  time_t      chan_floor;
  time_t      chan_free_next;
  time_t      earliest;
  time_t      next_bypass_time;
  logic       next_bypass;
  time_t      next_time;
  time_t      next_fresh_time;
  logic       next_retry;
  logic       next_keep;
  logic       next_try;
  logic       next_raw_ok;
  logic       next_write_ok;
  logic [4:0] next_streams;
  logic [PHASE_BITS-1:0] next_phase;
  logic [PHASE_BITS-1:0] tick;
  logic       cal_collide;
  logic       cal_insert;
  logic [PHASE_BITS-1:0] cal_insert_phase;
  logic       cal_insert_free;
  logic       start_live_ok;
  logic       start_other_ok;
  time_t      start_end;

  // Channel floor
  // The floor of each cycle is registered in the cycle before. No operation starts while
  // this one plans, so its channel's count only steps down in cycles that are not frozen.
  time_t      chan_free_own;
  time_t      chan_free_ahead;
  time_t      chan_floor_ahead;

  always_comb begin
    earliest = EARLIEST_EXE;
    chan_free_own = '0;
    if (r_is_load) begin
      earliest = EARLIEST_LOAD;
      chan_free_own = chan_free[CH_LD];
      // At 32-bit lanes the priming slot takes two cycles, so a primed load starts a cycle
      // later, which keeps its hand-over ten cycles ahead of the priming pop.
      if (r_op.prime && ROW_CYCLES == 2) begin
        earliest = EARLIEST_LOAD + 1'b1;
      end
    end else if (r_is_store) begin
      earliest = EARLIEST_STORE;
      chan_free_own = chan_free[CH_ST];
    end else if (r_is_exe) begin
      chan_free_own = chan_free[CH_EX];
    end
    chan_free_ahead = (advance && (chan_free_own != '0)) ? chan_free_own - 1'b1 : chan_free_own;
    chan_free_next = (chan_free_ahead == '0) ? '0 : chan_free_ahead - 1'b1;
    chan_floor_ahead = chan_free_next + (r_op.prime ? time_t'(ROW_CYCLES) : '0);
    if (chan_floor_ahead < earliest) begin
      chan_floor_ahead = earliest;
    end
  end

  always_ff @(posedge clk) begin
    chan_floor <= chan_floor_ahead;
  end

  // Next candidate: the exact bypass cycle while it can still be met, else the earliest cycle
  // that the channel allows. Only a calendar collision keeps the candidate, so that the retry
  // is one cycle later. Any other wait keeps the earliest cycle, to avoid a gap behind the
  // previous operation of the channel, which would shift the bank phases of the chain.
  // The calendar makes the masks of a fresh candidate from next_fresh_time, and takes those
  // of a retry from the plan it holds, so the checks of the candidate stay off the mask path.
  always_comb begin
    next_bypass_time = bypass_time - 1'b1;
    next_bypass = bypass_possible && (bypass_time != '0) && (next_bypass_time >= chan_floor);
    next_retry = (step == STEP_START) && plan_keep && start_other_ok && !next_bypass && !r_is_strided_load;
    next_keep = !next_bypass || r_is_strided_load;
    if (r_is_strided_load) begin
      next_fresh_time = EARLIEST_STRIDED;
    end else if (next_bypass) begin
      next_fresh_time = next_bypass_time;
    end else begin
      next_fresh_time = chan_floor;
    end
    next_time = next_retry ? plan_time : next_fresh_time;
    next_try = {1'b0, next_time} <= plan_limit;
    next_raw_ok = (!group_a_used || (next_bypass && bypass_a) || (lane_time(next_time) >= need_a - 10'sd1)) &&
                  (!(r_is_exe && r_op.use_vs1) || (next_bypass && bypass_b) ||
                   (lane_time(next_time) >= need_b - 10'sd1)) &&
                  (!(r_is_exe && r_op.use_vd) || (next_bypass && bypass_c) ||
                   (lane_time(next_time) >= need_c - 10'sd1));
    next_write_ok = r_is_store ||
                    ((lane_time(next_time) >= need_land - 10'sd1) && (lane_time(next_time) >= need_read - 10'sd1));
    next_streams = 5'd0;
    if (r_is_exe) begin
      next_streams[0] = r_op.use_vs2 && !(next_bypass && bypass_a);
      next_streams[1] = r_op.use_vs1 && !(next_bypass && bypass_b);
      next_streams[2] = r_op.use_vd && !(next_bypass && bypass_c);
      next_streams[3] = !r_op.use_vs1 && ROW_CYCLES == 1;
      next_streams[4] = r_op.use_vs1 || ROW_CYCLES == 2;
    end else if (r_is_load) begin
      next_streams[0] = 1'b1;
    end else if (r_is_store) begin
      next_streams[0] = !(next_bypass && bypass_a);
    end
    next_phase = tick + 1'b1 + next_fresh_time[PHASE_BITS-1:0];
  end


  // Store start behind a load that is still requesting
  // The store unit holds each beat until the load's request for the beat's line has been
  // accepted, so this check only has to keep that hold from deadlocking. A held beat lets the
  // store rows behind it take every credit and freeze the lanes, and the request goes out only
  // once the lanes have popped the line LOAD_LEAD lines below it. Line X of a load is popped at
  // t_l + R (X - l_lo), with t_l the lane cycle of its first pop (the priming pop of an unaligned
  // load), and the store starts at t_s with its first line s_lo (u is 1 when it does not start on
  // a line boundary). The request always comes first when t_s - t_l >= R (s_lo - l_lo + u - W),
  // for W up to 16 at the smallest LOAD_LEAD. ORDER_WINDOW keeps 2 lines of that margin and still
  // lets a chain's store start at its result bypass up to 16 lines above its load at 64-bit lanes,
  // also when the store does not start on a line boundary.
  // load_pop_left is t_l from now, and order_need the lowest lane cycle for the store's row 0.
  localparam logic signed [9:0] POP_FLOOR = -10'sd160;
  localparam logic signed [8:0] ORDER_WINDOW = 9'sd14;

  logic signed [9:0] load_pop_left [4];
  logic signed [9:0] order_need;
  logic signed [9:0] order_need_entry;
  logic signed [9:0] gather_need;
  logic              order_ok;

  always_comb begin
    gather_need = POP_FLOOR;
    order_need_entry = POP_FLOOR;
    for (int e = 0; e < 4; e++) begin
      logic signed [8:0] lines_ahead;
      lines_ahead = $signed(9'(r_op.line_low - load_addr[e][31:5])) + ((r_op.addr[4:0] != 5'd0) ? 9'sd1 : 9'sd0) -
                    ORDER_WINDOW;
      order_need_entry = load_pop_left[e] + 10'(ROW_CYCLES) * 10'(lines_ahead);
      if (r_time_mask[e] && (order_need_entry > gather_need)) begin
        gather_need = order_need_entry;
      end
    end
  end

  assign order_ok = (r_time_wait == 3'd0) || (lane_time(plan_time) >= order_need);

  always_comb begin
    start_live_ok = !(|(strided_busy & r_touch_mask));
    if (r_is_load) begin
      start_live_ok = start_live_ok && !chan_pend[CH_LD].valid;
    end else if (r_is_exe) begin
      start_live_ok = start_live_ok && !chan_pend[CH_EX].valid;
    end else if (r_is_store) begin
      start_live_ok = start_live_ok && !chan_pend[CH_ST].valid && r_desc_sent && (r_load_wait == 3'd0) && order_ok;
    end
    if (r_is_load || r_is_strided_load) begin
      start_live_ok = start_live_ok && !strided_active;
    end
  end

  // Start
  // A plan that passes its check is started in the next cycle, from copies of its lane cycle
  // and sources taken one cycle on. The next plan, made in the cycle of the check, is then
  // dropped.
  logic       fire_pending;
  time_t      fire_time;
  logic [1:0] fire_sel_a;
  logic [1:0] fire_sel_b;
  logic [1:0] fire_sel_c;

  assign start_other_ok = plan_try && plan_raw_ok && plan_write_ok && start_live_ok;
  assign start_fire = fire_pending && advance;
  assign start_free = (step == STEP_IDLE) || start_fire;
  assign start_end = fire_time + time_t'(ROW_CYCLES * r_op.rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_pending <= 1'b0;
    end else if (advance) begin
      fire_pending <= (step == STEP_START) && !fire_pending && start_other_ok && !cal_collide;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fire_time <= plan_time - 1'b1;
      fire_sel_a <= plan_sel_a;
      fire_sel_b <= plan_sel_b;
      fire_sel_c <= plan_sel_c;
    end
  end

  // Store descriptor
  // The descriptor crosses the lane column to the store unit in three beats of 27 bits on
  // consecutive cycles, highest bits first, so that the crossing takes 28 wires where it took 80,
  // and any one channel can carry it. The beats leave from registers as soon as the store is in
  // the start unit, also while it waits for earlier loads, because the store unit writes nothing
  // before the store's rows arrive, and they follow the start. The store may start once its last
  // beat is out and the memory-order wait has cleared. The store unit has room for every store
  // counted in store_count, so it needs no ready.
  logic        st_desc_send;
  logic [78:0] desc_bits;
  logic [53:0] desc_rest;
  logic [1:0]  desc_beats_left;

  assign st_desc_send = (step != STEP_IDLE) && r_is_store && !r_desc_sent && (desc_beats_left == 2'd0);
  assign desc_bits = {r_op.addr, r_op.stride, r_op.strided, r_op.sew, r_op.bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_desc_valid <= 1'b0;
      desc_beats_left <= 2'd0;
    end else begin
      st_desc_valid <= st_desc_send || (desc_beats_left != 2'd0);
      if (st_desc_send) begin
        desc_beats_left <= 2'd2;
      end else if (desc_beats_left != 2'd0) begin
        desc_beats_left <= desc_beats_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_desc_send) begin
      st_desc_beat <= {2'd0, desc_bits[78:54]};
      desc_rest <= desc_bits[53:0];
    end else if (desc_beats_left != 2'd0) begin
      st_desc_beat <= desc_rest[53:27];
      desc_rest <= {desc_rest[26:0], 27'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      r_desc_sent <= 1'b0;
      r_load_wait <= 3'd0;
      r_time_wait <= 3'd0;
      r_time_mask <= 4'd0;
      tick <= '0;
    end else begin
      if (desc_beats_left == 2'd1) begin
        r_desc_sent <= 1'b1;
      end
      if (ldu_req_done && (r_load_wait != 3'd0)) begin
        r_load_wait <= r_load_wait - 3'd1;
      end
      if (ldu_req_done && (r_time_wait != 3'd0)) begin
        r_time_wait <= r_time_wait - 3'd1;
      end
      if (ldu_req_done) begin
        r_time_mask[load_head] <= 1'b0;
      end
      if (advance) begin
        tick <= tick + 1'b1;
        case (step)
          STEP_GATHER: step <= STEP_NEED;
          STEP_NEED: step <= STEP_PLAN;
          STEP_PLAN: step <= STEP_START;
          default: begin
            if (start_fire) begin
              step <= STEP_IDLE;
            end
          end
        endcase
        if (d_move) begin
          step <= STEP_GATHER;
          r_desc_sent <= 1'b0;
          r_load_wait <= (d_op.kind == KIND_STORE) ? load_wait : 3'd0;
          r_time_wait <= (d_op.kind == KIND_STORE) ? time_wait : 3'd0;
          r_time_mask <= (d_op.kind == KIND_STORE) ? time_mask : 4'd0;
        end
      end
    end
  end

  // The kind is decoded on entry, because it selects most of the plan logic
  always_ff @(posedge clk) begin
    if (d_move) begin
      r_op <= d_op;
      // A unit-stride store has no use for its stride, so the field carries the gate
      if ((d_op.kind == KIND_STORE) && !d_op.strided) begin
        r_op.stride <= {11'd0, gate_on, gate_first, gate_last};
      end
      r_is_exe <= d_op.kind == KIND_EXE;
      r_is_load <= (d_op.kind == KIND_LOAD) && !d_op.strided;
      r_is_strided_load <= (d_op.kind == KIND_LOAD) && d_op.strided;
      r_is_store <= d_op.kind == KIND_STORE;
      r_entry <= d_entry;
    end
    if (advance) begin
      if (step == STEP_GATHER) begin
        halves_a <= group_halves(land_count, group_a_base, r_op.lmul);
        halves_b <= group_halves(land_count, r_op.vs1, r_op.lmul);
        halves_land <= group_halves(land_count, r_op.vd, r_op.lmul);
        halves_read <= group_halves(read_count, r_op.vd, r_op.lmul);
        r_dest_mask <= group_mask(r_op.vd, r_op.lmul);
        r_touch_mask <= group_mask(r_op.vd, r_op.lmul) |
                        (group_a_used ? group_mask(group_a_base, r_op.lmul) : 32'd0) |
                        ((r_is_exe && r_op.use_vs1) ? group_mask(r_op.vs1, r_op.lmul) : 32'd0);
      end
      if (step == STEP_NEED) begin
        need_a <= group_need(halves_a, group_a_base[2:0], 4'd1) - 10'sd1;
        need_b <= group_need(halves_b, r_op.vs1[2:0], 4'd2) - 10'sd1;
        need_c <= group_need(halves_land, r_op.vd[2:0], 4'd3) - 10'sd1;
        need_land <= group_need(halves_land, r_op.vd[2:0], write_offset) - 10'sd1;
        need_read <= group_need(halves_read, r_op.vd[2:0], write_offset) - 10'sd1;
        plan_limit <= HORIZON_END - COUNT_BITS'(write_offset) - COUNT_BITS'(ROW_CYCLES * r_op.rows - ROW_CYCLES + 1);
        bypass_possible <= 1'b0;
        bypass_time <= '0;
        bypass_src <= SRC_NONE;
        bypass_a <= 1'b0;
        bypass_b <= 1'b0;
        bypass_c <= 1'b0;
        if ((match_load_a || match_load_b || match_load_c) && (load_bypass_time > 10'sd1)) begin
          bypass_possible <= 1'b1;
          bypass_time <= time_t'(load_bypass_time - 10'sd1);
          bypass_src <= SRC_LOAD_BYPASS;
          bypass_a <= match_load_a;
          bypass_b <= match_load_b;
          bypass_c <= match_load_c;
        end else if ((match_exe_a || match_exe_b || match_exe_c) && (exe_bypass_time > 10'sd1)) begin
          bypass_possible <= 1'b1;
          bypass_time <= time_t'(exe_bypass_time - 10'sd1);
          bypass_src <= SRC_RESULT_BYPASS;
          bypass_a <= match_exe_a;
          bypass_b <= match_exe_b;
          bypass_c <= match_exe_c;
        end
      end
      if ((step == STEP_PLAN) || (step == STEP_START)) begin
        need_a <= need_a - 10'sd1;
        need_b <= need_b - 10'sd1;
        need_c <= need_c - 10'sd1;
        need_land <= need_land - 10'sd1;
        need_read <= need_read - 10'sd1;
        bypass_time <= next_bypass_time;
        bypass_possible <= next_bypass;
        plan_time <= next_time;
        plan_keep <= next_keep;
        plan_try <= next_try;
        plan_raw_ok <= next_raw_ok;
        plan_write_ok <= next_write_ok;
        plan_sel_a <= (next_bypass && bypass_a) ? bypass_src : SRC_BANK;
        plan_sel_b <= (next_bypass && bypass_b) ? bypass_src : SRC_BANK;
        plan_sel_c <= (next_bypass && bypass_c) ? bypass_src : SRC_BANK;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Calendar

  logic strided_insert;

  vpu_bank_calendar #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_calendar (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .cycle_odd    (tick[0]),
    .plan_load    ((step == STEP_PLAN) || (step == STEP_START)),
    .plan_retry   (next_retry),
    .plan_first   (next_fresh_time),
    .plan_rows    (r_op.rows),
    .plan_streams (next_streams),
    .plan_phase   (next_phase),
    .collide      (cal_collide),
    .reserve      (start_fire),
    .insert       (cal_insert),
    .insert_phase (cal_insert_phase),
    .insert_free  (cal_insert_free)
  );

  //--------------------------------------------------------------------------
  // Scoreboard and producer updates

  count_t      start_land_value;
  count_t      start_read_a;
  count_t      start_read_b;
  count_t      start_read_c;
  logic [31:0] read_mask_a;
  logic [31:0] read_mask_b;
  logic [31:0] read_mask_c;
  logic [31:0] strided_done_mask;
  logic        strided_done;
  logic        strided_finish;
  logic [4:0]  strided_base;
  logic [1:0]  strided_lmul;
  logic [5:0]  strided_last_bytes;

  function automatic count_t start_count(input time_t first, input logic [3:0] offset, input logic [2:0] place);
    return count_t'(COUNT_BITS'(first) + COUNT_BITS'(offset) - COUNT_BITS'(REGISTER_CYCLES * place) - 1'b1);
  endfunction

  assign start_land_value = start_count(fire_time, write_offset, r_op.vd[2:0]);
  assign start_read_a = start_count(fire_time, 4'd1, group_a_base[2:0]);
  assign start_read_b = start_count(fire_time, 4'd2, r_op.vs1[2:0]);
  assign start_read_c = start_count(fire_time, 4'd3, r_op.vd[2:0]);
  assign read_mask_a = (group_a_used && (fire_sel_a == SRC_BANK)) ? group_mask(group_a_base, r_op.lmul) : 32'd0;
  assign read_mask_b = (r_is_exe && r_op.use_vs1 && (fire_sel_b == SRC_BANK)) ?
                       group_mask(r_op.vs1, r_op.lmul) : 32'd0;
  assign read_mask_c = (r_is_exe && r_op.use_vd && (fire_sel_c == SRC_BANK)) ?
                       group_mask(r_op.vd, r_op.lmul) : 32'd0;
  // The last strided row is retired from the scoreboard one cycle after its booking, which
  // keeps the scoreboard off the path of the booking. The landing cycle is counted one lower
  // for that cycle.
  assign strided_done_mask = strided_finish ? group_mask(strided_base, strided_lmul) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 32; r++) begin
        land_count[r] <= COUNT_FLOOR;
        read_count[r] <= COUNT_FLOOR;
      end
      strided_busy <= 32'd0;
    end else if (advance) begin
      for (int r = 0; r < 32; r++) begin
        count_t land_less;
        count_t read_less;
        count_t read_new;
        land_less = ($signed(land_count[r]) > COUNT_FLOOR) ? $signed(land_count[r]) - count_t'(1) : COUNT_FLOOR;
        read_less = ($signed(read_count[r]) > COUNT_FLOOR) ? $signed(read_count[r]) - count_t'(1) : COUNT_FLOOR;
        land_count[r] <= land_less;
        read_count[r] <= read_less;
        if (start_fire && (r_is_exe || r_is_load) && r_dest_mask[r]) begin
          land_count[r] <= start_land_value;
        end
        if (strided_done_mask[r]) begin
          land_count[r] <= COUNT_BITS'(COUNT_BITS'(STRIDED_WRITE) - COUNT_BITS'(REGISTER_CYCLES * (r % 8)) - 2'd2);
        end
        read_new = COUNT_FLOOR;
        if (start_fire && read_mask_a[r]) begin
          read_new = $signed(start_read_a);
        end
        if (start_fire && read_mask_b[r]) begin
          read_new = $signed(start_read_b);
        end
        if (start_fire && read_mask_c[r]) begin
          read_new = $signed(start_read_c);
        end
        if (read_new > read_less) begin
          read_count[r] <= read_new;
        end
      end
      strided_busy <= (strided_busy & ~strided_done_mask) | ((start_fire && r_is_strided_load) ? r_dest_mask : 32'd0);
    end
  end

  // Producers that a later operation can bypass from
  function automatic producer_t producer_step(input producer_t producer);
    producer_t stepped;
    stepped = producer;
    if (producer.time_left == '0) begin
      stepped.valid = 1'b0;
    end else begin
      stepped.time_left = producer.time_left - 1'b1;
    end
    return stepped;
  endfunction

  logic writes_over_load;
  logic writes_over_exe;

  assign writes_over_load = start_fire && !r_is_store && (|(r_dest_mask & load_producer.regs));
  assign writes_over_exe = start_fire && !r_is_store && (|(r_dest_mask & exe_producer.regs));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_producer <= '0;
      exe_producer <= '0;
    end else if (advance) begin
      load_producer <= producer_step(load_producer);
      exe_producer <= producer_step(exe_producer);
      if (writes_over_load) begin
        load_producer.valid <= 1'b0;
      end
      if (writes_over_exe) begin
        exe_producer.valid <= 1'b0;
      end
      if (start_fire && r_is_load) begin
        load_producer.valid <= 1'b1;
        load_producer.base <= r_op.vd;
        load_producer.sew <= r_op.sew;
        load_producer.vl <= r_op.vl;
        load_producer.regs <= r_dest_mask;
        load_producer.time_left <= fire_time - 1'b1;
      end
      if (start_fire && r_is_exe) begin
        exe_producer.valid <= 1'b1;
        exe_producer.base <= r_op.vd;
        exe_producer.sew <= r_op.sew;
        exe_producer.vl <= r_op.vl;
        exe_producer.regs <= r_dest_mask;
        exe_producer.time_left <= fire_time - 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Channel slots: the operation running on each channel and the one started behind it

  chan_slot_t start_slot;
  logic [2:0] chan_start;
  logic [2:0] chan_last;
  logic [6:0] chan_row [3];
  logic [2:0] chan_prime_slot;

  always_comb begin
    start_slot = '0;
    start_slot.valid = 1'b1;
    start_slot.delay = fire_time - time_t'(5) - (r_op.prime ? time_t'(ROW_CYCLES) : '0);
    start_slot.op.op = r_op.op;
    start_slot.op.sew = r_op.sew;
    start_slot.op.vd = r_op.vd;
    start_slot.op.vs2 = r_op.vs2;
    start_slot.op.vs1 = r_op.vs1;
    start_slot.op.vs2_sel = r_op.use_vs2 ? fire_sel_a : SRC_NONE;
    start_slot.op.vs1_sel = r_op.use_vs1 ? {1'b0, fire_sel_b} : (r_op.use_scalar ? SRC_SCALAR : 3'd0);
    start_slot.op.vd_sel = r_op.use_vd ? fire_sel_c : SRC_NONE;
    start_slot.op.wr_late = r_op.use_vs1;
    start_slot.op.scalar = r_op.scalar;
    start_slot.op.rows = r_op.rows;
    start_slot.op.last_bytes = r_op.last_bytes;
    start_slot.op.prime = r_op.prime;
    start_slot.op.last_pop = r_op.last_pop;
    start_slot.op.offset = r_op.addr[4:0];
    start_slot.op.st_sel = fire_sel_a == SRC_RESULT_BYPASS;
    start_slot.op.entry = r_entry;
  end

  // First pops of started loads, and the store's need counted down with them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        load_pop_left[e] <= POP_FLOOR;
      end
      order_need <= POP_FLOOR;
    end else if (advance) begin
      for (int e = 0; e < 4; e++) begin
        if (load_pop_left[e] > POP_FLOOR) begin
          load_pop_left[e] <= load_pop_left[e] - 10'sd1;
        end
      end
      // Counted as plan_time is: a store's row 0 leaves its slot plan_time - 4 cycles after its
      // check, and the load's first pop leaves when this count reads 4
      if (start_fire && r_is_load) begin
        load_pop_left[r_entry] <= $signed(10'(start_slot.delay)) + 10'sd4;
      end
      if (step == STEP_GATHER) begin
        order_need <= gather_need - 10'sd1;
      end else if (order_need > POP_FLOOR) begin
        order_need <= order_need - 10'sd1;
      end
    end
  end

  assign chan_start[CH_LD] = start_fire && r_is_load;
  assign chan_start[CH_EX] = start_fire && r_is_exe;
  assign chan_start[CH_ST] = start_fire && r_is_store;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      chan_emit[ch] = chan_cur[ch].valid && (chan_cur[ch].delay == '0);
      chan_prime_slot[ch] = chan_cur[ch].op.prime && (chan_cur[ch].slot == 7'd0);
      chan_row[ch] = chan_cur[ch].slot - {6'd0, chan_cur[ch].op.prime};
      chan_last[ch] = chan_emit[ch] && !chan_prime_slot[ch] && (chan_row[ch] == chan_cur[ch].op.rows - 7'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < 3; ch++) begin
        chan_cur[ch] <= '0;
        chan_pend[ch] <= '0;
        chan_free[ch] <= '0;
      end
    end else if (advance) begin
      for (int ch = 0; ch < 3; ch++) begin
        chan_slot_t cur_next;
        chan_slot_t pend_next;
        cur_next = chan_cur[ch];
        pend_next = chan_pend[ch];
        if (chan_cur[ch].valid && (chan_cur[ch].delay != '0)) begin
          cur_next.delay = chan_cur[ch].delay - 1'b1;
        end
        if (chan_pend[ch].valid && (chan_pend[ch].delay != '0)) begin
          pend_next.delay = chan_pend[ch].delay - 1'b1;
        end
        // At 32-bit lanes the slot waits one cycle after each row
        if (chan_emit[ch]) begin
          cur_next.slot = chan_cur[ch].slot + 7'd1;
          cur_next.delay = time_t'(ROW_CYCLES - 1);
        end
        if (chan_last[ch] || !chan_cur[ch].valid) begin
          cur_next = pend_next;
          pend_next.valid = 1'b0;
        end
        if (chan_start[ch]) begin
          if (cur_next.valid) begin
            pend_next = start_slot;
          end else begin
            cur_next = start_slot;
          end
        end
        chan_cur[ch] <= cur_next;
        chan_pend[ch] <= pend_next;
        if (chan_start[ch]) begin
          chan_free[ch] <= start_end - 1'b1;
        end else if (chan_free[ch] != '0) begin
          chan_free[ch] <= chan_free[ch] - 1'b1;
        end
      end
    end
  end

  // Hand-over marks
  // A slot marks its load in the advancing cycle that leaves it eight cycles from its first
  // row. A load that starts nine cycles or less from its first row is marked at the start.
  always_comb begin
    handover_mark = 4'd0;
    if (start_fire && r_is_load && (start_slot.delay < HANDOVER_DELAY)) begin
      handover_mark[r_entry] = 1'b1;
    end
    if (advance && chan_cur[CH_LD].valid && (chan_cur[CH_LD].delay == HANDOVER_DELAY)) begin
      handover_mark[chan_cur[CH_LD].op.entry] = 1'b1;
    end
    if (advance && chan_pend[CH_LD].valid && (chan_pend[CH_LD].delay == HANDOVER_DELAY)) begin
      handover_mark[chan_pend[CH_LD].op.entry] = 1'b1;
    end
    if (d_move && (d_op.kind == KIND_LOAD) && d_op.strided) begin
      handover_mark[d_entry] = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Strided load rows

  logic       srow_inflight;
  logic       srow_ready;

  assign srow_ready = strided_active && ldu_srow_valid && !srow_inflight && !chan_emit[CH_LD];
  assign cal_insert_phase = tick + STRIDED_WRITE[PHASE_BITS-1:0] - PHASE_BITS'(ROW_CYCLES * ldu_srow_index[1:0]);
  assign strided_insert = advance && srow_ready && cal_insert_free;
  assign cal_insert = strided_insert;
  assign strided_done = strided_insert && ldu_srow_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strided_finish <= 1'b0;
    end else if (advance) begin
      strided_finish <= strided_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strided_active <= 1'b0;
      srow_inflight <= 1'b0;
      strided_base <= 5'd0;
      strided_lmul <= 2'd0;
      strided_last_bytes <= 6'd0;
    end else begin
      if (ldu_srow_take) begin
        srow_inflight <= 1'b0;
      end
      if (strided_insert) begin
        srow_inflight <= 1'b1;
      end
      if (start_fire && r_is_strided_load) begin
        strided_active <= 1'b1;
        strided_base <= r_op.vd;
        strided_lmul <= r_op.lmul;
        strided_last_bytes <= r_op.last_bytes;
      end else if (strided_done) begin
        strided_active <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Row formatting, sequencer output register and issue register

  ex_uop_t ex_gen;
  ld_uop_t ld_gen;
  st_uop_t st_gen;
  ex_uop_t ex_ahead;
  ld_uop_t ld_ahead;
  st_uop_t st_ahead;
  ex_uop_t ex_out;
  ld_uop_t ld_out;
  st_uop_t st_out;
  ex_uop_t ex_issue;
  ld_issue_t ld_issue;
  st_uop_t st_issue;

  always_comb begin
    ex_gen = '0;
    ex_gen.valid = chan_emit[CH_EX];
    ex_gen.op = chan_cur[CH_EX].op.op;
    ex_gen.sew = chan_cur[CH_EX].op.sew;
    ex_gen.bank = chan_row[CH_EX][1:0];
    ex_gen.vs2_word = row_word(chan_cur[CH_EX].op.vs2, chan_row[CH_EX][5:2]);
    ex_gen.vs1_word = row_word(chan_cur[CH_EX].op.vs1, chan_row[CH_EX][5:2]);
    ex_gen.vd_word = row_word(chan_cur[CH_EX].op.vd, chan_row[CH_EX][5:2]);
    ex_gen.vs2_sel = chan_cur[CH_EX].op.vs2_sel;
    ex_gen.vs1_sel = chan_cur[CH_EX].op.vs1_sel;
    ex_gen.vd_sel = chan_cur[CH_EX].op.vd_sel;
    ex_gen.scalar = chan_cur[CH_EX].op.scalar;
    ex_gen.row_bytes = chan_last[CH_EX] ? chan_cur[CH_EX].op.last_bytes : 6'd32;
    ex_gen.wr_late = chan_cur[CH_EX].op.wr_late;
  end

  always_comb begin
    ld_gen = '0;
    if (chan_emit[CH_LD]) begin
      ld_gen.valid = !chan_prime_slot[CH_LD];
      ld_gen.pop = chan_prime_slot[CH_LD] || !chan_last[CH_LD] || chan_cur[CH_LD].op.last_pop;
      ld_gen.bank = chan_row[CH_LD][1:0];
      ld_gen.word = row_word(chan_cur[CH_LD].op.vd, chan_row[CH_LD][5:2]);
      ld_gen.row_bytes = chan_last[CH_LD] ? chan_cur[CH_LD].op.last_bytes : 6'd32;
      ld_gen.offset = chan_cur[CH_LD].op.offset;
    end else if (strided_insert) begin
      ld_gen.valid = 1'b1;
      ld_gen.strided = 1'b1;
      ld_gen.bank = ldu_srow_index[1:0];
      ld_gen.word = row_word(strided_base, ldu_srow_index[5:2]);
      ld_gen.row_bytes = ldu_srow_last ? strided_last_bytes : 6'd32;
    end
  end

  always_comb begin
    st_gen = '0;
    st_gen.valid = chan_emit[CH_ST];
    st_gen.bank = chan_row[CH_ST][1:0];
    st_gen.word = row_word(chan_cur[CH_ST].op.vd, chan_row[CH_ST][5:2]);
    st_gen.sel = chan_cur[CH_ST].op.st_sel;
    st_gen.row_bytes = chan_last[CH_ST] ? chan_cur[CH_ST].op.last_bytes : 6'd32;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_ahead <= '0;
      ld_ahead <= '0;
      st_ahead <= '0;
      ex_out <= '0;
      ld_out <= '0;
      st_out <= '0;
      ex_issue <= '0;
      ld_issue <= '0;
      st_issue <= '0;
    end else if (advance) begin
      ex_ahead <= ex_gen;
      ld_ahead <= ld_gen;
      st_ahead <= st_gen;
      ex_out <= ex_ahead;
      ld_out <= ld_ahead;
      st_out <= st_ahead;
      ex_issue <= ex_out;
      ld_issue.valid <= ld_out.valid;
      ld_issue.bank <= ld_out.bank;
      ld_issue.word <= ld_out.word;
      ld_issue.row_bytes <= ld_out.row_bytes;
      st_issue <= st_out;
    end
  end

  assign iss_ex_valid = ex_issue.valid;
  assign iss_ex_op = ex_issue.op;
  assign iss_ex_sew = ex_issue.sew;
  assign iss_ex_bank = ex_issue.bank;
  assign iss_ex_vs2_word = ex_issue.vs2_word;
  assign iss_ex_vs1_word = ex_issue.vs1_word;
  assign iss_ex_vd_word = ex_issue.vd_word;
  assign iss_ex_vs2_sel = ex_issue.vs2_sel;
  assign iss_ex_vs1_sel = ex_issue.vs1_sel;
  assign iss_ex_vd_sel = ex_issue.vd_sel;
  assign iss_ex_scalar = ex_issue.scalar;
  assign iss_ex_row_bytes = ex_issue.row_bytes;
  assign iss_ex_wr_late = ex_issue.wr_late;
  assign iss_ld_valid = ld_issue.valid;
  assign iss_ld_bank = ld_issue.bank;
  assign iss_ld_word = ld_issue.word;
  assign iss_ld_row_bytes = ld_issue.row_bytes;
  assign iss_st_valid = st_issue.valid;
  assign iss_st_bank = st_issue.bank;
  assign iss_st_word = st_issue.word;
  assign iss_st_sel = st_issue.sel;
  assign iss_st_row_bytes = st_issue.row_bytes;

  // Aligner controls, for the row in the sequencer output register
  // They are registered from the row that the output register will hold and from the freeze
  // that will stand in that cycle, so that the load unit gets them straight from flops.
  logic next_pop;
  logic next_valid;
  logic next_strided;

  assign next_pop = advance ? ld_ahead.pop : ld_out.pop;
  assign next_valid = advance ? ld_ahead.valid : ld_out.valid;
  assign next_strided = advance ? ld_ahead.strided : ld_out.strided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldu_pop <= 1'b0;
      ldu_row_load <= 1'b0;
      ldu_srow_take <= 1'b0;
    end else begin
      ldu_pop <= !freeze_stage1 && next_pop;
      ldu_row_load <= !freeze_stage1 && next_valid && !next_strided;
      ldu_srow_take <= !freeze_stage1 && next_valid && next_strided;
    end
  end

  assign ldu_offset = ld_out.offset;

  //--------------------------------------------------------------------------
  // Freeze prediction
  //
  // The row in the output register two cycles from now is the one now in the output
  // register, in the register ahead of it, or the one the channel slot emits this cycle,
  // depending on how many of this cycle and the next are frozen. It needs every beat popped
  // before it, and its own, to be in the FIFO already or arriving now. Store rows need a
  // free credit in the same way.

  logic [1:0] cycles_moving;
  logic       ahead_pop;
  logic       ahead_store;
  logic [1:0] pops_needed;
  logic [1:0] stores_needed;
  logic       target_pop;
  logic       target_store;
  logic [4:0] beats_there;
  logic [4:0] credits_there;
  logic [3:0] credits;
  logic       credit_take;

  assign cycles_moving = {1'b0, !freeze_stage2} + {1'b0, !freeze_stage1};
  assign ahead_pop = chan_emit[CH_LD] && ld_gen.pop;
  assign ahead_store = chan_emit[CH_ST];

  always_comb begin
    case (cycles_moving)
      2'd0: begin
        target_pop = ld_out.pop;
        target_store = st_out.valid;
        pops_needed = {1'b0, ld_out.pop};
        stores_needed = {1'b0, st_out.valid};
      end
      2'd1: begin
        target_pop = ld_ahead.pop;
        target_store = st_ahead.valid;
        pops_needed = {1'b0, ld_out.pop} + {1'b0, ld_ahead.pop};
        stores_needed = {1'b0, st_out.valid} + {1'b0, st_ahead.valid};
      end
      default: begin
        target_pop = ahead_pop;
        target_store = ahead_store;
        pops_needed = {1'b0, ld_out.pop} + {1'b0, ld_ahead.pop} + {1'b0, ahead_pop};
        stores_needed = {1'b0, st_out.valid} + {1'b0, st_ahead.valid} + {1'b0, ahead_store};
      end
    endcase
    beats_there = {1'b0, ldu_fifo_count} + {4'd0, ldu_beat_arrive};
    credits_there = {1'b0, credits} + {4'd0, credit_arrive};
    freeze_next = (target_pop && (beats_there < {3'd0, pops_needed})) ||
                  (target_store && (credits_there < {3'd0, stores_needed}));
  end

  assign credit_take = advance && st_out.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= STORE_CREDITS;
    end else if (credit_take && !credit_arrive) begin
      credits <= credits - 4'd1;
    end else if (credit_arrive && !credit_take) begin
      credits <= credits + 4'd1;
    end
  end

  //--------------------------------------------------------------------------
  // Busy

  logic [4:0] drain;
  logic       issuing;
  logic       chan_busy;

  assign issuing = iss_ex_valid || iss_ld_valid || iss_st_valid;
  assign chan_busy = chan_cur[CH_LD].valid || chan_cur[CH_EX].valid || chan_cur[CH_ST].valid ||
                     ex_ahead.valid || ld_ahead.valid || ld_ahead.pop || st_ahead.valid ||
                     ex_out.valid || ld_out.valid || ld_out.pop || st_out.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (issuing) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  assign busy = q_valid || d_valid || (step != STEP_IDLE) || chan_busy || issuing || (drain != 5'd0) ||
                (store_count != 3'd0) || (load_count != 3'd0) || strided_active ||
                (credits != STORE_CREDITS);

  //--------------------------------------------------------------------------
  // Checks

  // A channel slot never reaches its first row while the operation ahead of it still runs
  for (genvar ch = 0; ch < 3; ch++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     chan_cur[ch].valid && chan_pend[ch].valid |-> chan_pend[ch].delay != '0)
      else $error("sequencer: channel %0d has two operations on one row slot", ch);
  end

  assert property (@(posedge clk) disable iff (!rst_n) start_fire |-> fire_time >= time_t'(4))
    else $error("scheduler: start earlier than the pipeline allows");
  assert property (@(posedge clk) disable iff (!rst_n)
                   start_fire && r_is_load |-> start_slot.delay >= HANDOVER_DELAY - 1'b1)
    else $error("scheduler: load started too close to its first pop for its hand-over");
  assert property (@(posedge clk) disable iff (!rst_n) (handover_mark & handover_ready) == 4'd0)
    else $error("scheduler: load marked twice for its hand-over");
  assert property (@(posedge clk) disable iff (!rst_n) credits <= STORE_CREDITS)
    else $error("scheduler: more store credits than queue entries");
  assert property (@(posedge clk) disable iff (!rst_n)
                   advance && chan_emit[CH_LD] && (chan_cur[CH_LD].slot == 7'd0) &&
                   ({1'b0, 2'(chan_cur[CH_LD].op.entry - load_head)} < load_count)
                   |-> load_pop_left[chan_cur[CH_LD].op.entry] == 10'sd4)
    else $error("scheduler: first pop of a load away from the lane cycle that the store order uses");
  assert property (@(posedge clk) disable iff (!rst_n) ldu_pop |-> (ldu_fifo_count != 4'd0))
    else $error("scheduler: load row popped an empty return FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) credit_take |-> (credits != 4'd0) || credit_arrive)
    else $error("scheduler: store row issued without a credit");

endmodule
