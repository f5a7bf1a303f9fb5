--- a/rtl/vpu_ahb_regs.sv
+++ b/rtl/vpu_ahb_regs.sv
@@ -3,7 +3,9 @@
 // through a toggle request and acknowledge pair, which holds the bus with
 // wait states until the core side has answered. Refused accesses, and every
 // core-domain access while the core domain is in reset, end in the two-cycle
-// ERROR response.
+// ERROR response. A core reset sets the march table's copy here to March C-,
+// and the core side then writes the same table to the lanes, whose own tables
+// have no reset, before it answers its first request.
 
 module vpu_ahb_regs (
   input  logic         fabric_clk,
@@ -60,6 +62,13 @@
   // cycles before bist_busy takes over.
   localparam logic [2:0] START_HOLD = 3'd4;
 
+  // March table after a core reset
+  // March C-: w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), r0
+  localparam logic [15:0] RESET_TABLE [16] = '{
+    16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000, 16'h0000, 16'h0000,
+    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
+  };
+
   // Fabric side
 
   typedef enum logic [2:0] {
@@ -291,7 +300,10 @@
     .q     (request_sync)
   );
 
-  assign request_arrived = request_sync ^ request_seen;
+  // No request is taken until the table push has ended.
+  logic push_done;
+
+  assign request_arrived = (request_sync ^ request_seen) & push_done;
 
   // Each access is made one cycle after its request arrives. A write of
   // BIST_CTRL closes dispatch in that cycle, so that an instruction that
@@ -352,6 +364,24 @@
   assign write_load_lead = access_go & request_write & access_load_lead & !refused;
   assign write_march = access_go & request_write & access_march & !refused;
 
+  // Table push
+  // The lanes leave reset two cycles after this side, so the push waits for
+  // 16 cycles and then writes entries 0 to 15, one a cycle.
+  logic [4:0] push_count;
+  logic       push_write;
+
+  assign push_write = !push_done & push_count[4];
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      push_count <= '0;
+      push_done <= 1'b0;
+    end else if (!push_done) begin
+      push_count <= push_count + 5'd1;
+      push_done <= &push_count;
+    end
+  end
+
   // Core registers
   logic [15:0] march_table [16];
   logic [6:0]  backgrounds;
@@ -373,7 +403,7 @@
       clear_illegal <= write_status & request_data[1];
       clear_misaligned <= write_status & request_data[2];
       cfg_bist_start <= write_bist_ctrl & request_data[0];
-      cfg_table_we <= write_march;
+      cfg_table_we <= write_march | push_write;
       all_done_last <= all_done;
 
       if (start_hold != 3'd0) begin
@@ -405,13 +435,16 @@
       if (write_march) begin
         cfg_table_addr <= request_word[3:0];
         cfg_table_data <= request_data[15:0];
+      end else if (push_write) begin
+        cfg_table_addr <= push_count[3:0];
+        cfg_table_data <= RESET_TABLE[push_count[3:0]];
       end
     end
   end
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      march_table <= '{default: '0};
+      march_table <= RESET_TABLE;
     end else if (write_march) begin
       march_table[request_word[3:0]] <= request_data[15:0];
     end
@@ -470,7 +503,7 @@
       response_data <= '0;
       response_error <= 1'b0;
     end else begin
-      request_seen <= request_sync;
+      request_seen <= request_seen ^ request_arrived;
       access_go <= request_arrived;
       if (access_go) begin
         ack_toggle <= ~ack_toggle;
