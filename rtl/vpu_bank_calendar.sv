// Bank-port calendar: four phase rows of 96 lane cycles
//
// Bit j of phase row p stands for the lane cycle 1 + j cycles from now, and is set when a
// bank access of phase p is reserved there (a stream of phase p uses bank (t - p) mod 4 in
// cycle t). The scheduler hands in a plan one cycle ahead of its check, and the plan is turned
// into phase masks in that cycle. The check is an AND and an OR over the registered masks, and
// its result is registered in the scheduler, so a plan that passes is reserved one cycle after
// its check from a copy of its masks that has shifted along with the calendar. A retry keeps
// the lane cycle of the plan held, one cycle later, which is the same run of bits on the next
// phase, so its masks are the held ones rotated by one phase row.
module vpu_bank_calendar (
  input  logic       clk,
  // The assertions sample rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       advance,
  input  logic       plan_load,
  input  logic       plan_retry,
  input  logic [6:0] plan_first,
  input  logic [6:0] plan_rows,
  input  logic [4:0] plan_streams,
  input  logic [1:0] plan_phase,
  output logic       collide,
  input  logic       reserve,
  input  logic       insert,
  input  logic [1:0] insert_phase,
  output logic       insert_free
);

  localparam int HORIZON = 96;
  localparam int SPAN = HORIZON + 16;
  localparam int INSERT_SLOT = 4;

  // plan_streams bits: offsets 1, 2, 3, 10 and 12 from the lane cycle of each row
  localparam int STREAM_1 = 0;
  localparam int STREAM_2 = 1;
  localparam int STREAM_3 = 2;
  localparam int STREAM_10 = 3;
  localparam int STREAM_12 = 4;

  logic [HORIZON-1:0] phase_row [4];
  logic [HORIZON-1:0] plan_mask [4];
  logic [HORIZON-1:0] fire_mask [4];
  logic               fire_beyond;
  logic [SPAN-1:0]    run;
  logic [SPAN-1:0]    relative [4];
  logic [HORIZON-1:0] mask_next [4];
  logic [7:0]         run_end;
  logic               plan_beyond;
  logic               plan_beyond_q;
  logic               plan_self_overlap;
  logic [HORIZON-1:0] hit;

  // Run of the plan's rows
  assign run_end = {1'b0, plan_first} + {1'b0, plan_rows};

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      run[j] = (8'(j + 1) >= {1'b0, plan_first}) && (8'(j + 1) < run_end);
    end
  end

  // Streams by phase relative to row 0
  always_comb begin
    relative[0] = plan_streams[STREAM_12] ? (run << 12) : '0;
    relative[1] = plan_streams[STREAM_1] ? (run << 1) : '0;
    relative[2] = (plan_streams[STREAM_2] ? (run << 2) : '0) | (plan_streams[STREAM_10] ? (run << 10) : '0);
    relative[3] = plan_streams[STREAM_3] ? (run << 3) : '0;
  end

  always_comb begin
    plan_beyond = 1'b0;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] place;
      place = 2'(p) - plan_phase;
      mask_next[p] = relative[place][HORIZON-1:0];
      plan_beyond = plan_beyond || (|relative[p][SPAN-1:HORIZON]);
    end
  end

  // A .vv operation reads vs1 at offset 2, so its write must not share phase 2
  assign plan_self_overlap = plan_streams[STREAM_2] && plan_streams[STREAM_10] && (|((run << 2) & (run << 10)));

  // Check against the registered plan
  always_comb begin
    hit = '0;
    for (int p = 0; p < 4; p++) begin
      hit = hit | (phase_row[p] & plan_mask[p]);
    end
  end

  assign collide = |hit;
  assign insert_free = !phase_row[insert_phase][INSERT_SLOT];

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
        if (insert && (insert_phase == 2'(p))) begin
          booked[INSERT_SLOT] = 1'b1;
        end
        phase_row[p] <= booked >> 1;
        if (!plan_load) begin
          plan_mask[p] <= '0;
        end else if (plan_retry) begin
          plan_mask[p] <= plan_mask[previous];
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
      if (insert && (insert_phase == 2'(p))) begin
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
