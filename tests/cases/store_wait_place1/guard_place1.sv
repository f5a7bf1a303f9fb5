// The store wait guard from the second place on, which the hazards run reaches
bind vpu_chain_sched store_wait_guard #(.FIRST_PLACE(1)) u_store_wait_place1 (
  .clk          (clk),
  .rst_n        (rst_n),
  .store_move   (d_move && d_op.kind == KIND_STORE),
  .load_count   (load_count),
  .load_head    (load_head),
  .load_strided (load_strided)
);
