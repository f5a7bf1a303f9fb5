// SIMD integer ALU for SEW 8, 16 and 32 on one 64-bit element group.
// The operation is decoded at U+5 into a small control register, so the
// U+6 stage starts from the operands. One adder with a spacer bit after
// every byte serves add, both subtracts and the compares of min and max.
// Shifts use one right shifter, and SLL reverses its operand within each
// element before and after it. The result is registered at U+7 and delayed
// to U+9 to meet the MAC at the result mux.
module lane_alu (
  input  logic        clk,
  input  logic        freeze,
  input  logic [4:0]  op_u5,
  input  logic [1:0]  sew_u5,
  input  logic [1:0]  sew_u6,
  input  logic [1:0]  sew_u7,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] alu_result
);

  localparam logic [4:0] OP_ADD = 5'd0;
  localparam logic [4:0] OP_SUB = 5'd1;
  localparam logic [4:0] OP_RSUB = 5'd2;
  localparam logic [4:0] OP_MINU = 5'd3;
  localparam logic [4:0] OP_MIN = 5'd4;
  localparam logic [4:0] OP_MAXU = 5'd5;
  localparam logic [4:0] OP_MAX = 5'd6;
  localparam logic [4:0] OP_AND = 5'd7;
  localparam logic [4:0] OP_OR = 5'd8;
  localparam logic [4:0] OP_XOR = 5'd9;
  localparam logic [4:0] OP_SLL = 5'd10;
  localparam logic [4:0] OP_SRL = 5'd11;
  localparam logic [4:0] OP_SRA = 5'd12;
  localparam logic [4:0] OP_MV = 5'd13;

  // Element reversal for SLL
  function automatic logic [63:0] reverse_elements(input logic [63:0] value, input logic [1:0] sew);
    logic [63:0] reversed;
    for (int i = 0; i < 64; i++) begin
      case (sew)
        2'd0:    reversed[i] = value[i ^ 7];
        2'd1:    reversed[i] = value[i ^ 15];
        default: reversed[i] = value[i ^ 31];
      endcase
    end
    return reversed;
  endfunction

  // Top byte of the element that holds byte b
  function automatic logic [2:0] top_byte(input logic [2:0] b, input logic [1:0] sew);
    case (sew)
      2'd0:    return b;
      2'd1:    return b | 3'd1;
      default: return b | 3'd3;
    endcase
  endfunction

  // Control register, U+6
  logic       invert_vs1;
  logic       invert_vs2;
  logic       carry_in;
  logic [7:0] element_top;
  logic       compare_signed;
  logic       pick_larger;
  logic       shift_left;
  logic       shift_arithmetic;
  logic       shift_left_u7;
  logic       take_sum;
  logic       take_min_max;
  logic       take_and;
  logic       take_or;
  logic       take_xor;
  logic       take_shift;
  logic       take_vs1;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      invert_vs2 <= op_u5 == OP_RSUB;
      invert_vs1 <= op_u5 == OP_SUB
                 || op_u5 == OP_MINU
                 || op_u5 == OP_MIN
                 || op_u5 == OP_MAXU
                 || op_u5 == OP_MAX;
      carry_in <= op_u5 == OP_SUB
               || op_u5 == OP_RSUB
               || op_u5 == OP_MINU
               || op_u5 == OP_MIN
               || op_u5 == OP_MAXU
               || op_u5 == OP_MAX;
      for (int b = 0; b < 8; b++) begin
        element_top[b] <= top_byte(3'(b), sew_u5) == 3'(b);
      end
      compare_signed <= op_u5 == OP_MIN || op_u5 == OP_MAX;
      pick_larger <= op_u5 == OP_MAXU || op_u5 == OP_MAX;
      shift_left <= op_u5 == OP_SLL;
      shift_arithmetic <= op_u5 == OP_SRA;
      shift_left_u7 <= shift_left;
      take_sum <= op_u5 == OP_ADD || op_u5 == OP_SUB || op_u5 == OP_RSUB;
      take_min_max <= op_u5 == OP_MINU || op_u5 == OP_MIN || op_u5 == OP_MAXU || op_u5 == OP_MAX;
      take_and <= op_u5 == OP_AND;
      take_or <= op_u5 == OP_OR;
      take_xor <= op_u5 == OP_XOR;
      take_shift <= op_u5 == OP_SLL || op_u5 == OP_SRL || op_u5 == OP_SRA;
      take_vs1 <= op_u5 == OP_MV;
    end
  end

  logic [63:0] vs2;
  logic [63:0] vs1;

  assign vs2 = operand_a;
  assign vs1 = operand_b;

  // Adder with carry spacers
  // A spacer at an element's top byte is (c, c), so it kills or starts the
  // next element's carry, and its sum bit is the element's carry out. Inside
  // an element the spacer is (1, 0) and passes the carry on.
  logic [71:0] adder_x;
  logic [71:0] adder_y;
  logic [71:0] adder_sum;
  logic [63:0] sum;
  logic [7:0]  carry_out;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      adder_x[9 * b +: 8] = vs2[8 * b +: 8] ^ {8{invert_vs2}};
      adder_y[9 * b +: 8] = vs1[8 * b +: 8] ^ {8{invert_vs1}};
      adder_x[9 * b + 8] = element_top[b] ? carry_in : 1'b1;
      adder_y[9 * b + 8] = element_top[b] & carry_in;
    end
  end

  assign adder_sum = adder_x + adder_y + 72'(carry_in);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      sum[8 * b +: 8] = adder_sum[9 * b +: 8];
      carry_out[b] = adder_sum[9 * b + 8];
    end
  end

  // Minimum and maximum
  logic [63:0] min_max;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] top;
      logic       no_borrow;
      logic       less;
      logic       pick_vs2;
      top = top_byte(3'(b), sew_u6);
      no_borrow = carry_out[top];
      less = compare_signed ? vs2[8 * top + 7] ^ vs1[8 * top + 7] ^ ~no_borrow : ~no_borrow;
      pick_vs2 = less ^ pick_larger;
      min_max[8 * b +: 8] = pick_vs2 ? vs2[8 * b +: 8] : vs1[8 * b +: 8];
    end
  end

  // Right shifter
  // Each element uses the low log2(SEW) bits of its own vs1 element.
  logic [7:0][4:0] amount;
  logic [7:0]      fill;
  logic [63:0]     shifted;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (sew_u6)
        2'd0:    amount[b] = {2'b00, vs1[8 * b +: 3]};
        2'd1:    amount[b] = {1'b0, vs1[16 * (b / 2) +: 4]};
        default: amount[b] = vs1[32 * (b / 4) +: 5];
      endcase
      fill[b] = shift_arithmetic & vs2[8 * top_byte(3'(b), sew_u6) + 7];
    end

    shifted = shift_left ? reverse_elements(vs2, sew_u6) : vs2;

    for (int k = 0; k < 5; k++) begin
      logic [127:0] padded;
      logic [63:0]  stepped;
      padded = {64'd0, shifted};
      for (int i = 0; i < 64; i++) begin
        logic in_element;
        case (sew_u6)
          2'd0:    in_element = (i % 8) + (1 << k) < 8;
          2'd1:    in_element = (i % 16) + (1 << k) < 16;
          default: in_element = (i % 32) + (1 << k) < 32;
        endcase
        if (amount[i / 8][k]) begin
          stepped[i] = in_element ? padded[i + (1 << k)] : fill[i / 8];
        end else begin
          stepped[i] = shifted[i];
        end
      end
      shifted = stepped;
    end
  end

  // Result at U+7
  logic [63:0] result_u6;

  assign result_u6 = ({64{take_sum}} & sum)
                   | ({64{take_min_max}} & min_max)
                   | ({64{take_and}} & (vs2 & vs1))
                   | ({64{take_or}} & (vs2 | vs1))
                   | ({64{take_xor}} & (vs2 ^ vs1))
                   | ({64{take_shift}} & shifted)
                   | ({64{take_vs1}} & vs1);

  logic [63:0] result_u7;
  logic [63:0] result_u8;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      result_u7 <= result_u6;
      result_u8 <= shift_left_u7 ? reverse_elements(result_u7, sew_u7) : result_u7;
      alu_result <= result_u8;
    end
  end

endmodule
