--- a/tb/esker_vpu_tb.sv
+++ b/tb/esker_vpu_tb.sv
@@ -1363,6 +1363,382 @@
     finish_test();
   endtask
 
+  // March table across resets
+  // A core reset sets the read-back copy to March C- and then writes it to the lanes, whose own tables have no
+  // reset. Core-domain accesses wait until that push has ended, 32 core cycles after the core domain leaves
+  // reset. The bench's own tables have other lengths, so the length of a march on one background tells which
+  // table the lanes ran.
+  typedef bit [15:0] march_table_t [16];
+  typedef enum int {RESET_CORE, RESET_BOTH, RESET_FABRIC} reset_kind_t;
+
+  localparam int PUSH_CYCLES = 32;
+  localparam int LAST_PUSH_EDGE = 24;
+  localparam int WRITE_OFFSETS = 24;
+  localparam int MARCH_RESET_CYCLE = 200;
+  localparam int FIRST_ACCESS_EDGES = 5;
+
+  // Release 1.2 answers ERROR to an address phase up to the fourth fabric edge after the core reset, while the
+  // release reaches the fabric side. The ECO keeps that, so ERROR from the fifth edge on is a fault.
+  localparam int ERROR_EDGES = 4;
+
+  localparam march_table_t MARCH_C_MINUS = '{16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000, 16'h0000,
+      16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+
+  // w1, down (r1, w0), up (r0, w1, r1), then words that no run reads. Every word differs from March C-'s, and a
+  // march that mixes the two fails.
+  localparam march_table_t SHORT_MARCH = '{16'h0003, 16'h5011, 16'hA058, 16'h3C03, 16'h3C04, 16'h3C05, 16'h3C06,
+      16'h3C07, 16'h3C08, 16'h3C09, 16'h3C0A, 16'h3C0B, 16'h3C0C, 16'h3C0D, 16'h3C0E, 16'h3C0F};
+
+  // Sixteen elements of a write and a read, in both orders and polarities
+  localparam march_table_t LONG_MARCH = '{16'h1002, 16'h100B, 16'h5002, 16'h500B, 16'h1002, 16'h100B, 16'h5002,
+      16'h500B, 16'h1002, 16'h100B, 16'h5002, 16'h500B, 16'h1002, 16'h100B, 16'h5002, 16'hD00B};
+
+  // Element 2 as written during a reset: down (r1, w0, r0) or up (r1, w0), either one the last element
+  localparam int WRITTEN_ELEMENT = 2;
+  localparam bit [15:0] END_DOWN = 16'hE011;
+  localparam bit [15:0] END_UP = 16'h9011;
+
+  int march_runs = 0;
+  int last_error_edge = -1;
+  longint earliest_answer = -1;
+
+  function automatic string reset_name(reset_kind_t kind);
+    return kind == RESET_CORE ? "the core reset" : kind == RESET_BOTH ? "both resets" : "the fabric reset";
+  endfunction
+
+  function automatic int march_operations(march_table_t words);
+    int operations;
+    operations = 0;
+    foreach (words[k]) begin
+      operations += int'(words[k][13:12]) + 1;
+      if (words[k][15])
+        break;
+    end
+    return operations;
+  endfunction
+
+  // On good memory a march passes when each read follows a write of its own polarity
+  function automatic bit march_passes(march_table_t words);
+    int written;
+    bit [2:0] operation;
+    written = -1;
+    foreach (words[k]) begin
+      for (int step = 0; step <= int'(words[k][13:12]); step++) begin
+        operation = words[k][3 * step +: 3];
+        if (operation[2:1] == 2'b01)
+          written = int'(operation[0]);
+        else if (operation[2:1] == 2'b00 && written != int'(operation[0]))
+          return 0;
+      end
+      if (words[k][15])
+        break;
+    end
+    return 1;
+  endfunction
+
+  function automatic string table_text(march_table_t words);
+    string text;
+    text = "";
+    foreach (words[k])
+      text = {text, $sformatf(" %h", words[k])};
+    return text;
+  endfunction
+
+  function automatic bit same_table(march_table_t left, march_table_t right);
+    foreach (left[k])
+      if (left[k] !== right[k])
+        return 0;
+    return 1;
+  endfunction
+
+  task automatic write_march_table(input march_table_t words);
+    for (int k = 0; k < 16; k++)
+      ahb_write(REG_MARCH0 + 8'(4 * k), {16'h0, words[k]});
+  endtask
+
+  task automatic read_march_table(output march_table_t words);
+    bit [31:0] data;
+    bit error_response;
+    bit aborted;
+    for (int k = 0; k < 16; k++) begin
+      ahb_access(0, REG_MARCH0 + 8'(4 * k), 0, data, error_response, aborted);
+      if (error_response || aborted)
+        report_error($sformatf("AHB read of MARCH%0d answered ERROR", k));
+      else if (data[31:16] !== 16'h0)
+        report_error($sformatf("MARCH%0d reads %h, with bits above 15 set", k, data));
+      words[k] = data[15:0];
+    end
+  endtask
+
+  task automatic assert_resets(input reset_kind_t kind);
+    if (kind != RESET_FABRIC)
+      core_rst_n = 1'b0;
+    if (kind != RESET_CORE)
+      fabric_rst_n = 1'b0;
+    if (kind != RESET_FABRIC)
+      forget_core_state();
+  endtask
+
+  // The window is that of check_bist_length
+  task automatic check_march_length(input string after, input longint elapsed, input march_table_t words, input string source);
+    int expected;
+    expected = march_operations(words) * BANK_WORDS + 6;
+    if (elapsed < expected - 4 || elapsed > expected + 40)
+      report_error($sformatf("march table read-back miss after %s: the lanes ran a march of %0d cycles, %s takes %0d",
+                             after, elapsed, source, expected));
+  endtask
+
+  task automatic wait_march(input string after, input longint started);
+    bit [31:0] status;
+    do begin
+      ahb_read(REG_STATUS, status);
+      if (cycle - started > 64 * BANK_WORDS + 200)
+        stop_run($sformatf("the march after %s never finishes", after));
+    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
+  endtask
+
+  // The lanes' table on one background, each run on the next one
+  task automatic run_march(input string after, input march_table_t words);
+    longint started;
+    wait_idle();
+    ahb_write(REG_BIST_CTRL, 32'(2 << (march_runs % BACKGROUNDS)) | 32'h1);
+    started = cycle;
+    march_runs++;
+    wait_march(after, started);
+    check_march_length(after, cycle - started, words, "the table read back");
+    if (march_passes(words))
+      check_bist_pass();
+  endtask
+
+  // Every word read back, against the table that the resets leave or, where a write was in flight, that table
+  // with the write. The lanes must then run what was read, without a write of the table in between.
+  task automatic check_march_table(input string after, input march_table_t expected, input march_table_t other,
+                                   input bit other_allowed);
+    march_table_t words;
+    read_march_table(words);
+    if (!same_table(words, expected) && !(other_allowed && same_table(words, other)))
+      report_error($sformatf("march table read-back miss after %s: MARCH0..15 read%s, expected%s%s", after,
+                             table_text(words), table_text(expected), other_allowed ? {" or", table_text(other)} : ""));
+    run_march(after, words);
+  endtask
+
+  task automatic check_left_table(input string after, input march_table_t expected);
+    check_march_table(after, expected, expected, 0);
+  endtask
+
+  // Shortest resets, asserted half a nanosecond after a fabric edge, and the first access to MARCH2 after them.
+  // Its address phase comes at fabric edge `edges` + 1 after the release. A core-domain access must then either
+  // get ERROR, while the core domain can still be in reset, or wait for the end of the push and complete.
+  task automatic pulse_with_access(input reset_kind_t kind, input int edges, input bit write, input bit [15:0] value,
+                                   input march_table_t left, output bit written);
+    bit [31:0] data;
+    bit error_response;
+    bit aborted;
+    longint released;
+    string what;
+    released = 0;
+    @(ahb_edge);
+    #0.5;
+    assert_resets(kind);
+    fork
+      begin
+        #(RESET_NS);
+        core_rst_n = 1'b1;
+        fabric_rst_n = 1'b1;
+        released = cycle;
+      end
+      begin
+        repeat (15 + edges) @(ahb_edge);
+        ahb_access(write, REG_MARCH0 + 8'(4 * WRITTEN_ELEMENT), {16'h0, value}, data, error_response, aborted);
+      end
+    join
+    what = $sformatf("%s of MARCH%0d at fabric edge %0d after %s", write ? "write" : "read", WRITTEN_ELEMENT, edges + 1,
+                     reset_name(kind));
+    written = write && !error_response && !aborted;
+    if (error_response && edges > last_error_edge)
+      last_error_edge = edges;
+    if (!error_response && !aborted && kind != RESET_FABRIC && (earliest_answer < 0 || cycle - released < earliest_answer))
+      earliest_answer = cycle - released;
+
+    if (aborted)
+      report_error($sformatf("the %s was never answered", what));
+    else if (error_response && edges >= ERROR_EDGES)
+      report_error($sformatf("the %s was answered ERROR with the core domain out of reset", what));
+    else if (!error_response && kind != RESET_FABRIC && cycle - released < PUSH_CYCLES)
+      report_error($sformatf("the %s was answered %0d core cycles after the release, before the table push had ended", what,
+                             cycle - released));
+    else if (!error_response && !write && data !== {16'h0, left[WRITTEN_ELEMENT]})
+      report_error($sformatf("march table read-back miss: the %s gives %h, expected %h", what, data, left[WRITTEN_ELEMENT]));
+  endtask
+
+  function automatic march_table_t with_element(march_table_t words, bit [15:0] value, int element = WRITTEN_ELEMENT);
+    march_table_t changed;
+    changed = words;
+    changed[element] = value;
+    return changed;
+  endfunction
+
+  // March C- with its last element turned into a plain r0 runs on through words 6 to 15, which the push has
+  // cleared to r0 elements as well. That takes 20 operations and passes, where a stale word of the lanes
+  // would change the length or fail.
+  task automatic check_pushed_tail(input string after);
+    ahb_write(REG_MARCH0 + 8'd20, 32'h0000);
+    check_left_table({after, ", with MARCH5 cleared"}, with_element(MARCH_C_MINUS, 16'h0000, 5));
+  endtask
+
+  // Resets in mid-traffic, with the first access in the push
+  task automatic reset_in_traffic(input reset_kind_t kind, input march_table_t written);
+    march_table_t left;
+    bit unused;
+    string after;
+    after = $sformatf("%s in mid-traffic", reset_name(kind));
+    left = kind == RESET_FABRIC ? written : MARCH_C_MINUS;
+    write_march_table(written);
+    initialize_registers();
+    start_traffic();
+    wait_stores(40);
+    pulse_with_access(kind, FIRST_ACCESS_EDGES, 0, 16'h0, left, unused);
+    wait_idle();
+    if (kind == RESET_FABRIC) begin
+      check_memory();
+      check_state();
+    end
+    check_left_table(after, left);
+    if (kind != RESET_FABRIC)
+      check_pushed_tail(after);
+  endtask
+
+  // Resets in a march. The fabric reset alone leaves the march running, and a table write is still refused.
+  task automatic reset_in_march(input reset_kind_t kind, input march_table_t written);
+    march_table_t left;
+    longint started;
+    bit unused;
+    string after;
+    after = $sformatf("%s in a march", reset_name(kind));
+    left = kind == RESET_FABRIC ? written : MARCH_C_MINUS;
+    write_march_table(written);
+    wait_idle();
+    ahb_write(REG_BIST_CTRL, 32'h03);
+    started = cycle;
+    wait_core(MARCH_RESET_CYCLE);
+    pulse_with_access(kind, FIRST_ACCESS_EDGES, 0, 16'h0, left, unused);
+    if (kind == RESET_FABRIC) begin
+      ahb_expect_error(1, REG_MARCH0 + 8'd4, 32'h1234, "MARCH1 in a march, after a fabric reset");
+      wait_march(after, started);
+      check_march_length(after, cycle - started, written, "the table written");
+      check_bist_pass();
+    end
+    check_left_table(after, left);
+  endtask
+
+  // A reset in every cycle of a write of element 2, which takes effect completely or not at all. An ERROR
+  // response means that it did not, and with the core domain out of reset the write completes.
+  task automatic resets_in_table_write(input reset_kind_t kind, input march_table_t written);
+    march_table_t current;
+    march_table_t left;
+    march_table_t words;
+    bit [15:0] value;
+    bit [31:0] unused;
+    bit error_response;
+    bit aborted;
+    bit allowed;
+    int landed;
+    string after;
+    write_march_table(written);
+    landed = 0;
+    current = written;
+    for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
+      after = $sformatf("%s %0d core cycles into a write of MARCH%0d", reset_name(kind), offset, WRITTEN_ELEMENT);
+      left = kind == RESET_FABRIC ? current : MARCH_C_MINUS;
+      value = left[WRITTEN_ELEMENT] == END_DOWN ? END_UP : END_DOWN;
+      @(ahb_edge);
+      fork
+        ahb_access(1, REG_MARCH0 + 8'(4 * WRITTEN_ELEMENT), {16'h0, value}, unused, error_response, aborted);
+        begin
+          @(ahb_edge);
+          #(offset * core_period_ns + 0.9);
+          assert_resets(kind);
+          #(RESET_NS);
+          core_rst_n = 1'b1;
+          fabric_rst_n = 1'b1;
+        end
+      join
+      if (aborted && kind == RESET_CORE)
+        report_error($sformatf("the write was lost in %s", after));
+      if (error_response && !aborted && kind == RESET_FABRIC)
+        report_error($sformatf("the write was answered ERROR in %s", after));
+      settle_after_reset();
+
+      read_march_table(words);
+      allowed = same_table(words, left) && (error_response || aborted || kind != RESET_FABRIC)
+                || same_table(words, with_element(left, value)) && !error_response;
+      if (!allowed)
+        report_error($sformatf("march table read-back miss after %s answered %s: MARCH0..15 read%s, expected%s or%s", after,
+                               aborted ? "nothing" : error_response ? "ERROR" : "OKAY", table_text(words), table_text(left),
+                               table_text(with_element(left, value))));
+      run_march(after, words);
+      landed += same_table(words, left) ? 0 : 1;
+      current = words;
+    end
+    $display("# writes of MARCH%0d with %s in %0d core cycles of them: %0d took effect", WRITTEN_ELEMENT, reset_name(kind),
+             WRITE_OFFSETS, landed);
+  endtask
+
+  task automatic test_march_resets();
+    march_table_t written;
+    start_run();
+    check_left_table("power-up", MARCH_C_MINUS);
+    check_pushed_tail("power-up");
+    for (int kind = RESET_CORE; kind <= RESET_FABRIC; kind++) begin
+      written = kind == RESET_FABRIC ? LONG_MARCH : SHORT_MARCH;
+      reset_in_traffic(reset_kind_t'(kind), written);
+      reset_in_march(reset_kind_t'(kind), written);
+      resets_in_table_write(reset_kind_t'(kind), written);
+    end
+    initialize_registers();
+    chain(3, 5, 32'h0200, 32'h4000, 9);
+    finish_test();
+  endtask
+
+  // The first access after a core reset, alone and with the fabric reset, in every fabric cycle from the release to
+  // past the end of the push. Writes then show in the lanes' march. The fabric side takes no transfer in the first
+  // two cycles after its own reset, so with both resets the sweep starts at the third.
+  task automatic test_push_window();
+    bit written;
+    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
+      last_error_edge = -1;
+      earliest_answer = -1;
+      for (int edges = kind == RESET_BOTH ? 2 : 0; edges <= LAST_PUSH_EDGE; edges++)
+        for (int write = 0; write < 2; write++) begin
+          pulse_with_access(reset_kind_t'(kind), edges, write[0], END_DOWN, MARCH_C_MINUS, written);
+          if (write)
+            check_march_table($sformatf("a write at fabric edge %0d after %s", edges + 1, reset_name(reset_kind_t'(kind))),
+                              written ? with_element(MARCH_C_MINUS, END_DOWN) : MARCH_C_MINUS, MARCH_C_MINUS, 0);
+        end
+      $display("# first access after %s: ERROR up to fabric edge %0d, OKAY %0d core cycles after the release at the earliest",
+               reset_name(reset_kind_t'(kind)), last_error_edge + 1, earliest_answer);
+    end
+
+    // A core reset in the push of another
+    for (int delay = 4; delay < PUSH_CYCLES; delay += 13) begin
+      write_march_table(SHORT_MARCH);
+      core_rst_n = 1'b0;
+      forget_core_state();
+      #(RESET_NS);
+      core_rst_n = 1'b1;
+      wait_core(delay);
+      core_rst_n = 1'b0;
+      forget_core_state();
+      #(RESET_NS);
+      core_rst_n = 1'b1;
+      settle_after_reset();
+      check_left_table($sformatf("a core reset %0d cycles into the push of another", delay), MARCH_C_MINUS);
+    end
+    initialize_registers();
+    chain(1, 2, 32'h0100, 32'h4000, 3);
+    finish_test();
+  endtask
+
   // Dropped instructions set a sticky flag and change nothing else
   task automatic expect_dropped(input bit [31:0] instruction, input bit [31:0] rs1_value, input bit [31:0] rs2_value,
                                 input int flag, input string what);
@@ -2092,6 +2468,7 @@
   task automatic test_scan();
     longint started;
     bit chained;
+    march_table_t words;
     test_mode = 1'b1;
     mission_clocks = 0;
     start_run();
@@ -2110,6 +2487,13 @@
       shift_window(SHIFT_PULSES[round]);
       start_run();
       ahb_check(REG_SCRATCH, 0);
+
+      // The reset after the window pushes March C- over the scan data in the copy and the lanes' tables. A
+      // march in test mode reads the SRAM's write bypass, so the lanes' side is left to the bist run.
+      read_march_table(words);
+      if (!same_table(words, MARCH_C_MINUS))
+        report_error($sformatf("march table read-back miss after the reset that follows shift window %0d: MARCH0..15 read%s",
+                               round, table_text(words)));
       scan_program(round + 1);
     end
 
@@ -2385,10 +2769,15 @@
       test_resets();
       test_store_reset();
     end
-    else if (test_name == "ahb_reset")
+    else if (test_name == "ahb_reset") begin
       test_ahb_reset();
-    else if (test_name == "bist")
+      test_push_window();
+    end
+    else if (test_name == "bist") begin
+      test_march_resets();
+      forget_core_state();
       test_bist();
+    end
     else if (test_name == "illegal")
       test_illegal();
     else if (test_name == "models")
