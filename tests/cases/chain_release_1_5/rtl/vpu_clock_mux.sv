// Clock multiplexer on a kit cell

module vpu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // A plain mux has no glitch protection. The select must only change
  // while both clocks are low or stopped.
  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk0),
    .A1 (clk1),
    .S  (select)
  );

endmodule
