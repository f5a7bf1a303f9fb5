// Clock delay line of kit delay cells in series

module vpu_clock_delay #(
  parameter int CELLS = 10
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [CELLS:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_cell (
      .X (chain[i + 1]),
      .A (chain[i])
    );
  end

  assign clk_out = chain[CELLS];

endmodule
