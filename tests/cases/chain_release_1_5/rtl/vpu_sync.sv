// Two-flop synchronizer for a single asynchronous bit

module vpu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metastable <= 1'b0;
      q <= 1'b0;
    end else begin
      metastable <= d;
      q <= metastable;
    end
  end

endmodule
