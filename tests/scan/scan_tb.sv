`timescale 1ns/10ps

// Scan shift and capture through every chain of the netlists. We load a
// random pattern into all chains, capture once and shift the captured bits
// out while a second pattern flushes through behind them. The chain tables
// come from the flow's chain lists. SCAN_LANE selects the lane netlist alone,
// otherwise the top runs with its four lane netlists and the shift stagger.
// At the top each chain sees its bit only on its own group's pulse and the
// inverse on the other two, so a group that shifts in the wrong slot loads
// the inverse.
module scan_tb;

  `include "scan_chains.svh"

`ifdef SCAN_LANE
  localparam int PULSES_PER_BIT = 1;
`else
  localparam int PULSES_PER_BIT = 3;
`endif
  localparam realtime PERIOD = 20ns;

  // Test pins
  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef SCAN_LANE
  logic        rst_n = 1'b1;
  logic [1:0]  lane_id;
  logic        freeze;
  logic        iss_ex_valid;
  logic [4:0]  iss_ex_op;
  logic [1:0]  iss_ex_sew;
  logic [1:0]  iss_ex_bank;
  logic [5:0]  iss_ex_vs2_word;
  logic [5:0]  iss_ex_vs1_word;
  logic [5:0]  iss_ex_vd_word;
  logic [1:0]  iss_ex_vs2_sel;
  logic [2:0]  iss_ex_vs1_sel;
  logic [1:0]  iss_ex_vd_sel;
  logic [31:0] iss_ex_scalar;
  logic [5:0]  iss_ex_row_bytes;
  logic        iss_ex_wr_late;
  logic        iss_ld_valid;
  logic [1:0]  iss_ld_bank;
  logic [5:0]  iss_ld_word;
  logic [5:0]  iss_ld_row_bytes;
  logic [63:0] ld_data;
  logic        iss_st_valid;
  logic [1:0]  iss_st_bank;
  logic [5:0]  iss_st_word;
  logic        iss_st_sel;
  logic [5:0]  iss_st_row_bytes;
  wire         st_valid;
  wire  [63:0] st_data;
  wire  [7:0]  st_strb;
  logic        st_pop;
  logic        cfg_table_we;
  logic [3:0]  cfg_table_addr;
  logic [15:0] cfg_table_data;
  logic        cfg_bist_start;
  logic [6:0]  cfg_bist_backgrounds;
  wire         bist_busy;
  wire         bist_done;
  wire         bist_fail;
  wire  [23:0] bist_fail_info;

  vpu_lane dut (
    .clk (scan_clk),
    .*
  );

  task automatic drive_inputs();
    {lane_id, freeze, iss_ex_valid, iss_ex_op, iss_ex_sew, iss_ex_bank} = 13'($urandom);
    {iss_ex_vs2_word, iss_ex_vs1_word, iss_ex_vd_word, iss_ex_vs2_sel, iss_ex_vs1_sel} = 23'($urandom);
    {iss_ex_vd_sel, iss_ex_row_bytes, iss_ex_wr_late, iss_ld_valid, iss_ld_bank, iss_ld_word} = 18'($urandom);
    iss_ex_scalar = $urandom;
    ld_data = {$urandom, $urandom};
    {iss_ld_row_bytes, iss_st_valid, iss_st_bank, iss_st_word, iss_st_sel, iss_st_row_bytes} = 22'($urandom);
    {st_pop, cfg_table_we, cfg_table_addr, cfg_table_data} = 22'($urandom);
    {cfg_bist_start, cfg_bist_backgrounds} = 8'($urandom);
  endtask
`else
  // Functional clocks stay low in test mode, and the tester holds both resets
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         disp_valid;
  wire          disp_ready;
  logic [95:0]  disp_data;
  wire          ldq_valid;
  logic         ldq_ready;
  wire  [31:0]  ldq_addr;
  logic         ldr_valid;
  wire          ldr_ready;
  logic [255:0] ldr_data;
  wire          st_valid;
  logic         st_ready;
  wire  [31:0]  st_addr;
  wire  [255:0] st_data;
  wire  [31:0]  st_strb;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  esker_vpu dut (.*);

  task automatic drive_inputs();
    {disp_valid, ldq_ready, ldr_valid, st_ready, ahb_hsel, ahb_htrans, ahb_hwrite} = 8'($urandom);
    disp_data = {$urandom, $urandom, $urandom};
    for (int word = 0; word < 8; word++) begin
      ldr_data[32*word +: 32] = $urandom;
    end
    ahb_haddr = $urandom;
    {ahb_hsize, ahb_hburst, ahb_hprot, ahb_hready} = 11'($urandom);
    ahb_hwdata = $urandom;
  endtask
