// SIMD integer ALU for SEW 8, 16 and 32 on LANE_WIDTH bits, a whole 64-bit
// element group or one half of it. The operation is decoded at U+5, so U+6 starts from the operands with one
// adder, per-byte compares for min and max, the shifter and the logic ops.
// Min and max settle their compare and pick the element in U+7, and the
// result is delayed to U+9 to meet the MAC at the result mux.
module lane_alu #(
  parameter int LANE_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  freeze,
  input  logic [4:0]            op_u5,
  input  logic [1:0]            sew_u6,
  input  logic [1:0]            sew_u7,
  input  logic [LANE_WIDTH-1:0] operand_a,
  input  logic [LANE_WIDTH-1:0] operand_b,
  output logic [LANE_WIDTH-1:0] alu_result
);

  localparam int BYTES = LANE_WIDTH / 8;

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
  function automatic logic [LANE_WIDTH-1:0] reverse_elements(input logic [LANE_WIDTH-1:0] value, input logic [1:0] sew);
    logic [LANE_WIDTH-1:0] reversed;
    for (int i = 0; i < LANE_WIDTH; i++) begin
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

  // Low byte of the element that holds byte b
  function automatic logic [2:0] bottom_byte(input logic [2:0] b, input logic [1:0] sew);
    case (sew)
      2'd0:    return b;
      2'd1:    return b & 3'd6;
      default: return b & 3'd4;
    endcase
  endfunction

  // Control register, U+6
  // The controls at the head of the adder and the shifter are kept once per
  // byte, so that none of them drives the whole width.
  logic [BYTES-1:0] invert_vs1;
  logic [BYTES-1:0] invert_vs2;
  logic [BYTES-1:0] carry_in;
  logic       compare_signed;
  logic       pick_larger;
  logic [BYTES-1:0] shift_left;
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
      for (int b = 0; b < BYTES; b++) begin
        invert_vs2[b] <= op_u5 == OP_RSUB;
        invert_vs1[b] <= op_u5 == OP_SUB;
        carry_in[b] <= op_u5 == OP_SUB || op_u5 == OP_RSUB;
        shift_left[b] <= op_u5 == OP_SLL;
      end
      compare_signed <= op_u5 == OP_MIN || op_u5 == OP_MAX;
      pick_larger <= op_u5 == OP_MAXU || op_u5 == OP_MAX;
      shift_arithmetic <= op_u5 == OP_SRA;
      shift_left_u7 <= shift_left[0];
      take_sum <= op_u5 == OP_ADD || op_u5 == OP_SUB || op_u5 == OP_RSUB;
      take_min_max <= op_u5 == OP_MINU || op_u5 == OP_MIN || op_u5 == OP_MAXU || op_u5 == OP_MAX;
      take_and <= op_u5 == OP_AND;
      take_or <= op_u5 == OP_OR;
      take_xor <= op_u5 == OP_XOR;
      take_shift <= op_u5 == OP_SLL || op_u5 == OP_SRL || op_u5 == OP_SRA;
      take_vs1 <= op_u5 == OP_MV
               || op_u5 == OP_MINU
               || op_u5 == OP_MIN
               || op_u5 == OP_MAXU
               || op_u5 == OP_MAX;
    end
  end

  logic [LANE_WIDTH-1:0] vs2;
  logic [LANE_WIDTH-1:0] vs1;

  assign vs2 = operand_a;
  assign vs1 = operand_b;

  // Adder
  // Each byte has a carry lookahead of its own, and the carry into a byte
  // runs over at most three bytes from the start of its element. The chain is
  // built for every SEW in parallel and picked by SEW.
  logic [LANE_WIDTH-1:0]  adder_x;
  logic [LANE_WIDTH-1:0]  adder_y;
  logic [LANE_WIDTH-1:0]  bit_generate;
  logic [LANE_WIDTH-1:0]  bit_propagate;
  logic [BYTES-1:0][7:0]  group_generate;
  logic [BYTES-1:0][7:0]  group_propagate;
  logic [BYTES-1:0]       byte_carry;
  logic [LANE_WIDTH-1:0]  sum;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      adder_x[8 * b +: 8] = vs2[8 * b +: 8] ^ {8{invert_vs2[b]}};
      adder_y[8 * b +: 8] = vs1[8 * b +: 8] ^ {8{invert_vs1[b]}};
    end
    bit_generate = adder_x & adder_y;
    bit_propagate = adder_x ^ adder_y;

    for (int b = 0; b < BYTES; b++) begin
      group_generate[b] = bit_generate[8 * b +: 8];
      group_propagate[b] = bit_propagate[8 * b +: 8];
      for (int step = 1; step < 8; step = 2 * step) begin
        for (int i = 7; i >= step; i--) begin
          group_generate[b][i] = group_generate[b][i] | (group_propagate[b][i] & group_generate[b][i - step]);
          group_propagate[b][i] = group_propagate[b][i] & group_propagate[b][i - step];
        end
      end
    end

    for (int b = 0; b < BYTES; b++) begin
      logic [2:0] chain;
      for (int size = 0; size < 3; size++) begin
        logic carry;
        carry = carry_in[b];
        for (int k = b & ~((1 << size) - 1); k < b; k++) begin
          carry = group_generate[k][7] | (group_propagate[k][7] & carry);
        end
        chain[size] = carry;
      end
      case (sew_u6)
        2'd0:    byte_carry[b] = chain[0];
        2'd1:    byte_carry[b] = chain[1];
        default: byte_carry[b] = chain[2];
      endcase
      sum[8 * b] = bit_propagate[8 * b] ^ byte_carry[b];
      for (int i = 1; i < 8; i++) begin
        sum[8 * b + i] = bit_propagate[8 * b + i]
                       ^ (group_generate[b][i - 1] | (group_propagate[b][i - 1] & byte_carry[b]));
      end
    end
  end

  // Byte compares for minimum and maximum
  logic [BYTES-1:0] byte_less;
  logic [BYTES-1:0] byte_equal;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      byte_less[b] = vs2[8 * b +: 8] < vs1[8 * b +: 8];
      byte_equal[b] = vs2[8 * b +: 8] == vs1[8 * b +: 8];
    end
  end

  // Right shifter
  // Each element uses the low log2(SEW) bits of its own vs1 element.
  logic [BYTES-1:0][4:0] amount;
  logic [BYTES-1:0]      fill;
  logic [LANE_WIDTH-1:0] shifted;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      case (sew_u6)
        2'd0:    amount[b] = {2'b00, vs1[8 * b +: 3]};
        2'd1:    amount[b] = {1'b0, vs1[16 * (b / 2) +: 4]};
        default: amount[b] = vs1[32 * (b / 4) +: 5];
      endcase
      fill[b] = shift_arithmetic & vs2[8 * top_byte(3'(b), sew_u6) + 7];
    end

    shifted = reverse_elements(vs2, sew_u6);
    for (int i = 0; i < LANE_WIDTH; i++) begin
      if (!shift_left[i / 8]) begin
        shifted[i] = vs2[i];
      end
    end

    for (int k = 0; k < 5; k++) begin
      logic [2*LANE_WIDTH-1:0] padded;
      logic [LANE_WIDTH-1:0]   stepped;
      padded = {{LANE_WIDTH{1'b0}}, shifted};
      for (int i = 0; i < LANE_WIDTH; i++) begin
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
  logic [LANE_WIDTH-1:0] result_u6;

  assign result_u6 = ({LANE_WIDTH{take_sum}} & sum)
                   | ({LANE_WIDTH{take_and}} & (vs2 & vs1))
                   | ({LANE_WIDTH{take_or}} & (vs2 | vs1))
                   | ({LANE_WIDTH{take_xor}} & (vs2 ^ vs1))
                   | ({LANE_WIDTH{take_shift}} & shifted)
                   | ({LANE_WIDTH{take_vs1}} & vs1);

  logic [LANE_WIDTH-1:0] result_u7;
  logic [LANE_WIDTH-1:0] vs2_u7;
  logic [BYTES-1:0]      byte_less_u7;
  logic [BYTES-1:0]      byte_equal_u7;
  logic        compare_signed_u7;
  logic        pick_larger_u7;
  logic        take_min_max_u7;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      result_u7 <= result_u6;
      vs2_u7 <= vs2;
      byte_less_u7 <= byte_less;
      byte_equal_u7 <= byte_equal;
      compare_signed_u7 <= compare_signed;
      pick_larger_u7 <= pick_larger;
      take_min_max_u7 <= take_min_max;
    end
  end

  // Minimum and maximum, U+7
  // result_u7 holds vs1 for these operations. The compare runs from the
  // element's low byte up, and a higher byte that differs decides it. With
  // signed operands whose signs differ, the negative one is the smaller.
  logic [LANE_WIDTH-1:0] picked_u7;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      logic [2:0] top;
      logic [2:0] bottom;
      logic       less;
      logic       sign_vs2;
      logic       sign_vs1;
      top = top_byte(3'(b), sew_u7);
      bottom = bottom_byte(3'(b), sew_u7);
      less = 1'b0;
      for (int k = 0; k < BYTES; k++) begin
        if (3'(k) >= bottom && 3'(k) <= top) begin
          less = byte_less_u7[k] | (byte_equal_u7[k] & less);
        end
      end
      sign_vs2 = vs2_u7[8 * top + 7];
      sign_vs1 = result_u7[8 * top + 7];
      if (compare_signed_u7 && sign_vs2 != sign_vs1) begin
        less = sign_vs2;
      end
      picked_u7[8 * b +: 8] = (take_min_max_u7 && (less ^ pick_larger_u7)) ? vs2_u7[8 * b +: 8] : result_u7[8 * b +: 8];
    end
  end

  logic [LANE_WIDTH-1:0] result_u8;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      result_u8 <= shift_left_u7 ? reverse_elements(result_u7, sew_u7) : picked_u7;
      alu_result <= result_u8;
    end
  end

endmodule
