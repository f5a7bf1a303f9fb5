// Access counts and enable rules at the pins of one SRAM macro
module bist_macro_monitor #(
  parameter string NAME = "",
  parameter int ACCESSES = 0
) (
  input  logic clk,
  input  logic men,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic counting,
  input  logic check,
  output int   faults
);

  int reads = 0;
  int writes = 0;
  int functional_enables = 0;
  int guard_faults = 0;
  int unknowns = 0;
  logic bist_en_previous = 1'b0;
  logic quiet_previous = 1'b1;

  always @(posedge clk) begin
    if (counting) begin
      if ($isunknown({men, bist_en, bist_men})) begin
        unknowns++;
      end
      if (men === 1'b1) begin
        functional_enables++;
      end
      if (bist_en === 1'b1 && bist_men === 1'b1) begin
        if (bist_wen === 1'b1) begin
          writes++;
        end else if (bist_ren === 1'b1) begin
          reads++;
        end
      end

      // Quiet cycles on both sides of every change of A_BIST_EN
      if (bist_en !== bist_en_previous && (!quiet_previous || men !== 1'b0 || bist_men !== 1'b0)) begin
        guard_faults++;
      end
    end
    bist_en_previous = bist_en;
    quiet_previous = men === 1'b0 && bist_men === 1'b0;
  end

  always @(posedge check) begin
    faults = int'(reads != ACCESSES) + int'(writes != ACCESSES) + functional_enables + guard_faults + unknowns;
    $display("bist_tb: %s %0d reads, %0d writes, %0d functional enables, %0d guard faults, %0d unknown enables",
             NAME, reads, writes, functional_enables, guard_faults, unknowns);
  end

endmodule
