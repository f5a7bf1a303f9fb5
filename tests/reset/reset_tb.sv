`timescale 1ns/10ps

// Four-state reset of the top from an unknown start. Every register begins
// at X, and payload inputs are X whenever their valid is low. From two
// fabric cycles into the first reset on, no valid, ready or response output
// may be X at an edge of its clock, through both resets, a core reset alone
// and a few AHB accesses.
module reset_tb;

  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime FABRIC_PERIOD = 13.33ns;
  localparam int RESET_CYCLES = 20;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  wire          disp_ready;
  logic [95:0]  disp_data = 'x;
  wire          ldq_valid;
  logic         ldq_ready = 1'b1;
  wire  [31:0]  ldq_addr;
  logic         ldr_valid = 1'b0;
  wire          ldr_ready;
  logic [255:0] ldr_data = 'x;
  wire          st_valid;
  logic         st_ready = 1'b1;
  wire  [31:0]  st_addr;
  wire  [255:0] st_data;
  wire  [31:0]  st_strb;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [66:0]  scan_in = 'x;
  wire  [66:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  esker_vpu dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Control outputs
  bit checking = 1'b0;
  int unknowns = 0;
  int faults = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknowns < 20) begin
        $display("reset_tb: %0t %s is %b", $realtime, name, value);
      end
      unknowns++;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      report_unknown("disp_ready", disp_ready);
      report_unknown("ldq_valid", ldq_valid);
      report_unknown("ldr_ready", ldr_ready);
      report_unknown("st_valid", st_valid);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      report_unknown("ahb_hreadyout", ahb_hreadyout);
      report_unknown("ahb_hresp", ahb_hresp);
    end
  end

  // AHB read, driven at the falling edge and sampled at the rising edge
  task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {24'h0, offset};
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    {ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot} = 'x;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 40);
    data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 40) begin
      $display("reset_tb: read of 0x%02h not answered", offset);
      faults++;
    end
  endtask

  task automatic expect_read(input logic [7:0] offset, input logic [31:0] value, input logic [31:0] mask,
                             input logic error_expected);
    logic [31:0] data;
    logic error;
    ahb_read(offset, data, error);
    if (error !== error_expected || (!error_expected && (data & mask) !== (value & mask))) begin
      $display("reset_tb: read of 0x%02h gave %h with hresp %b, not %h with hresp %b", offset, data, error, value,
               error_expected);
      faults++;
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Both resets from the start
    #(2 * FABRIC_PERIOD);
    checking = 1'b1;
    #((RESET_CYCLES - 2) * FABRIC_PERIOD + 1.1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    expect_read(8'h00, 32'h4556_5055, 32'hFFFF_FFFF, 1'b0);
    expect_read(8'h04, 32'h0, 32'h0000_0F1F, 1'b0);
    expect_read(8'h14, 32'h5, 32'h0000_000F, 1'b0);
    expect_read(8'h3C, 32'h0, 32'h0, 1'b1);

    // Core reset alone answers core-domain accesses with ERROR
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    expect_read(8'h04, 32'h0, 32'h0, 1'b1);
    expect_read(8'h80, 32'h0, 32'h0, 1'b0);
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #3.3ns;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    expect_read(8'h04, 32'h0, 32'h0000_0F1F, 1'b0);
    repeat (10) @(posedge core_clk);

    $display("reset_tb: unknown control outputs %0d, access faults %0d", unknowns, faults);
    if (unknowns + faults == 0) begin
      $display("reset_tb: PASS");
    end else begin
      $display("reset_tb: FAIL");
      $error("reset_tb missed");
    end
    $finish;
  end

endmodule