`endif

  // Misses
  int load_misses = 0;
  int unknown_captures = 0;
  int capture_misses = 0;
  int captured_changes = 0;
  int unload_misses = 0;
  int enable_faults = 0;

  // SRAM enables
  // Test mode gates them in the wrapper, so they must be low from the first
  // step on, X included.
  always @(macro_enables or posedge scan_clk) begin
    if ($realtime > 0 && macro_enables !== '0) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enables[3*macro +: 3] !== 3'b000 && enable_faults < 20) begin
          $display("scan_tb: %0t SRAM %s A_MEN, A_BIST_MEN, A_BIST_EN = %b", $realtime, MACRO_NAME[macro],
                   macro_enables[3*macro +: 3]);
        end
      end
      enable_faults++;
    end
  end

  // Clocking
  task automatic idle();
    #(PERIOD);
  endtask

  task automatic pulse();
    #(PERIOD / 4);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
    #(PERIOD / 4);
  endtask

  // One bit into every chain, with the outputs seen before it
  task automatic shift(input logic [PORTS-1:0] bits, output logic [PORTS-1:0] seen);
    seen = scan_out;
    for (int slot = 0; slot < PULSES_PER_BIT; slot++) begin
      scan_in = bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_IN[chain]] = bits[CHAIN_IN[chain]] ^ (CHAIN_SLOT[chain] != slot);
      end
      pulse();
    end
  endtask

  logic load_bits [CHAINS][LONGEST];
  logic flush_bits [CHAINS][2*LONGEST];
  logic [LONGEST-1:0] expected [CHAINS];

  initial begin
    logic [PORTS-1:0] bits;
    logic [PORTS-1:0] seen;
    int miss_reported [CHAINS];
    string activity_file;
    bit activity;

    $timeformat(-9, 2, " ns", 0);
    activity = $value$plusargs("shift_vcd=%s", activity_file);
    if (activity) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
      $dumpoff;
    end
    drive_inputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      miss_reported[chain] = 0;
      for (int step = 0; step < LONGEST; step++) begin
        load_bits[chain][step] = 1'($urandom);
      end
      for (int step = 0; step < 2 * LONGEST; step++) begin
        flush_bits[chain][step] = 1'($urandom);
      end
    end
    $display("scan_tb: %0d chains, %0d flops, %0d SRAMs, %0d pulses a bit", CHAINS, FLOPS, MACROS, PULSES_PER_BIT);

    // Load
    idle();
    idle();
    scan_en = 1'b1;
    idle();
    for (int step = 0; step < LONGEST; step++) begin
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[CHAIN_IN[chain]] = load_bits[chain][step];
      end
      shift(bits, seen);
    end

    // Every flop must now hold its bit of the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_q[chain][position] !== load_bits[chain][LONGEST-1-position]) begin
          if (load_misses < 20) begin
            $display("scan_tb: load of chain %0d (scan_in[%0d]) position %0d holds %b, not %b", chain, CHAIN_IN[chain],
                     position, flop_q[chain][position], load_bits[chain][LONGEST-1-position]);
          end
          load_misses++;
        end
      end
    end

    // Capture
    idle();
    scan_en = 1'b0;
    idle();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        // A flop behind a closed clock gate keeps its bit
        case (flop_open[chain][position])
          1'b1: expected[chain][position] = flop_d[chain][position];
          1'b0: expected[chain][position] = flop_q[chain][position];
          default: expected[chain][position] = 1'bx;
        endcase
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        captured_changes += int'(expected[chain][position] !== flop_q[chain][position]);
        if ($isunknown(expected[chain][position])) begin
          if (unknown_captures < 20) begin
            $display("scan_tb: chain %0d position %0d would capture X", chain, position);
          end
          unknown_captures++;
        end
      end
    end
    pulse();
    idle();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_q[chain][position] !== expected[chain][position]) begin
          if (capture_misses < 20) begin
            $display("scan_tb: capture of chain %0d position %0d holds %b, not %b", chain, position,
                     flop_q[chain][position], expected[chain][position]);
          end
          capture_misses++;
        end
      end
    end
    scan_en = 1'b1;
    idle();

    // Unload behind a flush pattern
    // The activity of the shift is taken here, where every flop holds a
    // known value.
    if (activity) begin
      $dumpon;
    end
    for (int step = 0; step < 2 * LONGEST; step++) begin
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[CHAIN_IN[chain]] = flush_bits[chain][step];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        want = step < CHAIN_LENGTH[chain] ? expected[chain][CHAIN_LENGTH[chain]-1-step]
                                          : flush_bits[chain][step-CHAIN_LENGTH[chain]];
        if (seen[CHAIN_OUT[chain]] !== want) begin
          if (miss_reported[chain] == 0) begin
            $display("scan_tb: chain %0d (scan_in[%0d], scan_out[%0d], %0d flops) shows %b at step %0d, not %b",
                     chain, CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain], seen[CHAIN_OUT[chain]], step,
                     want);
          end
          miss_reported[chain]++;
          unload_misses++;
        end
      end
    end
    if (activity) begin
      $dumpoff;
      $dumpflush;
    end
    idle();
    scan_en = 1'b0;
    idle();

    $display("scan_tb: capture changed %0d of %0d flops", captured_changes, FLOPS);
    $display("scan_tb: load misses %0d, unknown captures %0d, capture misses %0d, unload misses %0d, SRAM enable faults %0d",
             load_misses, unknown_captures, capture_misses, unload_misses, enable_faults);
    if (load_misses + unknown_captures + capture_misses + unload_misses + enable_faults == 0) begin
      $display("scan_tb: PASS");
    end else begin
      $display("scan_tb: FAIL");
      $error("scan_tb missed");
    end
    $finish;
  end

endmodule
