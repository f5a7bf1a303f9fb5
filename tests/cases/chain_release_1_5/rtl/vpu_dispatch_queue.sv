// Instruction queue between the core's dispatch port and the scheduler
module vpu_dispatch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dispatch_enable,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [95:0] disp_data,
  output logic        q_valid,
  input  logic        q_ready,
  output logic [95:0] q_data
);

  localparam int DEPTH = 4;

  logic [95:0] entry [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign disp_ready = dispatch_enable && (count != 3'(DEPTH));
  assign push = disp_valid && disp_ready;
  assign q_valid = count != 3'd0;
  assign pop = q_valid && q_ready;
  assign q_data = entry[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Payload without reset
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= disp_data;
    end
  end

endmodule
