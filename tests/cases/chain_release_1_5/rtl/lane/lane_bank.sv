// One register bank: the SRAM and the flops at its DOUT pins
module lane_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        freeze,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] read_data
);

  logic [63:0] sram_dout;

  vpu_sram_64x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // DOUT capture
  // DOUT settles 5.3 ns after the clock at the slow corner, so it passes a
  // single mux. Freeze and the test-mode bypass of the write data are folded
  // into the other mux input. The hold matters in the first frozen cycle,
  // where DOUT still changes for the read of the cycle before.
  logic        take_dout;
  logic [63:0] held_data;

  assign take_dout = ~freeze & ~test_mode;
  assign held_data = test_mode ? din : read_data;

  always_ff @(posedge clk) begin
    read_data <= take_dout ? sram_dout : held_data;
  end

endmodule
