// The top's own logic: dispatch queue, chaining scheduler, load and store
// halves of the aligner and AHB registers. It takes its clocks and resets
// through ports from the test controller, so that synthesis sees core_clk and
// fabric_clk as clocks here, as it does at a lane's clock pin, and gates the
// enables of its registers. The group clock multiplexers stay outside it, in
// vpu_test_ctrl.

module vpu_core #(
  parameter int LANE_WIDTH = 32
) (
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           core_rst_sync_n,
  input  logic           fabric_rst_sync_n,
  input  logic           test_mode,
  input  logic           disp_valid,
  output logic           disp_ready,
  input  logic [95:0]    disp_data,
  output logic           ldq_valid,
  input  logic           ldq_ready,
  output logic [31:0]    ldq_addr,
  input  logic           ldr_valid,
  output logic           ldr_ready,
  input  logic [255:0]   ldr_data,
  output logic           st_valid,
  input  logic           st_ready,
  output logic [31:0]    st_addr,
  output logic [255:0]   st_data,
  output logic [31:0]    st_strb,
  input  logic           ahb_hsel,
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic           freeze,
  output logic           iss_ex_valid,
  output logic [4:0]     iss_ex_op,
  output logic [1:0]     iss_ex_sew,
  output logic [1:0]     iss_ex_bank,
  output logic [5:0]     iss_ex_vs2_word,
  output logic [5:0]     iss_ex_vs1_word,
  output logic [5:0]     iss_ex_vd_word,
  output logic [1:0]     iss_ex_vs2_sel,
  output logic [2:0]     iss_ex_vs1_sel,
  output logic [1:0]     iss_ex_vd_sel,
  output logic [31:0]    iss_ex_scalar,
  output logic [5:0]     iss_ex_row_bytes,
  output logic           iss_ex_wr_late,
  output logic           iss_ld_valid,
  output logic [1:0]     iss_ld_bank,
  output logic [5:0]     iss_ld_word,
  output logic [5:0]     iss_ld_row_bytes,
  output logic           iss_st_valid,
  output logic [1:0]     iss_st_bank,
  output logic [5:0]     iss_st_word,
  output logic           iss_st_sel,
  output logic [5:0]     iss_st_row_bytes,
  output logic [255:0]   ld_data,
  output logic           st_pop,
  output logic           cfg_table_we,
  output logic [3:0]     cfg_table_addr,
  output logic [15:0]    cfg_table_data,
  output logic           cfg_bist_start,
  output logic [6:0]     cfg_bist_backgrounds,
  input  logic [3:0]     lane_st_valid,
  input  logic [255:0]   lane_st_data,
  input  logic [31:0]    lane_st_strb,
  input  logic [3:0]     bist_busy,
  input  logic [3:0]     bist_done,
  input  logic [3:0]     bist_fail,
  input  logic [95:0]    bist_fail_info
);

  // Dispatch queue
  logic        dispatch_enable;
  logic        q_valid;
  logic        q_ready;
  logic [95:0] q_data;

  vpu_dispatch_queue u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .dispatch_enable (dispatch_enable),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_data          (q_data)
  );

  // Lane issue, one copy for all four lanes

  // Store descriptors, credits and status
  logic st_desc_valid;
  logic [26:0] st_desc_beat;
  logic st_credit_return;
  logic st_op_done;
  logic busy;
  logic illegal;
  logic misaligned;
  logic [11:0] vl;
  logic [7:0] vtype;
  logic [31:0] retired;
  logic clear_illegal;
  logic clear_misaligned;

  // Scheduler to load unit
  logic ldu_desc_valid;
  logic ldu_desc_ready;
  logic [31:0] ldu_desc_addr;
  logic [31:0] ldu_desc_stride;
  logic ldu_desc_strided;
  logic [1:0] ldu_desc_sew;
  logic [11:0] ldu_desc_bytes;
  logic ldu_req_done;
  logic [3:0] ldu_fifo_count;
  logic ldu_beat_arrive;
  logic ldu_pop;
  logic ldu_row_load;
  logic [4:0] ldu_offset;
  logic ldu_srow_valid;
  logic [5:0] ldu_srow_index;
  logic ldu_srow_last;
  logic ldu_srow_take;

  vpu_chain_sched #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .q_valid          (q_valid),
    .q_ready          (q_ready),
    .q_data           (q_data),
    .freeze           (freeze),
    .iss_ex_valid     (iss_ex_valid),
    .iss_ex_op        (iss_ex_op),
    .iss_ex_sew       (iss_ex_sew),
    .iss_ex_bank      (iss_ex_bank),
    .iss_ex_vs2_word  (iss_ex_vs2_word),
    .iss_ex_vs1_word  (iss_ex_vs1_word),
    .iss_ex_vd_word   (iss_ex_vd_word),
    .iss_ex_vs2_sel   (iss_ex_vs2_sel),
    .iss_ex_vs1_sel   (iss_ex_vs1_sel),
    .iss_ex_vd_sel    (iss_ex_vd_sel),
    .iss_ex_scalar    (iss_ex_scalar),
    .iss_ex_row_bytes (iss_ex_row_bytes),
    .iss_ex_wr_late   (iss_ex_wr_late),
    .iss_ld_valid     (iss_ld_valid),
    .iss_ld_bank      (iss_ld_bank),
    .iss_ld_word      (iss_ld_word),
    .iss_ld_row_bytes (iss_ld_row_bytes),
    .iss_st_valid     (iss_st_valid),
    .iss_st_bank      (iss_st_bank),
    .iss_st_word      (iss_st_word),
    .iss_st_sel       (iss_st_sel),
    .iss_st_row_bytes (iss_st_row_bytes),
    .st_desc_valid    (st_desc_valid),
    .st_desc_beat     (st_desc_beat),
    .st_credit_return (st_credit_return),
    .st_op_done       (st_op_done),
    .busy             (busy),
    .illegal          (illegal),
    .misaligned       (misaligned),
    .vl               (vl),
    .vtype            (vtype),
    .retired          (retired),
    .clear_illegal    (clear_illegal),
    .clear_misaligned (clear_misaligned),
    .ldu_desc_valid   (ldu_desc_valid),
    .ldu_desc_ready   (ldu_desc_ready),
    .ldu_desc_addr    (ldu_desc_addr),
    .ldu_desc_stride  (ldu_desc_stride),
    .ldu_desc_strided (ldu_desc_strided),
    .ldu_desc_sew     (ldu_desc_sew),
    .ldu_desc_bytes   (ldu_desc_bytes),
    .ldu_req_done     (ldu_req_done),
    .ldu_fifo_count   (ldu_fifo_count),
    .ldu_beat_arrive  (ldu_beat_arrive),
    .ldu_pop          (ldu_pop),
    .ldu_row_load     (ldu_row_load),
    .ldu_offset       (ldu_offset),
    .ldu_srow_valid   (ldu_srow_valid),
    .ldu_srow_index   (ldu_srow_index),
    .ldu_srow_last    (ldu_srow_last),
    .ldu_srow_take    (ldu_srow_take)
  );

  // Load unit
  logic [3:0]   load_lead;

  vpu_lsu_load #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_load (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .load_lead        (load_lead),
    .ldq_valid        (ldq_valid),
    .ldq_ready        (ldq_ready),
    .ldq_addr         (ldq_addr),
    .ldr_valid        (ldr_valid),
    .ldr_ready        (ldr_ready),
    .ldr_data         (ldr_data),
    .ld_data          (ld_data),
    .ldu_desc_valid   (ldu_desc_valid),
    .ldu_desc_ready   (ldu_desc_ready),
    .ldu_desc_addr    (ldu_desc_addr),
    .ldu_desc_stride  (ldu_desc_stride),
    .ldu_desc_strided (ldu_desc_strided),
    .ldu_desc_sew     (ldu_desc_sew),
    .ldu_desc_bytes   (ldu_desc_bytes),
    .ldu_req_done     (ldu_req_done),
    .ldu_fifo_count   (ldu_fifo_count),
    .ldu_beat_arrive  (ldu_beat_arrive),
    .ldu_pop          (ldu_pop),
    .ldu_row_load     (ldu_row_load),
    .ldu_offset       (ldu_offset),
    .ldu_srow_valid   (ldu_srow_valid),
    .ldu_srow_index   (ldu_srow_index),
    .ldu_srow_last    (ldu_srow_last),
    .ldu_srow_take    (ldu_srow_take)
  );

  // Store unit

  vpu_lsu_store u_store (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .st_desc_valid    (st_desc_valid),
    .st_desc_beat     (st_desc_beat),
    .lane_st_valid    (lane_st_valid),
    .lane_st_data     (lane_st_data),
    .lane_st_strb     (lane_st_strb),
    .st_pop           (st_pop),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .st_strb          (st_strb),
    .st_credit_return (st_credit_return),
    .st_op_done       (st_op_done)
  );

  // Registers

  vpu_ahb_regs u_regs (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_sync_n),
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
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .busy                 (busy),
    .illegal              (illegal),
    .misaligned           (misaligned),
    .vl                   (vl),
    .vtype                (vtype),
    .retired              (retired),
    .clear_illegal        (clear_illegal),
    .clear_misaligned     (clear_misaligned),
    .load_lead            (load_lead),
    .dispatch_enable      (dispatch_enable),
    .cfg_table_we         (cfg_table_we),
    .cfg_table_addr       (cfg_table_addr),
    .cfg_table_data       (cfg_table_data),
    .cfg_bist_start       (cfg_bist_start),
    .cfg_bist_backgrounds (cfg_bist_backgrounds),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_info       (bist_fail_info)
  );


endmodule
