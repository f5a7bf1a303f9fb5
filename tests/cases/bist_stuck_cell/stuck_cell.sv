`timescale 1ns/10ps

// Bit 5 of word 17 stuck at 1 in the SRAM model of lane 2, bank 1
module stuck_cell;

  always @(negedge bist_tb.core_clk) begin
    bist_tb.dut.u_lane2.\u_bank1/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[17][5] = 1'b1;
  end

endmodule
