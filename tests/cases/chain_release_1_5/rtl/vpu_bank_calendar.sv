// Bank-port calendar: four phase rows over the horizon
//
// Bit j of phase row p stands for the lane cycle 1 + j cycles from now, and is set when a
// bank access of phase p is reserved there (a stream of phase p uses bank (t - p) mod 4 in
// cycle t). At 32-bit lanes a stream steps through the banks every second cycle, so there are
// eight phases, and a stream of phase p uses bank (t - p) / 2 mod 4 in the cycles t of p's
// parity. Row c then holds phases 2c and 2c + 1, which never share a cycle. The scheduler hands in a plan one cycle ahead of its check, and the plan is turned
// into phase masks in that cycle. The check is an AND and an OR over the registered masks, and
// its result is registered in the scheduler, so a plan that passes is reserved one cycle after
// its check from a copy of its masks that has shifted along with the calendar. A retry keeps
// the lane cycle of the plan held, one cycle later, which is the same run of bits on the next
// phase, so its masks are the held ones rotated by one phase row.
module vpu_bank_calendar #(
  parameter int LANE_WIDTH = 64,
  localparam int ROW_CYCLES = 64 / LANE_WIDTH,
  localparam int PHASE_BITS = ROW_CYCLES + 1,
  localparam int HORIZON = 64 * ROW_CYCLES + 32,
  localparam int TIME_BITS = $clog2(HORIZON)
) (
  input  logic                  clk,
  // The assertions sample rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  advance,
  // Parity of the cycle, read at 32-bit lanes only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  cycle_odd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  plan_load,
  input  logic                  plan_retry,
  input  logic [TIME_BITS-1:0]  plan_first,
  input  logic [6:0]            plan_rows,
  input  logic [4:0]            plan_streams,
  input  logic [PHASE_BITS-1:0] plan_phase,
  output logic                  collide,
  input  logic                  reserve,
  input  logic                  insert,
  input  logic [PHASE_BITS-1:0] insert_phase,
  output logic                  insert_free
);

  localparam int PHASES = 4 * ROW_CYCLES;
  localparam int SPAN = HORIZON + 16;
  localparam int INSERT_SLOT = 4;

  // Offsets of the plan_streams bits from the lane cycle of each row
  localparam int OFFSET [5] = '{1, 2, 3, 10, 12};

  logic [HORIZON-1:0] phase_row [4];
  logic [HORIZON-1:0] plan_mask [4];
  logic [HORIZON-1:0] fire_mask [4];
  logic               fire_beyond;
  logic [SPAN-1:0]    run;
  logic [SPAN-1:0]    relative [PHASES];
  logic [HORIZON-1:0] mask_next [4];
  logic [HORIZON-1:0] odd_bits;
  logic [1:0]         insert_row;
  logic               plan_beyond;
  logic               plan_beyond_q;
  logic               plan_self_overlap;
  logic [HORIZON-1:0] hit;

  // Run of the plan's rows, one every ROW_CYCLES cycles
  always_comb begin
    int run_end;
    run_end = int'(plan_first) + ROW_CYCLES * int'(plan_rows) - ROW_CYCLES + 1;
    for (int j = 0; j < SPAN; j++) begin
      run[j] = (j + 1 >= int'(plan_first)) && (j + 1 < run_end) && ((j + 1 - int'(plan_first)) % ROW_CYCLES == 0);
    end
  end

  // Streams by phase relative to row 0
  always_comb begin
    for (int k = 0; k < PHASES; k++) begin
      relative[k] = '0;
    end
    for (int s = 0; s < 5; s++) begin
      if (plan_streams[s]) begin
        relative[OFFSET[s] % PHASES] = relative[OFFSET[s] % PHASES] | (run << OFFSET[s]);
      end
    end
  end

  always_comb begin
    plan_beyond = 1'b0;
    for (int c = 0; c < 4; c++) begin
      mask_next[c] = '0;
      for (int half = 0; half < ROW_CYCLES; half++) begin
        logic [PHASE_BITS-1:0] place;
        place = PHASE_BITS'(ROW_CYCLES * c + half) - plan_phase;
        mask_next[c] = mask_next[c] | relative[place][HORIZON-1:0];
      end
    end
    for (int p = 0; p < PHASES; p++) begin
      plan_beyond = plan_beyond || (|relative[p][SPAN-1:HORIZON]);
    end
  end

  // Two streams of one phase must not share a cycle. A .vv operation at 64-bit lanes reads
  // vs1 at offset 2, for example, so its write must not be at offset 10.
  always_comb begin
    plan_self_overlap = 1'b0;
    for (int a = 0; a < 5; a++) begin
      for (int b = a + 1; b < 5; b++) begin
        if (plan_streams[a] && plan_streams[b] && (OFFSET[a] % PHASES == OFFSET[b] % PHASES)) begin
          plan_self_overlap = plan_self_overlap || (|((run << OFFSET[a]) & (run << OFFSET[b])));
        end
      end
    end
  end

  // Bits of odd cycles
  // On a retry a mask moves one phase on. At 32-bit lanes a bit of an even cycle moves from
  // phase 2c to 2c + 1 and stays in its row, and a bit of an odd cycle moves to the next row.
  always_comb begin
    for (int j = 0; j < HORIZON; j++) begin
      odd_bits[j] = ROW_CYCLES == 2 && (1'(j) == cycle_odd);
    end
  end

  assign insert_row = 2'(insert_phase >> (ROW_CYCLES - 1));

  // Check against the registered plan
  always_comb begin
    hit = '0;
    for (int p = 0; p < 4; p++) begin
      hit = hit | (phase_row[p] & plan_mask[p]);
    end
  end

  assign collide = |hit;
  assign insert_free = !phase_row[insert_row][INSERT_SLOT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        phase_row[p] <= '0;
        plan_mask[p] <= '0;
        fire_mask[p] <= '0;
      end
      plan_beyond_q <= 1'b0;
      fire_beyond <= 1'b0;
    end else if (advance) begin
      for (int p = 0; p < 4; p++) begin
        logic [HORIZON-1:0] booked;
        logic [1:0]         previous;
        previous = 2'(p) - 2'd1;
        booked = phase_row[p];
        if (reserve) begin
          booked = booked | fire_mask[p];
        end
        if (insert && (insert_row == 2'(p))) begin
          booked[INSERT_SLOT] = 1'b1;
        end
        phase_row[p] <= booked >> 1;
        if (!plan_load) begin
          plan_mask[p] <= '0;
        end else if (plan_retry && ROW_CYCLES == 1) begin
          plan_mask[p] <= plan_mask[previous];
        end else if (plan_retry) begin
          plan_mask[p] <= (plan_mask[p] & ~odd_bits) | (plan_mask[previous] & odd_bits);
        end else begin
          plan_mask[p] <= mask_next[p];
        end
        fire_mask[p] <= plan_mask[p] >> 1;
      end
      plan_beyond_q <= plan_load && (plan_retry ? plan_beyond_q : plan_beyond);
      fire_beyond <= plan_beyond_q;
    end
  end

  // Reservations never overlap and never run past the horizon
  logic [HORIZON-1:0] fire_hit;

  always_comb begin
    fire_hit = '0;
    for (int p = 0; p < 4; p++) begin
      fire_hit = fire_hit | (phase_row[p] & fire_mask[p]);
      if (insert && (insert_row == 2'(p))) begin
        fire_hit[INSERT_SLOT] = fire_hit[INSERT_SLOT] | fire_mask[p][INSERT_SLOT];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) reserve |-> fire_hit == '0)
    else $error("calendar: two streams booked on one bank phase in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) reserve |-> !fire_beyond)
    else $error("calendar: reservation beyond the horizon");
  assert property (@(posedge clk) disable iff (!rst_n) insert |-> insert_free)
    else $error("calendar: strided row write on a booked slot");
  assert property (@(posedge clk) disable iff (!rst_n) (reserve || insert) |-> advance)
    else $error("calendar: booking in a frozen cycle");
  assert property (@(posedge clk) disable iff (!rst_n) (advance && plan_load && !plan_retry) |-> !plan_self_overlap)
    else $error("calendar: operation collides with itself");

endmodule
