// Esker-VPU top: dispatch queue, chaining scheduler, load and store halves
// of the aligner, AHB registers and test control around four lane
// partitions. Micro-ops and configuration fan out to the four lanes straight
// from the registers of the top units, and every lane registers them at its
// pins.

module esker_vpu #(
  parameter int SCAN_CHAINS_TOP = 27,
  parameter int SCAN_CHAINS_LANE = 10,
  // The lanes are hardened at their own LANE_WIDTH, which must equal this one
  parameter int LANE_WIDTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [95:0]  disp_data,
  output logic         ldq_valid,
  input  logic         ldq_ready,
  output logic [31:0]  ldq_addr,
  input  logic         ldr_valid,
  output logic         ldr_ready,
  input  logic [255:0] ldr_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [31:0]  st_addr,
  output logic [255:0] st_data,
  output logic [31:0]  st_strb,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS_TOP+4*SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP+4*SCAN_CHAINS_LANE-1:0] scan_out
);

  // Clocks and resets
  logic       top_core_clk;
  logic       top_fabric_clk;
  logic [3:0] lane_clk;
  logic       core_rst_sync_n;
  logic       fabric_rst_sync_n;

  vpu_test_ctrl u_test_ctrl (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .top_core_clk      (top_core_clk),
    .top_fabric_clk    (top_fabric_clk),
    .lane_clk          (lane_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .fabric_rst_sync_n (fabric_rst_sync_n)
  );

  // Top scan chains
  // Scan flops are swapped in and the chains stitched after synthesis, which
  // connects the top's own chain ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS_TOP-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS_TOP-1:0];
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // The top's own logic, with its wires to and from the lanes
  logic freeze;
  logic iss_ex_valid;
  logic [4:0] iss_ex_op;
  logic [1:0] iss_ex_sew;
  logic [1:0] iss_ex_bank;
  logic [5:0] iss_ex_vs2_word;
  logic [5:0] iss_ex_vs1_word;
  logic [5:0] iss_ex_vd_word;
  logic [1:0] iss_ex_vs2_sel;
  logic [2:0] iss_ex_vs1_sel;
  logic [1:0] iss_ex_vd_sel;
  logic [31:0] iss_ex_scalar;
  logic [5:0] iss_ex_row_bytes;
  logic iss_ex_wr_late;
  logic iss_ld_valid;
  logic [1:0] iss_ld_bank;
  logic [5:0] iss_ld_word;
  logic [5:0] iss_ld_row_bytes;
  logic iss_st_valid;
  logic [1:0] iss_st_bank;
  logic [5:0] iss_st_word;
  logic iss_st_sel;
  logic [5:0] iss_st_row_bytes;
  logic [255:0] ld_data;
  logic st_pop;
  logic cfg_table_we;
  logic [3:0] cfg_table_addr;
  logic [15:0] cfg_table_data;
  logic cfg_bist_start;
  logic [6:0] cfg_bist_backgrounds;
  logic [3:0] lane_st_valid;
  logic [255:0] lane_st_data;
  logic [31:0] lane_st_strb;
  logic [3:0] bist_busy;
  logic [3:0] bist_done;
  logic [3:0] bist_fail;
  logic [95:0] bist_fail_info;

  vpu_core #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_core (
    .core_clk             (top_core_clk),
    .fabric_clk           (top_fabric_clk),
    .core_rst_n           (core_rst_n),
    .core_rst_sync_n      (core_rst_sync_n),
    .fabric_rst_sync_n    (fabric_rst_sync_n),
    .test_mode            (test_mode),
    .disp_valid           (disp_valid),
    .disp_ready           (disp_ready),
    .disp_data            (disp_data),
    .ldq_valid            (ldq_valid),
    .ldq_ready            (ldq_ready),
    .ldq_addr             (ldq_addr),
    .ldr_valid            (ldr_valid),
    .ldr_ready            (ldr_ready),
    .ldr_data             (ldr_data),
    .st_valid             (st_valid),
    .st_ready             (st_ready),
    .st_addr              (st_addr),
    .st_data              (st_data),
    .st_strb              (st_strb),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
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
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .ld_data              (ld_data),
    .st_pop               (st_pop),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .lane_st_valid        (lane_st_valid),
    .lane_st_data         (lane_st_data),
    .lane_st_strb         (lane_st_strb),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_info       (bist_fail_info)
  );

  // Lane 0
  vpu_lane u_lane0 (
    .clk                  (lane_clk[0]),
    .rst_n                (core_rst_sync_n),
    .lane_id              (2'd0),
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
    .ld_data              (ld_data[0 * 64 +: 64]),
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .st_valid             (lane_st_valid[0]),
    .st_data              (lane_st_data[0 * 64 +: 64]),
    .st_strb              (lane_st_strb[0 * 8 +: 8]),
    .st_pop               (st_pop),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_busy            (bist_busy[0]),
    .bist_done            (bist_done[0]),
    .bist_fail            (bist_fail[0]),
    .bist_fail_info       (bist_fail_info[0 +: 24]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SCAN_CHAINS_TOP +: SCAN_CHAINS_LANE]),
    .scan_out             (scan_out[SCAN_CHAINS_TOP +: SCAN_CHAINS_LANE])
  );

  // Lane 1
  vpu_lane u_lane1 (
    .clk                  (lane_clk[1]),
    .rst_n                (core_rst_sync_n),
    .lane_id              (2'd1),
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
    .ld_data              (ld_data[1 * 64 +: 64]),
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .st_valid             (lane_st_valid[1]),
    .st_data              (lane_st_data[1 * 64 +: 64]),
    .st_strb              (lane_st_strb[1 * 8 +: 8]),
    .st_pop               (st_pop),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_busy            (bist_busy[1]),
    .bist_done            (bist_done[1]),
    .bist_fail            (bist_fail[1]),
    .bist_fail_info       (bist_fail_info[24 +: 24]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out             (scan_out[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  // Lane 2
  vpu_lane u_lane2 (
    .clk                  (lane_clk[2]),
    .rst_n                (core_rst_sync_n),
    .lane_id              (2'd2),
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
    .ld_data              (ld_data[2 * 64 +: 64]),
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .st_valid             (lane_st_valid[2]),
    .st_data              (lane_st_data[2 * 64 +: 64]),
    .st_strb              (lane_st_strb[2 * 8 +: 8]),
    .st_pop               (st_pop),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_busy            (bist_busy[2]),
    .bist_done            (bist_done[2]),
    .bist_fail            (bist_fail[2]),
    .bist_fail_info       (bist_fail_info[48 +: 24]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out             (scan_out[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  // Lane 3
  vpu_lane u_lane3 (
    .clk                  (lane_clk[3]),
    .rst_n                (core_rst_sync_n),
    .lane_id              (2'd3),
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
    .ld_data              (ld_data[3 * 64 +: 64]),
    .iss_st_valid         (iss_st_valid),
    .iss_st_bank          (iss_st_bank),
    .iss_st_word          (iss_st_word),
    .iss_st_sel           (iss_st_sel),
    .iss_st_row_bytes     (iss_st_row_bytes),
    .st_valid             (lane_st_valid[3]),
    .st_data              (lane_st_data[3 * 64 +: 64]),
    .st_strb              (lane_st_strb[3 * 8 +: 8]),
    .st_pop               (st_pop),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_busy            (bist_busy[3]),
    .bist_done            (bist_done[3]),
    .bist_fail            (bist_fail[3]),
    .bist_fail_info       (bist_fail_info[72 +: 24]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out             (scan_out[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

endmodule
