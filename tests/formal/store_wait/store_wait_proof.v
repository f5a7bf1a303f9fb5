// Reset, the memory's contract and the assertions of the store-wait proof
module store_wait_proof (
  input         clk,
  input         q_valid,
  input  [95:0] q_data,
  input         st_credit_return,
  input         st_op_done,
  input         clear_illegal,
  input         clear_misaligned,
  input  [3:0]  load_lead,
  input         ldq_ready,
  input         ldr_valid
);
  reg init = 1'b1;
  always @(posedge clk) init <= 1'b0;
  wire rst_n = !init;
  wire memory_ok, store_meets_unit_stride;
  wire [53:0] lemma;

  store_wait_harness harness (
    .clk(clk), .rst_n(rst_n), .q_valid(q_valid), .q_data(q_data), .st_credit_return(st_credit_return),
    .st_op_done(st_op_done), .clear_illegal(clear_illegal), .clear_misaligned(clear_misaligned),
    .load_lead(load_lead), .ldq_ready(ldq_ready), .ldr_valid(ldr_valid),
    .memory_ok(memory_ok), .store_meets_unit_stride(store_meets_unit_stride), .lemma(lemma));

  always @* if (!init) assume (memory_ok);

  genvar n;
  generate for (n = 0; n < 54; n = n + 1) begin : lemmas
    always @* if (!init) assert (lemma[n]);
  end endgenerate

  always @* if (!init) assert (!store_meets_unit_stride);
endmodule
