// Test clocking and reset control for the five scan groups (the top and the
// four lanes). In functional modes every group runs on core_clk, and the top
// also on fabric_clk. In shift the groups take scan_clk in three slots on
// successive pulses, lanes 0 and 2 in slot A, lanes 1 and 3 in slot B and the
// top alone in slot C, and the second lane of a slot takes it through a delay
// line. In capture the slot gates and delay lines are bypassed so that all
// groups take the same pulse.

module vpu_test_ctrl #(
  // Eleven cells a tap. The second lane of a slot must rise 2 ns after the
  // first at the fast corner (10 cells or more), and fall 2 ns before the next
  // slot rises at the slow corner with a 10 ns high time (12 cells or fewer).
  parameter int STAGGER_CELLS = 11
) (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  output logic       top_core_clk,
  output logic       top_fabric_clk,
  output logic [3:0] lane_clk,
  output logic       core_rst_sync_n,
  output logic       fabric_rst_sync_n
);

  // Slot counter
  // The counter runs on the pad clock and is not on a scan chain. It is held
  // clear while scan_en is low, so the first shift pulse goes to slot A.
  logic [1:0] slot;

  always_ff @(posedge scan_clk or negedge scan_en) begin
    if (!scan_en) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Slot gates
  logic slot_a_clk;
  logic slot_b_clk;
  logic slot_c_clk;

  vpu_clock_gate u_gate_slot_a (
    .clk         (scan_clk),
    .enable      (slot == 2'd0),
    .test_enable (1'b0),
    .gated_clk   (slot_a_clk)
  );

  vpu_clock_gate u_gate_slot_b (
    .clk         (scan_clk),
    .enable      (slot == 2'd1),
    .test_enable (1'b0),
    .gated_clk   (slot_b_clk)
  );

  vpu_clock_gate u_gate_slot_c (
    .clk         (scan_clk),
    .enable      (slot == 2'd2),
    .test_enable (1'b0),
    .gated_clk   (slot_c_clk)
  );

  // Delay line taps
  logic slot_a_tap1;
  logic slot_b_tap1;

  vpu_clock_delay #(.CELLS(STAGGER_CELLS)) u_delay_slot_a1 (
    .clk_in  (slot_a_clk),
    .clk_out (slot_a_tap1)
  );

  vpu_clock_delay #(.CELLS(STAGGER_CELLS)) u_delay_slot_b1 (
    .clk_in  (slot_b_clk),
    .clk_out (slot_b_tap1)
  );

  // Capture bypass
  // scan_en selects between the aligned pad clock and the staggered taps.
  // It only changes after scan_clk has been low for a full period, when
  // every input of these muxes is low.
  logic scan_clk_top;
  logic scan_clk_lane0;
  logic scan_clk_lane1;
  logic scan_clk_lane2;
  logic scan_clk_lane3;

  vpu_clock_mux u_stagger_top (
    .clk0    (scan_clk),
    .clk1    (slot_c_clk),
    .select  (scan_en),
    .clk_out (scan_clk_top)
  );

  vpu_clock_mux u_stagger_lane0 (
    .clk0    (scan_clk),
    .clk1    (slot_a_clk),
    .select  (scan_en),
    .clk_out (scan_clk_lane0)
  );

  vpu_clock_mux u_stagger_lane1 (
    .clk0    (scan_clk),
    .clk1    (slot_b_clk),
    .select  (scan_en),
    .clk_out (scan_clk_lane1)
  );

  vpu_clock_mux u_stagger_lane2 (
    .clk0    (scan_clk),
    .clk1    (slot_a_tap1),
    .select  (scan_en),
    .clk_out (scan_clk_lane2)
  );

  vpu_clock_mux u_stagger_lane3 (
    .clk0    (scan_clk),
    .clk1    (slot_b_tap1),
    .select  (scan_en),
    .clk_out (scan_clk_lane3)
  );

  // Group clock muxes
  vpu_clock_mux u_mux_top_core (
    .clk0    (core_clk),
    .clk1    (scan_clk_top),
    .select  (test_mode),
    .clk_out (top_core_clk)
  );

  vpu_clock_mux u_mux_top_fabric (
    .clk0    (fabric_clk),
    .clk1    (scan_clk_top),
    .select  (test_mode),
    .clk_out (top_fabric_clk)
  );

  vpu_clock_mux u_mux_lane0 (
    .clk0    (core_clk),
    .clk1    (scan_clk_lane0),
    .select  (test_mode),
    .clk_out (lane_clk[0])
  );

  vpu_clock_mux u_mux_lane1 (
    .clk0    (core_clk),
    .clk1    (scan_clk_lane1),
    .select  (test_mode),
    .clk_out (lane_clk[1])
  );

  vpu_clock_mux u_mux_lane2 (
    .clk0    (core_clk),
    .clk1    (scan_clk_lane2),
    .select  (test_mode),
    .clk_out (lane_clk[2])
  );

  vpu_clock_mux u_mux_lane3 (
    .clk0    (core_clk),
    .clk1    (scan_clk_lane3),
    .select  (test_mode),
    .clk_out (lane_clk[3])
  );

  // Domain resets
  vpu_reset_sync u_core_reset_sync (
    .clk        (top_core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  vpu_reset_sync u_fabric_reset_sync (
    .clk        (top_fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

endmodule
