// Operand selection from the banks, the bypasses and the scalar.
// The vs2 and vs1 reads of a row come from the same bank one cycle apart, so
// their captured words are kept in holding registers until U+5. There the
// three operands are chosen from the bank data, the load bypass register and
// the result register, and loaded into the operand register for U+6.
module lane_operand_xbar (
  input  logic             clk,
  input  logic             freeze,

  input  logic [3:0][63:0] bank_data,

  input  logic [1:0]       vs2_hold_bank,
  input  logic [1:0]       vs1_hold_bank,
  input  logic             vs1_hold_scalar,
  input  logic [31:0]      hold_scalar,
  input  logic [1:0]       hold_sew,

  input  logic [1:0]       vd_bank,
  input  logic [1:0]       vs2_sel,
  input  logic [2:0]       vs1_sel,
  input  logic [1:0]       vd_sel,
  input  logic             operand_swap,
  input  logic [63:0]      load_bypass,
  input  logic [63:0]      result,

  output logic [63:0]      operand_a,
  output logic [63:0]      operand_b,
  output logic [63:0]      operand_c,
  output logic [63:0]      alu_operand_a,
  output logic [63:0]      alu_operand_b
);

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
  logic [63:0] vs2_first;
  logic [63:0] vs2_hold;
  logic [63:0] vs1_hold;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      vs2_first <= bank_data[vs2_hold_bank];
      vs2_hold <= vs2_first;
      vs1_hold <= vs1_hold_scalar ? scalar_splat : bank_data[vs1_hold_bank];
    end
  end

  // Source selection at U+5
  logic [63:0] vs2_value;
  logic [63:0] vs1_value;
  logic [63:0] vd_value;

  always_comb begin
    case (vs2_sel)
      2'd1:    vs2_value = vs2_hold;
      2'd2:    vs2_value = load_bypass;
      2'd3:    vs2_value = result;
      default: vs2_value = '0;
    endcase

    case (vs1_sel)
      3'd1:    vs1_value = vs1_hold;
      3'd2:    vs1_value = load_bypass;
      3'd3:    vs1_value = result;
      3'd4:    vs1_value = vs1_hold;
      default: vs1_value = '0;
    endcase

    case (vd_sel)
      2'd1:    vd_value = bank_data[vd_bank];
      2'd2:    vd_value = load_bypass;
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
