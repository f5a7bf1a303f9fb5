// Lane partition: four register banks, operand crossbar, ALU, MAC, store
// queue and memory BIST, driven by micro-ops from the top's sequencer.
// Every port is registered next to its pin except st_pop, which is the ready
// of the store-queue head, and the static test pins.
module vpu_lane #(
  parameter int LANE_WIDTH = 32,
  parameter int SCAN_CHAINS = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              lane_id,
  input  logic                    freeze,
  input  logic                    iss_ex_valid,
  input  logic [4:0]              iss_ex_op,
  input  logic [1:0]              iss_ex_sew,
  input  logic [1:0]              iss_ex_bank,
  input  logic [5:0]              iss_ex_vs2_word,
  input  logic [5:0]              iss_ex_vs1_word,
  input  logic [5:0]              iss_ex_vd_word,
  input  logic [1:0]              iss_ex_vs2_sel,
  input  logic [2:0]              iss_ex_vs1_sel,
  input  logic [1:0]              iss_ex_vd_sel,
  input  logic [31:0]             iss_ex_scalar,
  input  logic [5:0]              iss_ex_row_bytes,
  input  logic                    iss_ex_wr_late,
  input  logic                    iss_ld_valid,
  input  logic [1:0]              iss_ld_bank,
  input  logic [5:0]              iss_ld_word,
  input  logic [5:0]              iss_ld_row_bytes,
  input  logic [63:0]             ld_data,
  input  logic                    iss_st_valid,
  input  logic [1:0]              iss_st_bank,
  input  logic [5:0]              iss_st_word,
  input  logic                    iss_st_sel,
  input  logic [5:0]              iss_st_row_bytes,
  output logic                    st_valid,
  output logic [63:0]             st_data,
  output logic [7:0]              st_strb,
  input  logic                    st_pop,
  input  logic                    cfg_table_we,
  input  logic [3:0]              cfg_table_addr,
  input  logic [15:0]             cfg_table_data,
  input  logic                    cfg_bist_start,
  input  logic [6:0]              cfg_bist_backgrounds,
  output logic                    bist_busy,
  output logic                    bist_done,
  output logic                    bist_fail,
  output logic [23:0]             bist_fail_info,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // A 64-bit element group takes one lane cycle, or two at 32 bits
  if (LANE_WIDTH != 64 && LANE_WIDTH != 32) begin : g_lane_width_check
    $fatal(1, "vpu_lane: LANE_WIDTH %0d is not supported, only 32 and 64", LANE_WIDTH);
  end

  // Scan flops are swapped in and stitched after synthesis, which also
  // connects scan_en and the chain ports.
  assign scan_out = '0;

  // Reset retiming at the pin
  // The synchronized reset arrives from the top across up to 2.4 mm, so it
  // is released again on the lane's own clock, two cycles later. Every lane
  // flop with a reset uses lane_rst_n.
  logic             lane_rst_n;

  vpu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_rst_n)
  );

  logic             freeze_q;
  logic             bist_hold;

  logic             table_we;
  logic [3:0]       table_addr;
  logic [15:0]      table_data;
  logic             bist_start;
  logic [6:0]       bist_backgrounds;

  logic [63:0]      load_data;
  logic             load_take;
  logic [63:0]      load_bypass;
  logic [LANE_WIDTH-1:0] result;
  logic [63:0]      result_word;
  logic [63:0]      store_word;

  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][5:0]  bank_addr;
  logic [3:0]       bank_take_load;
  logic [3:0]       bank_take_late;
  logic [3:0][7:0]  bank_byte_en;
  logic [3:0][63:0] bank_din;
  logic [3:0][63:0] bank_bm;
  logic [3:0][63:0] bank_data;

  logic [1:0]       vs2_hold_bank;
  logic [1:0]       vs1_hold_bank;
  logic             vs1_hold_scalar;
  logic [31:0]      hold_scalar;
  logic [1:0]       hold_sew;
  logic             first_load;
  logic             hold_load;
  logic [1:0]       vd_bank;
  logic [1:0]       vs2_sel;
  logic [2:0]       vs1_sel;
  logic [1:0]       vd_sel;
  logic             operand_swap;
  logic             select_high;
  logic [LANE_WIDTH-1:0] operand_a;
  logic [LANE_WIDTH-1:0] operand_b;
  logic [LANE_WIDTH-1:0] operand_c;
  logic [LANE_WIDTH-1:0] alu_operand_a;
  logic [LANE_WIDTH-1:0] alu_operand_b;

  logic [4:0]       op_u5;
  logic [4:0]       op_u6;
  logic [1:0]       sew_u6;
  logic [1:0]       sew_u7;
  logic [1:0]       sew_u8;
  logic [4:0]       op_u9;
  logic [LANE_WIDTH-1:0] alu_result;
  logic [LANE_WIDTH-1:0] mac_result;

  logic             store_push;
  logic [1:0]       store_bank;
  logic             store_from_result;
  logic [7:0]       store_strobe;

  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [5:0]       bist_addr;
  logic [63:0]      bist_din;

  lane_ctrl #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_ctrl (
    .clk                  (clk),
    .rst_n                (lane_rst_n),
    .lane_id              (lane_id),
    .freeze               (freeze),
    .iss_ex_valid         (iss_ex_valid),
    .iss_ex_op            (iss_ex_op),
    .iss_ex_sew           (iss_ex_sew),
    .iss_ex_bank          (iss_ex_bank),
    .iss_ex_vs2_word      (iss_ex_vs2_word),
    .iss_ex_vs1_word      (iss_ex_vs1_word),
    .iss_ex_vd_word       (iss_ex_vd_word),
    .iss_ex_vs2_sel       (iss_ex_vs2_sel),
    .iss_ex_vs1_sel       (iss_ex_vs1_sel),
    .iss_ex_vd_sel        (iss_ex_vd_sel),
    .iss_ex_scalar        (iss_ex_scalar),
    .iss_ex_row_bytes     (iss_ex_row_bytes),
    .iss_ex_wr_late       (iss_ex_wr_late),
    .iss_ld_valid         (iss_ld_valid),
    .iss_ld_bank          (iss_ld_bank),
    .iss_ld_word          (iss_ld_word),
    .iss_ld_row_bytes     (iss_ld_row_bytes),
    .ld_data              (ld_data),
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_hold            (bist_hold),
    .freeze_q             (freeze_q),
    .table_we             (table_we),
    .table_addr           (table_addr),
    .table_data           (table_data),
    .bist_start           (bist_start),
    .bist_backgrounds     (bist_backgrounds),
    .load_data            (load_data),
    .load_take            (load_take),
    .bank_men             (bank_men),
    .bank_wen             (bank_wen),
    .bank_ren             (bank_ren),
    .bank_addr            (bank_addr),
    .bank_take_load       (bank_take_load),
    .bank_take_late       (bank_take_late),
    .bank_byte_en         (bank_byte_en),
    .vs2_hold_bank        (vs2_hold_bank),
    .vs1_hold_bank        (vs1_hold_bank),
    .vs1_hold_scalar      (vs1_hold_scalar),
    .hold_scalar          (hold_scalar),
    .hold_sew             (hold_sew),
    .first_load           (first_load),
    .hold_load            (hold_load),
    .vd_bank              (vd_bank),
    .vs2_sel              (vs2_sel),
    .vs1_sel              (vs1_sel),
    .vd_sel               (vd_sel),
    .operand_swap         (operand_swap),
    .select_high          (select_high),
    .op_u5                (op_u5),
    .op_u6                (op_u6),
    .sew_u6               (sew_u6),
    .sew_u7               (sew_u7),
    .sew_u8               (sew_u8),
    .op_u9                (op_u9),
    .store_push           (store_push),
    .store_bank           (store_bank),
    .store_from_result    (store_from_result),
    .store_strobe         (store_strobe)
  );

  // Register banks
  lane_bank u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .freeze    (freeze_q),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .bm        (bank_bm[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (bank_data[0])
  );

  lane_bank u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .freeze    (freeze_q),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .bm        (bank_bm[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (bank_data[1])
  );

  lane_bank u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .freeze    (freeze_q),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .bm        (bank_bm[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (bank_data[2])
  );

  lane_bank u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .freeze    (freeze_q),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .bm        (bank_bm[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (bank_data[3])
  );

  lane_operand_xbar #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_xbar (
    .clk             (clk),
    .freeze          (freeze_q),
    .bank_data       (bank_data),
    .vs2_hold_bank   (vs2_hold_bank),
    .vs1_hold_bank   (vs1_hold_bank),
    .vs1_hold_scalar (vs1_hold_scalar),
    .hold_scalar     (hold_scalar),
    .hold_sew        (hold_sew),
    .first_load      (first_load),
    .hold_load       (hold_load),
    .vd_bank         (vd_bank),
    .vs2_sel         (vs2_sel),
    .vs1_sel         (vs1_sel),
    .vd_sel          (vd_sel),
    .operand_swap    (operand_swap),
    .select_high     (select_high),
    .load_bypass     (load_bypass),
    .result          (result),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_c       (operand_c),
    .alu_operand_a   (alu_operand_a),
    .alu_operand_b   (alu_operand_b)
  );

  lane_alu #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_alu (
    .clk        (clk),
    .freeze     (freeze_q),
    .op_u5      (op_u5),
    .sew_u6     (sew_u6),
    .sew_u7     (sew_u7),
    .operand_a  (alu_operand_a),
    .operand_b  (alu_operand_b),
    .alu_result (alu_result)
  );

  lane_mac #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_mac (
    .clk        (clk),
    .freeze     (freeze_q),
    .op_u6      (op_u6),
    .sew_u6     (sew_u6),
    .sew_u7     (sew_u7),
    .sew_u8     (sew_u8),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .operand_c  (operand_c),
    .mac_result (mac_result)
  );

  lane_writeback #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_writeback (
    .clk            (clk),
    .freeze         (freeze_q),
    .op_u9          (op_u9),
    .alu_result     (alu_result),
    .mac_result     (mac_result),
    .load_data      (load_data),
    .load_take      (load_take),
    .bank_take_load (bank_take_load),
    .bank_take_late (bank_take_late),
    .bank_byte_en   (bank_byte_en),
    .result         (result),
    .result_word    (result_word),
    .store_word     (store_word),
    .load_bypass    (load_bypass),
    .bank_din       (bank_din),
    .bank_bm        (bank_bm)
  );

  lane_store_queue u_store_queue (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .bank_data         (bank_data),
    .result            (store_word),
    .store_push        (store_push),
    .store_bank        (store_bank),
    .store_from_result (store_from_result),
    .store_strobe      (store_strobe),
    .st_pop            (st_pop),
    .st_valid          (st_valid),
    .st_data           (st_data),
    .st_strb           (st_strb)
  );

  lane_mbist u_mbist (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .start          (bist_start),
    .backgrounds    (bist_backgrounds),
    .bank_data      (bank_data),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_info (bist_fail_info)
  );

endmodule
