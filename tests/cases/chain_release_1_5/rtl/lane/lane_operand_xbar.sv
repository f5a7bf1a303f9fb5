// Operand selection from the banks, the bypasses and the scalar.
// The vs2 and vs1 reads of a row come from the same bank one cycle apart, so
// their captured words are kept in holding registers until U+5. There the
// three operands are chosen from the bank data, the load bypass register and
// the result register, and loaded into the operand register for U+6. At
// 32-bit lanes the holding registers keep the whole word for both halves,
// and the operand register takes the low half at U+5 and the high half at
// U+6.
module lane_operand_xbar #(
  parameter int LANE_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  freeze,

  input  logic [3:0][63:0]      bank_data,

  input  logic [1:0]            vs2_hold_bank,
  input  logic [1:0]            vs1_hold_bank,
  input  logic                  vs1_hold_scalar,
  input  logic [31:0]           hold_scalar,
  input  logic [1:0]            hold_sew,
  input  logic                  first_load,
  input  logic                  hold_load,

  input  logic [1:0]            vd_bank,
  input  logic [1:0]            vs2_sel,
  input  logic [2:0]            vs1_sel,
  input  logic [1:0]            vd_sel,
  input  logic                  operand_swap,
  input  logic                  select_high,
  input  logic [63:0]           load_bypass,
  input  logic [LANE_WIDTH-1:0] result,

  output logic [LANE_WIDTH-1:0] operand_a,
  output logic [LANE_WIDTH-1:0] operand_b,
  output logic [LANE_WIDTH-1:0] operand_c,
  output logic [LANE_WIDTH-1:0] alu_operand_a,
  output logic [LANE_WIDTH-1:0] alu_operand_b
);

  // Half of a bank word that the operand register takes
  function automatic logic [LANE_WIDTH-1:0] part(input logic [63:0] word, input logic high);
    return LANE_WIDTH'(word >> (high ? LANE_WIDTH : 0));
  endfunction

  // Scalar splat at SEW
  logic [63:0] scalar_splat;

  always_comb begin
    case (hold_sew)
      2'd0:    scalar_splat = {8{hold_scalar[7:0]}};
      2'd1:    scalar_splat = {4{hold_scalar[15:0]}};
      default: scalar_splat = {2{hold_scalar}};
    endcase
  end

  // Holding registers
  // With two cycles a row, each register loads only for the low half, so
  // that it keeps the word of its row for the high half.
  logic [63:0] vs2_first;
  logic [63:0] vs2_hold;
  logic [63:0] vs1_hold;

  always_ff @(posedge clk) begin
    if (!freeze && first_load) begin
      vs2_first <= bank_data[vs2_hold_bank];
    end
    if (!freeze && hold_load) begin
      vs2_hold <= vs2_first;
      vs1_hold <= vs1_hold_scalar ? scalar_splat : bank_data[vs1_hold_bank];
    end
  end

  // vd straight from the capture flop
  // The vd read at U+3 is captured for U+5 only, so at 32-bit lanes its high
  // half is kept one cycle more for the high half's operand.
  logic [LANE_WIDTH-1:0] vd_bank_value;

  if (LANE_WIDTH == 64) begin : g_vd_word
    assign vd_bank_value = bank_data[vd_bank];
  end else begin : g_vd_halves
    logic [31:0] vd_high;

    always_ff @(posedge clk) begin
      if (!freeze && !select_high) begin
        vd_high <= bank_data[vd_bank][63:32];
      end
    end

    assign vd_bank_value = select_high ? vd_high : bank_data[vd_bank][31:0];
  end

  // Source selection at U+5
  logic [LANE_WIDTH-1:0] vs2_value;
  logic [LANE_WIDTH-1:0] vs1_value;
  logic [LANE_WIDTH-1:0] vd_value;

  always_comb begin
    case (vs2_sel)
      2'd1:    vs2_value = part(vs2_hold, select_high);
      2'd2:    vs2_value = part(load_bypass, select_high);
      2'd3:    vs2_value = result;
      default: vs2_value = '0;
    endcase

    case (vs1_sel)
      3'd1:    vs1_value = part(vs1_hold, select_high);
      3'd2:    vs1_value = part(load_bypass, select_high);
      3'd3:    vs1_value = result;
      3'd4:    vs1_value = part(vs1_hold, select_high);
      default: vs1_value = '0;
    endcase

    case (vd_sel)
      2'd1:    vd_value = vd_bank_value;
      2'd2:    vd_value = part(load_bypass, select_high);
      2'd3:    vd_value = result;
      default: vd_value = '0;
    endcase
  end

  // Operand register
  // MADD and NMSUB multiply vd and add vs2, so those two trade places. The
  // ALU takes its own copy of vs2 and vs1, because the Booth rows load
  // operand_a and operand_b too heavily for the ALU's adder to start on time.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      operand_a <= operand_swap ? vd_value : vs2_value;
      operand_b <= vs1_value;
      operand_c <= operand_swap ? vs2_value : vd_value;
      alu_operand_a <= vs2_value;
      alu_operand_b <= vs1_value;
    end
  end

endmodule
