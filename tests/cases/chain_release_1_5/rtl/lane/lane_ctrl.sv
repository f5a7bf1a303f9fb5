// Lane control: pin registers, micro-op pipelines and bank requests.
// Every west-edge input is registered here, and the three micro-op channels
// are carried down a shift register per channel that stops while the
// registered freeze is high. Each cycle the stages that access a bank raise
// their request, and one request per bank is driven to the SRAMs. At 32-bit
// lanes an execute micro-op passes the execute stages twice, low half first.
module lane_ctrl #(
  parameter int LANE_WIDTH = 64
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      lane_id,
  input  logic            freeze,

  input  logic            iss_ex_valid,
  input  logic [4:0]      iss_ex_op,
  input  logic [1:0]      iss_ex_sew,
  input  logic [1:0]      iss_ex_bank,
  input  logic [5:0]      iss_ex_vs2_word,
  input  logic [5:0]      iss_ex_vs1_word,
  input  logic [5:0]      iss_ex_vd_word,
  input  logic [1:0]      iss_ex_vs2_sel,
  input  logic [2:0]      iss_ex_vs1_sel,
  input  logic [1:0]      iss_ex_vd_sel,
  input  logic [31:0]     iss_ex_scalar,
  input  logic [5:0]      iss_ex_row_bytes,
  input  logic            iss_ex_wr_late,

  input  logic            iss_ld_valid,
  input  logic [1:0]      iss_ld_bank,
  input  logic [5:0]      iss_ld_word,
  input  logic [5:0]      iss_ld_row_bytes,
  input  logic [63:0]     ld_data,

  input  logic            iss_st_valid,
  input  logic [1:0]      iss_st_bank,
  input  logic [5:0]      iss_st_word,
  input  logic            iss_st_sel,
  input  logic [5:0]      iss_st_row_bytes,

  input  logic            cfg_table_we,
  input  logic [3:0]      cfg_table_addr,
  input  logic [15:0]     cfg_table_data,
  input  logic            cfg_bist_start,
  input  logic [6:0]      cfg_bist_backgrounds,

  input  logic            bist_hold,

  output logic            freeze_q,

  output logic            table_we,
  output logic [3:0]      table_addr,
  output logic [15:0]     table_data,
  output logic            bist_start,
  output logic [6:0]      bist_backgrounds,

  output logic [63:0]     load_data,
  output logic            load_take,

  output logic [3:0]      bank_men,
  output logic [3:0]      bank_wen,
  output logic [3:0]      bank_ren,
  output logic [3:0][5:0] bank_addr,
  output logic [3:0]      bank_take_load,
  output logic [3:0]      bank_take_late,
  output logic [3:0][7:0] bank_byte_en,

  output logic [1:0]      vs2_hold_bank,
  output logic [1:0]      vs1_hold_bank,
  output logic            vs1_hold_scalar,
  output logic [31:0]     hold_scalar,
  output logic [1:0]      hold_sew,
  output logic            first_load,
  output logic            hold_load,
  output logic [1:0]      vd_bank,
  output logic [1:0]      vs2_sel,
  output logic [2:0]      vs1_sel,
  output logic [1:0]      vd_sel,
  output logic            operand_swap,
  output logic            select_high,

  output logic [4:0]      op_u5,
  output logic [4:0]      op_u6,
  output logic [1:0]      sew_u6,
  output logic [1:0]      sew_u7,
  output logic [1:0]      sew_u8,
  output logic [4:0]      op_u9,

  output logic            store_push,
  output logic [1:0]      store_bank,
  output logic            store_from_result,
  output logic [7:0]      store_strobe
);

  localparam int ROW_CYCLES = 64 / LANE_WIDTH;

  localparam logic [4:0] OP_MADD = 5'd20;
  localparam logic [4:0] OP_NMSUB = 5'd21;

  localparam logic [1:0] SEL_BANK = 2'd1;

  typedef struct packed {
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
    logic [7:0]  byte_en;
    logic        wr_late;
  } ex_uop_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [5:0] word;
    logic       from_result;
    logic [7:0] byte_en;
  } st_uop_t;

  logic advance;

  assign advance = ~freeze_q;

  // Static and configuration pins
  logic [1:0] lane_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_q <= 1'b0;
      lane_id_q <= 2'd0;
      table_we <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      freeze_q <= freeze;
      lane_id_q <= lane_id;
      table_we <= cfg_table_we;
      bist_start <= cfg_bist_start;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= cfg_table_addr;
    table_data <= cfg_table_data;
    bist_backgrounds <= cfg_bist_backgrounds;
  end

  // Micro-op pin registers (U, V and W)
  logic        ex0_valid;
  logic [4:0]  ex0_op;
  logic [1:0]  ex0_sew;
  logic [1:0]  ex0_bank;
  logic [5:0]  ex0_vs2_word;
  logic [5:0]  ex0_vs1_word;
  logic [5:0]  ex0_vd_word;
  logic [1:0]  ex0_vs2_sel;
  logic [2:0]  ex0_vs1_sel;
  logic [1:0]  ex0_vd_sel;
  logic [31:0] ex0_scalar;
  logic [5:0]  ex0_row_bytes;
  logic        ex0_wr_late;

  logic        ld0_valid;
  logic [1:0]  ld0_bank;
  logic [5:0]  ld0_word;
  logic [5:0]  ld0_row_bytes;

  logic        st0_valid;
  logic [1:0]  st0_bank;
  logic [5:0]  st0_word;
  logic        st0_sel;
  logic [5:0]  st0_row_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex0_valid <= 1'b0;
      ld0_valid <= 1'b0;
      st0_valid <= 1'b0;
    end else if (advance) begin
      ex0_valid <= iss_ex_valid;
      ld0_valid <= iss_ld_valid;
      st0_valid <= iss_st_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ex0_op <= iss_ex_op;
      ex0_sew <= iss_ex_sew;
      ex0_bank <= iss_ex_bank;
      ex0_vs2_word <= iss_ex_vs2_word;
      ex0_vs1_word <= iss_ex_vs1_word;
      ex0_vd_word <= iss_ex_vd_word;
      ex0_vs2_sel <= iss_ex_vs2_sel;
      ex0_vs1_sel <= iss_ex_vs1_sel;
      ex0_vd_sel <= iss_ex_vd_sel;
      ex0_scalar <= iss_ex_scalar;
      ex0_row_bytes <= iss_ex_row_bytes;
      ex0_wr_late <= iss_ex_wr_late;
      ld0_bank <= iss_ld_bank;
      ld0_word <= iss_ld_word;
      ld0_row_bytes <= iss_ld_row_bytes;
      load_data <= ld_data;
      st0_bank <= iss_st_bank;
      st0_word <= iss_st_word;
      st0_sel <= iss_st_sel;
      st0_row_bytes <= iss_st_row_bytes;
    end
  end

  // Byte enables of this lane's part of a row
  // Byte b of lane k is active when 8k + b < row_bytes.
  function automatic logic [7:0] lane_bytes(input logic [1:0] lane, input logic [5:0] row_bytes);
    logic [7:0] enable;
    for (int b = 0; b < 8; b++) begin
      enable[b] = {1'b0, lane, 3'(b)} < row_bytes;
    end
    return enable;
  endfunction

  // Execute pipeline, U+1 to U+12
  ex_uop_t     ex [1:12];
  logic [12:1] ex_valid;
  logic [12:1] ex_high;
  logic        ex_repeat;
  ex_uop_t     ex0_uop;

  assign ex0_uop.op = ex0_op;
  assign ex0_uop.sew = ex0_sew;
  assign ex0_uop.bank = ex0_bank;
  assign ex0_uop.vs2_word = ex0_vs2_word;
  assign ex0_uop.vs1_word = ex0_vs1_word;
  assign ex0_uop.vd_word = ex0_vd_word;
  assign ex0_uop.vs2_sel = ex0_vs2_sel;
  assign ex0_uop.vs1_sel = ex0_vs1_sel;
  assign ex0_uop.vd_sel = ex0_vd_sel;
  assign ex0_uop.scalar = ex0_scalar;
  assign ex0_uop.byte_en = lane_bytes(lane_id_q, ex0_row_bytes);
  assign ex0_uop.wr_late = ex0_wr_late;

  // High half of an element group
  // At 32-bit lanes a micro-op enters the pipeline again in the cycle after
  // its low half, which the sequencer leaves free, and keeps its fields.
  assign ex_repeat = ROW_CYCLES == 2 && ex_valid[1] && !ex_high[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= '0;
      ex_high <= '0;
    end else if (advance) begin
      ex_valid <= {ex_valid[11:1], ex0_valid || ex_repeat};
      ex_high <= {ex_high[11:1], ex_repeat};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !ex_repeat) begin
      ex[1] <= ex0_uop;
    end
    if (advance) begin
      for (int stage = 2; stage <= 12; stage++) begin
        ex[stage] <= ex[stage - 1];
      end
    end
  end

  // Load pipeline, V+1
  logic       ld1_valid;
  logic [1:0] ld1_bank;
  logic [5:0] ld1_word;
  logic [7:0] ld1_byte_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld1_valid <= 1'b0;
    end else if (advance) begin
      ld1_valid <= ld0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ld1_bank <= ld0_bank;
      ld1_word <= ld0_word;
      ld1_byte_en <= lane_bytes(lane_id_q, ld0_row_bytes);
    end
  end

  // Store pipeline, W+1 to W+3
  st_uop_t    st [1:3];
  logic [3:1] st_valid;
  st_uop_t    st0_uop;

  assign st0_uop.bank = st0_bank;
  assign st0_uop.word = st0_word;
  assign st0_uop.from_result = st0_sel;
  assign st0_uop.byte_en = lane_bytes(lane_id_q, st0_row_bytes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= '0;
    end else if (advance) begin
      st_valid <= {st_valid[2:1], st0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      st[1] <= st0_uop;
      st[2] <= st[1];
      st[3] <= st[2];
    end
  end

  // Bank requests of this cycle
  // Reads: vs2 at U+1, vs1 at U+2, vd at U+3, store data at W+1.
  // Writes: vd at U+10 or U+12, load data at V+1. At 32-bit lanes only the
  // low half reads and writes, and vd is written at U+12 by every form.
  logic [3:0] read_vs2;
  logic [3:0] read_vs1;
  logic [3:0] read_vd;
  logic [3:0] read_store;
  logic [3:0] write_early;
  logic [3:0] write_late;
  logic [3:0] write_load;
  logic       bank_enable;

  assign bank_enable = ~freeze_q & ~bist_hold;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_vs2[k] = ex_valid[1] && !ex_high[1] && ex[1].vs2_sel == SEL_BANK && ex[1].bank == 2'(k);
      read_vs1[k] = ex_valid[2] && !ex_high[2] && ex[2].vs1_sel == 3'(SEL_BANK) && ex[2].bank == 2'(k);
      read_vd[k] = ex_valid[3] && !ex_high[3] && ex[3].vd_sel == SEL_BANK && ex[3].bank == 2'(k);
      read_store[k] = st_valid[1] && !st[1].from_result && st[1].bank == 2'(k);
      write_early[k] = ROW_CYCLES == 1 && ex_valid[10] && !ex[10].wr_late && ex[10].bank == 2'(k);
      write_late[k] = ex_valid[12] && !ex_high[12] && (ex[12].wr_late || ROW_CYCLES == 2) && ex[12].bank == 2'(k);
      write_load[k] = ld1_valid && ld1_bank == 2'(k);

      bank_ren[k] = read_vs2[k] | read_vs1[k] | read_vd[k] | read_store[k];
      bank_wen[k] = write_early[k] | write_late[k] | write_load[k];
      bank_men[k] = (bank_ren[k] | bank_wen[k]) & bank_enable;

      bank_addr[k] = ({6{read_vs2[k]}} & ex[1].vs2_word)
                   | ({6{read_vs1[k]}} & ex[2].vs1_word)
                   | ({6{read_vd[k]}} & ex[3].vd_word)
                   | ({6{read_store[k]}} & st[1].word)
                   | ({6{write_early[k]}} & ex[10].vd_word)
                   | ({6{write_late[k]}} & ex[12].vd_word)
                   | ({6{write_load[k]}} & ld1_word);

      bank_byte_en[k] = ({8{write_early[k]}} & ex[10].byte_en)
                      | ({8{write_late[k]}} & ex[12].byte_en)
                      | ({8{write_load[k]}} & ld1_byte_en);
    end
  end

  assign bank_take_load = write_load;
  assign bank_take_late = write_late;

  // Operand selection
  assign vs2_hold_bank = ex[3].bank;
  assign vs1_hold_bank = ex[4].bank;
  assign vs1_hold_scalar = ex[4].vs1_sel == 3'd4;
  assign hold_scalar = ex[4].scalar;
  assign hold_sew = ex[4].sew;
  assign first_load = !ex_high[3];
  assign hold_load = !ex_high[4];
  assign select_high = ex_high[5];
  assign vd_bank = ex[5].bank;
  assign vs2_sel = ex[5].vs2_sel;
  assign vs1_sel = ex[5].vs1_sel;
  assign vd_sel = ex[5].vd_sel;
  assign operand_swap = ex[5].op == OP_MADD || ex[5].op == OP_NMSUB;

  // Execute stages
  assign op_u5 = ex[5].op;
  assign op_u6 = ex[6].op;
  assign sew_u6 = ex[6].sew;
  assign sew_u7 = ex[7].sew;
  assign sew_u8 = ex[8].sew;
  assign op_u9 = ex[9].op;

  // Load bypass register, V+1
  assign load_take = ROW_CYCLES == 1 || ld0_valid;

  // Store queue push in W+3
  assign store_push = st_valid[3] & advance;
  assign store_bank = st[3].bank;
  assign store_from_result = st[3].from_result;
  assign store_strobe = st[3].byte_en;

  // One request per bank and cycle
  // The lint tool counts disable iff as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 0; k < 4; k++) begin : g_bank_check
    bank_single_request : assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0({read_vs2[k], read_vs1[k], read_vd[k], read_store[k],
                write_early[k], write_late[k], write_load[k]})
    );
  end

  // The sequencer keeps execute rows two cycles apart at 32-bit lanes
  execute_row_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(ex0_valid && ex_repeat)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
