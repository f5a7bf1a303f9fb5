`timescale 1ns/10ps

// Directed runs of the top's RTL for mutants that the testbench leaves alive
module mutant_tb;

  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime FABRIC_PERIOD = 13.33ns;
  localparam int MEMORY_LATENCY = 2;
  localparam int IDLE_LIMIT = 20000;

  // Register offsets and STATUS bits
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h20;
  localparam logic [7:0] REG_MARCH0 = 8'h40;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_BIST_DONE = 4;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  wire          disp_ready;
  logic [95:0]  disp_data = '0;
  wire          ldq_valid;
  logic         ldq_ready = 1'b0;
  wire  [31:0]  ldq_addr;
  logic         ldr_valid = 1'b0;
  wire          ldr_ready;
  logic [255:0] ldr_data = '0;
  wire          st_valid;
  logic         st_ready = 1'b0;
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

  int faults = 0;

  function automatic void miss(input string text);
    $display("mutant_tb: %s", text);
    faults++;
  endfunction

  // TCM
  // Always ready, and every request returns its line MEMORY_LATENCY cycles after it is taken.
  // Bytes never written read as a pattern of their address.
  logic [7:0] written [int unsigned];

  function automatic logic [7:0] memory_byte(input int unsigned address);
    if (written.exists(address)) begin
      return written[address];
    end
    return 8'(address * 13 + (address >> 8));
  endfunction

  typedef struct {
    logic [255:0] data;
    longint       due;
  } line_return_t;

  line_return_t returns [$];
  longint cycle = 0;
  longint request_cycles [$];
  longint beat_cycles [$];
  int disp_ready_low = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      returns.delete();
      ldq_ready <= 1'b0;
      ldr_valid <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      if (ldq_valid === 1'b1 && ldq_ready) begin
        line_return_t entry;
        for (int b = 0; b < 32; b++) begin
          entry.data[8 * b +: 8] = memory_byte(ldq_addr + b);
        end
        entry.due = cycle + MEMORY_LATENCY - 1;
        returns.push_back(entry);
        request_cycles.push_back(cycle);
      end
      if (ldr_valid && ldr_ready === 1'b1) begin
        void'(returns.pop_front());
      end
      if (st_valid === 1'b1 && st_ready) begin
        for (int b = 0; b < 32; b++) begin
          if (st_strb[b]) begin
            written[st_addr + b] = st_data[8 * b +: 8];
          end
        end
        beat_cycles.push_back(cycle);
      end
      if (disp_ready !== 1'b1) begin
        disp_ready_low++;
      end

      if (ldr_valid && ldr_ready !== 1'b1) begin
        ldr_valid <= 1'b1;
      end else if (returns.size() != 0 && returns[0].due <= cycle) begin
        ldr_valid <= 1'b1;
        ldr_data <= returns[0].data;
      end else begin
        ldr_valid <= 1'b0;
      end
      ldq_ready <= 1'b1;
      st_ready <= 1'b1;
    end
  end

  // Dispatch, driven after the falling edge and taken at the rising edge
  task automatic push(input logic [31:0] instruction, input logic [31:0] rs1_value = 0);
    @(negedge core_clk);
    disp_valid = 1'b1;
    disp_data = {32'h0, rs1_value, instruction};
    do @(posedge core_clk); while (disp_ready !== 1'b1);
    @(negedge core_clk);
    disp_valid = 1'b0;
  endtask

  // Encodings, with rs1 as x11 and its value in disp_data
  function automatic logic [31:0] vsetvli_sew8(input logic [1:0] lmul);
    return {1'b0, 11'(lmul), 5'd11, 3'b111, 5'd14, 7'h57};
  endfunction

  function automatic logic [31:0] unit_stride_sew8(input logic store, input logic [4:0] register);
    return {4'd0, 2'b00, 1'b1, 5'd0, 5'd11, 3'b000, register, store ? 7'h27 : 7'h07};
  endfunction

  function automatic logic [31:0] vadd_vi(input logic [4:0] vd, input logic [4:0] vs2, input logic [4:0] immediate);
    return {6'b000000, 1'b1, vs2, immediate, 3'b011, vd, 7'h57};
  endfunction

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
      miss($sformatf("%s of 0x%02h answered with hresp %b after %0d cycles", write ? "write" : "read", offset,
                     ahb_hresp, waited));
    end
  endtask

  task automatic ahb_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, offset, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data);
    ahb_access(1'b0, offset, 32'h0, data);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      repeat (50) @(posedge core_clk);
      ahb_read(REG_STATUS, status);
    end while (status[STATUS_BUSY] !== 1'b0 && cycle - start < IDLE_LIMIT);
    if (status[STATUS_BUSY] !== 1'b0) begin
      miss($sformatf("STATUS still busy after %0d cycles", IDLE_LIMIT));
    end
  endtask

  // First failure of a march
  // The table writes the background and reads its inverse, so every bank fails at the first
  // read, at address 0 of element 1.
  task automatic test_fail_address();
    logic [31:0] status;
    logic [31:0] record;
    ahb_write(REG_MARCH0, 32'h0002);
    ahb_write(REG_MARCH0 + 8'd4, 32'h8001);
    ahb_write(REG_BIST_CTRL, 32'h03);
    do begin
      #1000ns;
      ahb_read(REG_STATUS, status);
    end while (status[STATUS_BIST_DONE] !== 1'b1 && $realtime < 100us);
    if (status[11:8] !== 4'hF) begin
      miss($sformatf("STATUS %h, every lane must fail", status));
    end
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(REG_BIST_FAIL0 + 8'(4 * lane), record);
      $display("mutant_tb: BIST_FAIL%0d %h", lane, record);
      if (record !== 32'h8000_1000) begin
        miss($sformatf("BIST_FAIL%0d reads %h, address %0d, where 80001000 is due", lane, record, record[21:16]));
      end
    end
  endtask

  // Dispatch around accesses of BIST_CTRL
  // Only a write closes dispatch, for the one cycle in which it is checked.
  task automatic test_bist_ctrl_read();
    logic [31:0] value;
    repeat (20) @(posedge core_clk);
    disp_ready_low = 0;
    for (int k = 0; k < 4; k++) begin
      ahb_read(REG_BIST_CTRL, value);
    end
    repeat (10) @(posedge core_clk);
    if (disp_ready_low != 0) begin
      miss($sformatf("disp_ready low for %0d cycles over four reads of BIST_CTRL", disp_ready_low));
    end
    disp_ready_low = 0;
    ahb_write(REG_BIST_CTRL, 32'h0000_00FE);
    repeat (10) @(posedge core_clk);
    if (disp_ready_low != 1) begin
      miss($sformatf("disp_ready low for %0d cycles over a write of BIST_CTRL without start, 1 is due", disp_ready_low));
    end
  endtask

  // A store above a long load
  // The store shares no line with the load, so its first beat comes before the load's last
  // request. A store inside the load's lines must wait for that request.
  task automatic store_behind_load(input logic [31:0] store_base, output longint first_beat, output longint last_request);
    request_cycles.delete();
    beat_cycles.delete();
    push(vsetvli_sew8(2'd3), 2048);
    push(unit_stride_sew8(1'b0, 5'd0), 32'h0000);
    push(unit_stride_sew8(1'b1, 5'd8), store_base);
    wait_idle();
    first_beat = beat_cycles.size() != 0 ? beat_cycles[0] : -1;
    last_request = request_cycles.size() != 0 ? request_cycles[$] : -1;
    $display("mutant_tb: store at %h, first beat in cycle %0d, last load request in cycle %0d (%0d requests)",
             store_base, first_beat, last_request, request_cycles.size());
    if (request_cycles.size() != 64 || beat_cycles.size() != 64) begin
      miss($sformatf("%0d requests and %0d beats, 64 of each are due", request_cycles.size(), beat_cycles.size()));
    end
  endtask

  task automatic test_store_below_load();
    longint first_beat;
    longint last_request;
    store_behind_load(32'h4000, first_beat, last_request);
    if (!(first_beat < last_request)) begin
      miss("the store above the load waited for the load's last request");
    end
    store_behind_load(32'h0400, first_beat, last_request);
    if (!(first_beat > last_request)) begin
      miss("the store inside the load's lines did not wait for its last request");
    end
  endtask

  // A load that starts far ahead of its row 0
  // The second load waits behind 64 rows on the load channel, so its producer entry counts down
  // from above 128 cycles. Two unrelated vadds hold the start unit until the entry is below 128,
  // and the vadd behind them takes the load's data from the load bypass at the cycle it gives.
  task automatic test_load_time_left();
    int wrong;
    push(vsetvli_sew8(2'd3), 2048);
    push(unit_stride_sew8(1'b0, 5'd0), 32'h0000);
    push(vsetvli_sew8(2'd0), 256);
    push(unit_stride_sew8(1'b0, 5'd8), 32'h1000);
    for (int k = 0; k < 2; k++) begin
      push(vadd_vi(5'(16 + 2 * k), 5'(17 + 2 * k), 5'd1));
    end
    push(vadd_vi(5'd9, 5'd8, 5'd1));
    push(unit_stride_sew8(1'b1, 5'd9), 32'h2000);
    wait_idle();
    wrong = 0;
    for (int unsigned b = 0; b < 256; b++) begin
      if (memory_byte(32'h2000 + b) !== 8'(memory_byte(32'h1000 + b) + 8'd1)) begin
        if (wrong < 4) begin
          $display("mutant_tb: byte %h is %h, %h is due", 32'h2000 + b, memory_byte(32'h2000 + b),
                   8'(memory_byte(32'h1000 + b) + 8'd1));
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      miss($sformatf("%0d of 256 bytes of the vadd's result are wrong", wrong));
    end
  endtask

  initial begin
    string test;
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    #(20 * FABRIC_PERIOD + 1.1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    case (test)
      "fail_address": test_fail_address();
      "bist_ctrl_read": test_bist_ctrl_read();
      "store_below_load": test_store_below_load();
      "load_time_left": test_load_time_left();
      default: miss($sformatf("no run named %s", test));
    endcase

    $display("mutant_tb: %s, faults %0d", test, faults);
    if (faults == 0) begin
      $display("mutant_tb: PASS");
    end else begin
      $display("mutant_tb: FAIL");
      $error("mutant_tb missed");
    end
    $finish;
  end

endmodule
