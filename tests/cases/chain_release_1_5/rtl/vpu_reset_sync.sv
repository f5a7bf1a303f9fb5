// Reset synchronizer, asynchronous assert and synchronous release

module vpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  vpu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // The reset pin drives the domain directly in test mode, so that the
  // tester controls it and the synchronizer flops can sit on a chain.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
