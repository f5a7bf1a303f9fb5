`timescale 1ns/10ps

// March C- with all seven backgrounds on the top netlist with its four lane
// netlists and the SRAM models. The algorithm is written over AHB and
// started, and STATUS is polled until done. Every lane must pass, and every
// macro must see the accesses of the algorithm through its BIST port alone.
module bist_tb;

  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime FABRIC_PERIOD = 13.33ns;
  localparam int BACKGROUNDS = 7;
  localparam int WORDS = 64;
  localparam int DONE_LIMIT_NS = 60000;

  // March C-: w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), r0
  localparam int ELEMENTS = 6;
  localparam logic [15:0] MARCH [ELEMENTS] = '{16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000};
  localparam int ACCESSES = BACKGROUNDS * 5 * WORDS;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  wire          disp_ready;
  logic [95:0]  disp_data = '0;
  wire          ldq_valid;
  logic         ldq_ready = 1'b1;
  wire  [31:0]  ldq_addr;
  logic         ldr_valid = 1'b0;
  wire          ldr_ready;
  logic [255:0] ldr_data = '0;
  wire          st_valid;
  logic         st_ready = 1'b1;
  wire  [31:0]  st_addr;
  wire  [255:0] st_data;
  wire  [31:0]  st_strb;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [66:0]  scan_in = '0;
  wire  [66:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  esker_vpu dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Macro pins
  logic counting = 1'b0;
  logic check = 1'b0;
  int macro_faults [16];

  bist_macro_monitor #(.NAME("lane 0 bank 0"), .ACCESSES(ACCESSES)) u_monitor_00 (
    .clk(dut.u_lane0.\u_bank0/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane0.\u_bank0/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane0.\u_bank0/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane0.\u_bank0/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane0.\u_bank0/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane0.\u_bank0/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[0])
  );
  bist_macro_monitor #(.NAME("lane 0 bank 1"), .ACCESSES(ACCESSES)) u_monitor_01 (
    .clk(dut.u_lane0.\u_bank1/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane0.\u_bank1/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane0.\u_bank1/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane0.\u_bank1/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane0.\u_bank1/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane0.\u_bank1/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[1])
  );
  bist_macro_monitor #(.NAME("lane 0 bank 2"), .ACCESSES(ACCESSES)) u_monitor_02 (
    .clk(dut.u_lane0.\u_bank2/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane0.\u_bank2/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane0.\u_bank2/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane0.\u_bank2/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane0.\u_bank2/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane0.\u_bank2/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[2])
  );
  bist_macro_monitor #(.NAME("lane 0 bank 3"), .ACCESSES(ACCESSES)) u_monitor_03 (
    .clk(dut.u_lane0.\u_bank3/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane0.\u_bank3/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane0.\u_bank3/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane0.\u_bank3/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane0.\u_bank3/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane0.\u_bank3/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[3])
  );
  bist_macro_monitor #(.NAME("lane 1 bank 0"), .ACCESSES(ACCESSES)) u_monitor_10 (
    .clk(dut.u_lane1.\u_bank0/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane1.\u_bank0/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane1.\u_bank0/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane1.\u_bank0/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane1.\u_bank0/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane1.\u_bank0/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[4])
  );
  bist_macro_monitor #(.NAME("lane 1 bank 1"), .ACCESSES(ACCESSES)) u_monitor_11 (
    .clk(dut.u_lane1.\u_bank1/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane1.\u_bank1/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane1.\u_bank1/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane1.\u_bank1/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane1.\u_bank1/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane1.\u_bank1/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[5])
  );
  bist_macro_monitor #(.NAME("lane 1 bank 2"), .ACCESSES(ACCESSES)) u_monitor_12 (
    .clk(dut.u_lane1.\u_bank2/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane1.\u_bank2/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane1.\u_bank2/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane1.\u_bank2/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane1.\u_bank2/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane1.\u_bank2/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[6])
  );
  bist_macro_monitor #(.NAME("lane 1 bank 3"), .ACCESSES(ACCESSES)) u_monitor_13 (
    .clk(dut.u_lane1.\u_bank3/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane1.\u_bank3/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane1.\u_bank3/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane1.\u_bank3/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane1.\u_bank3/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane1.\u_bank3/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[7])
  );
  bist_macro_monitor #(.NAME("lane 2 bank 0"), .ACCESSES(ACCESSES)) u_monitor_20 (
    .clk(dut.u_lane2.\u_bank0/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane2.\u_bank0/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane2.\u_bank0/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane2.\u_bank0/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane2.\u_bank0/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane2.\u_bank0/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[8])
  );
  bist_macro_monitor #(.NAME("lane 2 bank 1"), .ACCESSES(ACCESSES)) u_monitor_21 (
    .clk(dut.u_lane2.\u_bank1/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane2.\u_bank1/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane2.\u_bank1/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane2.\u_bank1/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane2.\u_bank1/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane2.\u_bank1/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[9])
  );
  bist_macro_monitor #(.NAME("lane 2 bank 2"), .ACCESSES(ACCESSES)) u_monitor_22 (
    .clk(dut.u_lane2.\u_bank2/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane2.\u_bank2/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane2.\u_bank2/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane2.\u_bank2/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane2.\u_bank2/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane2.\u_bank2/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[10])
  );
  bist_macro_monitor #(.NAME("lane 2 bank 3"), .ACCESSES(ACCESSES)) u_monitor_23 (
    .clk(dut.u_lane2.\u_bank3/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane2.\u_bank3/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane2.\u_bank3/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane2.\u_bank3/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane2.\u_bank3/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane2.\u_bank3/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[11])
  );
  bist_macro_monitor #(.NAME("lane 3 bank 0"), .ACCESSES(ACCESSES)) u_monitor_30 (
    .clk(dut.u_lane3.\u_bank0/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane3.\u_bank0/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane3.\u_bank0/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane3.\u_bank0/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane3.\u_bank0/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane3.\u_bank0/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[12])
  );
  bist_macro_monitor #(.NAME("lane 3 bank 1"), .ACCESSES(ACCESSES)) u_monitor_31 (
    .clk(dut.u_lane3.\u_bank1/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane3.\u_bank1/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane3.\u_bank1/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane3.\u_bank1/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane3.\u_bank1/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane3.\u_bank1/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[13])
  );
  bist_macro_monitor #(.NAME("lane 3 bank 2"), .ACCESSES(ACCESSES)) u_monitor_32 (
    .clk(dut.u_lane3.\u_bank2/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane3.\u_bank2/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane3.\u_bank2/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane3.\u_bank2/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane3.\u_bank2/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane3.\u_bank2/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[14])
  );
  bist_macro_monitor #(.NAME("lane 3 bank 3"), .ACCESSES(ACCESSES)) u_monitor_33 (
    .clk(dut.u_lane3.\u_bank3/u_sram/u_macro .A_BIST_CLK),
    .men(dut.u_lane3.\u_bank3/u_sram/u_macro .A_MEN),
    .bist_en(dut.u_lane3.\u_bank3/u_sram/u_macro .A_BIST_EN),
    .bist_men(dut.u_lane3.\u_bank3/u_sram/u_macro .A_BIST_MEN),
    .bist_wen(dut.u_lane3.\u_bank3/u_sram/u_macro .A_BIST_WEN),
    .bist_ren(dut.u_lane3.\u_bank3/u_sram/u_macro .A_BIST_REN),
    .counting(counting),
    .check(check),
    .faults(macro_faults[15])
  );

  // Cycles of the run at the lane 0 pins
  int busy_cycles = 0;
  always @(posedge core_clk) begin
    if (dut.u_lane0.bist_busy === 1'b1) begin
      busy_cycles++;
    end
  end

  int faults = 0;

  // AHB-Lite transfers, driven at the falling edge and sampled at the rising edge
  task automatic ahb_access(input logic write, input logic [7:0] offset, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {24'h0, offset};
    ahb_hwrite = write;
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 40);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || waited >= 40) begin
      $display("bist_tb: %s of 0x%02h answered with hresp %b after %0d cycles", write ? "write" : "read", offset,
               ahb_hresp, waited);
      faults++;
    end
  endtask

  task automatic ahb_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, offset, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data);
    ahb_access(1'b0, offset, 32'h0, data);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] fail_record;
    realtime started;

    $timeformat(-9, 2, " ns", 0);
    #(20 * FABRIC_PERIOD + 1.1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    counting = 1'b1;

    // Algorithm and start
    for (int element = 0; element < ELEMENTS; element++) begin
      ahb_write(8'h40 + 8'(4 * element), {16'h0, MARCH[element]});
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      ahb_read(8'h40 + 8'(4 * element), status);
      if (status !== {16'h0, MARCH[element]}) begin
        $display("bist_tb: MARCH%0d reads %h", element, status);
        faults++;
      end
    end
    ahb_write(8'h10, {24'h0, 7'h7F, 1'b1});
    started = $realtime;
    $display("bist_tb: started at %t", started);

    // Done
    do begin
      #1000ns;
      ahb_read(8'h04, status);
    end while (status[4] !== 1'b1 && $realtime - started < DONE_LIMIT_NS * 1ns);
    $display("bist_tb: STATUS %h at %t, lane 0 busy for %0d cycles", status, $realtime, busy_cycles);
    if (status[4] !== 1'b1 || status[3] !== 1'b0 || status[11:8] !== 4'h0) begin
      $display("bist_tb: STATUS %h shows no finished run without failures", status);
      faults++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(8'h20 + 8'(4 * lane), fail_record);
      $display("bist_tb: BIST_FAIL%0d %h", lane, fail_record);
      if (fail_record !== 32'h0) begin
        faults++;
      end
    end

    check = 1'b1;
    #1ns;
    foreach (macro_faults[macro]) begin
      faults += macro_faults[macro];
    end
    $display("bist_tb: faults %0d", faults);
    if (faults == 0) begin
      $display("bist_tb: PASS");
    end else begin
      $display("bist_tb: FAIL");
      $error("bist_tb missed");
    end
    $finish;
  end

endmodule
