module hold_heavy (clk,
    rst_n,
    out);
 input clk;
 input rst_n;
 output out;

 wire feedback;
 wire stage0;
 wire stage0_late;
 wire stage1;
 wire stage2;

 sg13g2_xor2_1 _0_ (.A(stage2),
    .B(out),
    .X(feedback));
 sg13g2_dfrbpq_1 \shift[0]$_DFF_PN0_  (.CLK(clk),
    .D(feedback),
    .RESET_B(rst_n),
    .Q(stage0));
 sg13g2_buf_1 hold1 (.A(stage0),
    .X(stage0_late));
 sg13g2_dfrbpq_1 \shift[1]$_DFF_PN0_  (.CLK(clk),
    .D(stage0_late),
    .RESET_B(rst_n),
    .Q(stage1));
 sg13g2_dfrbpq_1 \shift[2]$_DFF_PN0_  (.CLK(clk),
    .D(stage1),
    .RESET_B(rst_n),
    .Q(stage2));
 sg13g2_dfrbpq_1 \shift[3]$_DFF_PN0_  (.CLK(clk),
    .D(stage2),
    .RESET_B(rst_n),
    .Q(out));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
