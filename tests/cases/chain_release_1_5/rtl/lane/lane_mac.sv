// Three-stage SIMD multiply-accumulate for SEW 8, 16 and 32.
// Every 32 bits of the operands form one 32 x 32 radix-4 Booth array, and a
// digit only selects multiplicand bits of its own element, so every product
// lands in its own 2 x SEW field of a row twice the lane width. Signedness comes from the
// multiplicand's extension bit and an extra digit for an unsigned
// multiplier. Carry-save adders reduce the rows to two over U+6 and U+7,
// where the two rows are also added in 8-bit chunks. U+8 passes the carries
// between chunks within each product field and picks the half.
module lane_mac #(
  parameter int LANE_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  freeze,
  input  logic [4:0]            op_u6,
  input  logic [1:0]            sew_u6,
  input  logic [1:0]            sew_u7,
  input  logic [1:0]            sew_u8,
  input  logic [LANE_WIDTH-1:0] operand_a,
  input  logic [LANE_WIDTH-1:0] operand_b,
  input  logic [LANE_WIDTH-1:0] operand_c,
  output logic [LANE_WIDTH-1:0] mac_result
);

  localparam int ROW = 2 * LANE_WIDTH;
  localparam int ARRAYS = LANE_WIDTH / 32;
  localparam int CHUNKS = ROW / 8;

  localparam logic [4:0] OP_MULH = 5'd15;
  localparam logic [4:0] OP_MULHU = 5'd16;
  localparam logic [4:0] OP_MULHSU = 5'd17;
  localparam logic [4:0] OP_MACC = 5'd18;
  localparam logic [4:0] OP_NMSAC = 5'd19;
  localparam logic [4:0] OP_MADD = 5'd20;
  localparam logic [4:0] OP_NMSUB = 5'd21;

  // Row counts of a 3:2 reduction
  function automatic int tree_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_base(input int rows, input int level);
    int base;
    base = 0;
    for (int previous = 0; previous < level; previous++) begin
      base = base + tree_rows(rows, previous);
    end
    return base;
  endfunction

  // Carries never cross into the next product field
  function automatic logic [ROW-1:0] carry_keep(input logic [1:0] sew);
    logic [ROW-1:0] keep;
    for (int p = 0; p < ROW; p++) begin
      case (sew)
        2'd0:    keep[p] = p % 16 != 0;
        2'd1:    keep[p] = p % 32 != 0;
        default: keep[p] = p % 64 != 0;
      endcase
    end
    return keep;
  endfunction

  // Operation decode at U+6
  logic        signed_a;
  logic        signed_b;
  logic        accumulate;
  logic        negate_u6;
  logic        high_half_u6;
  logic [LANE_WIDTH-1:0] addend;

  assign signed_a = op_u6 == OP_MULH || op_u6 == OP_MULHSU;
  assign signed_b = op_u6 == OP_MULH;
  assign accumulate = op_u6 == OP_MACC
                   || op_u6 == OP_NMSAC
                   || op_u6 == OP_MADD
                   || op_u6 == OP_NMSUB;
  assign negate_u6 = op_u6 == OP_NMSAC || op_u6 == OP_NMSUB;
  assign high_half_u6 = op_u6 == OP_MULH || op_u6 == OP_MULHU || op_u6 == OP_MULHSU;

  // The negated forms compute vd - p as ~(p + ~vd), and the final
  // inversion is applied after the adder.
  assign addend = accumulate ? operand_c ^ {LANE_WIDTH{negate_u6}} : '0;

  // Sign-extension constant of one field
  // Each Booth row carries its inverted sign bit, which leaves
  // -2^(SEW+1+2k) per row k to be added back as one constant.
  function automatic logic [63:0] booth_constant(input int width);
    logic [63:0] sum;
    sum = '0;
    for (int k = 0; k < width / 2; k++) begin
      sum = sum + (64'd1 << (width + 1 + 2 * k));
    end
    return width == 32 ? -sum : (64'd1 << (2 * width)) - sum;
  endfunction

  // Booth rows
  // Digit k of a block sits at 2k and selects multiplicand bit i at i + 2k.
  // Bits past the element's top are its extension bit and inverted sign.
  logic [2:0][15:0][ROW-1:0] booth_by_sew;
  logic [2:0][ROW-1:0]       unsigned_by_sew;
  logic [2:0][ROW-1:0]       constant_by_sew;
  logic [2:0][ROW-1:0]       addend_by_sew;
  logic [15:0][ROW-1:0]      booth_row;
  logic [ROW-1:0]            unsigned_row;
  logic [ROW-1:0]            constant_row;
  logic [ROW-1:0]            addend_row;

  always_comb begin
    booth_by_sew = '0;
    unsigned_by_sew = '0;
    constant_by_sew = '0;
    addend_by_sew = '0;
    for (int sew = 0; sew < 3; sew++) begin
      for (int half = 0; half < ARRAYS; half++) begin
        for (int base = 0; base < 32; base += 8 << sew) begin
          logic        extension;
          logic        multiplier_top;
          logic [63:0] constant;
          constant = booth_constant(8 << sew);
          extension = signed_a & operand_a[32 * half + base + (8 << sew) - 1];
          multiplier_top = operand_b[32 * half + base + (8 << sew) - 1];

          for (int k = base / 2; k < base / 2 + (4 << sew); k++) begin
            logic        high;
            logic        middle;
            logic        low;
            logic        one;
            logic        two;
            logic [33:0] magnitude;
            high = operand_b[32 * half + 2 * k + 1];
            middle = operand_b[32 * half + 2 * k];
            if (2 * k == base) begin
              low = 1'b0;
            end else begin
              low = operand_b[32 * half + 2 * k - 1];
            end
            one = middle ^ low;
            two = (high & ~middle & ~low) | (~high & middle & low);
            magnitude = '0;
            magnitude[0] = one & operand_a[32 * half + base];
            for (int j = 1; j < (8 << sew); j++) begin
              magnitude[j] = (one & operand_a[32 * half + base + j]) | (two & operand_a[32 * half + base + j - 1]);
            end
            magnitude[8 << sew] = (one & extension) | (two & operand_a[32 * half + base + (8 << sew) - 1]);
            magnitude[(8 << sew) + 1] = (one | two) & extension;
            for (int j = 0; j <= (8 << sew); j++) begin
              booth_by_sew[sew][k][64 * half + base + 2 * k + j] = magnitude[j] ^ high;
            end
            booth_by_sew[sew][k][64 * half + base + 2 * k + (8 << sew) + 1] = ~(magnitude[(8 << sew) + 1] ^ high);
            constant_by_sew[sew][64 * half + base + 2 * k] = high;
          end

          for (int j = 0; j < (8 << sew); j++) begin
            unsigned_by_sew[sew][64 * half + 2 * base + (8 << sew) + j] =
              ~signed_b & multiplier_top & operand_a[32 * half + base + j];
            addend_by_sew[sew][64 * half + 2 * base + j] = addend[32 * half + base + j];
          end
          for (int p = 0; p < (16 << sew); p++) begin
            if (constant[p]) begin
              constant_by_sew[sew][64 * half + 2 * base + p] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    case (sew_u6)
      2'd0: begin
        booth_row = booth_by_sew[0];
        unsigned_row = unsigned_by_sew[0];
        constant_row = constant_by_sew[0];
        addend_row = addend_by_sew[0];
      end
      2'd1: begin
        booth_row = booth_by_sew[1];
        unsigned_row = unsigned_by_sew[1];
        constant_row = constant_by_sew[1];
        addend_row = addend_by_sew[1];
      end
      default: begin
        booth_row = booth_by_sew[2];
        unsigned_row = unsigned_by_sew[2];
        constant_row = constant_by_sew[2];
        addend_row = addend_by_sew[2];
      end
    endcase
  end

  // First reduction, U+6
  localparam int FIRST_ROWS = 19;
  localparam int FIRST_LEVELS = 3;
  localparam int FIRST_OUT = tree_rows(FIRST_ROWS, FIRST_LEVELS);
  localparam int FIRST_OUT_BASE = tree_base(FIRST_ROWS, FIRST_LEVELS);

  logic [ROW-1:0] keep_u6;
  wire  [ROW-1:0] first_node [FIRST_OUT_BASE + FIRST_OUT];

  assign keep_u6 = carry_keep(sew_u6);

  for (genvar r = 0; r < 16; r++) begin : g_booth
    assign first_node[r] = booth_row[r];
  end

  assign first_node[16] = unsigned_row;
  assign first_node[17] = constant_row;
  assign first_node[18] = addend_row;

  for (genvar level = 0; level < FIRST_LEVELS; level++) begin : g_first
    localparam int IN_ROWS = tree_rows(FIRST_ROWS, level);
    localparam int IN_BASE = tree_base(FIRST_ROWS, level);
    localparam int OUT_BASE = tree_base(FIRST_ROWS, level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      wire [ROW-1:0] x = first_node[IN_BASE + 3 * g];
      wire [ROW-1:0] y = first_node[IN_BASE + 3 * g + 1];
      wire [ROW-1:0] z = first_node[IN_BASE + 3 * g + 2];
      wire [ROW-2:0] majority = (x[ROW-2:0] & y[ROW-2:0]) | (x[ROW-2:0] & z[ROW-2:0]) | (y[ROW-2:0] & z[ROW-2:0]);
      assign first_node[OUT_BASE + 2 * g] = x ^ y ^ z;
      assign first_node[OUT_BASE + 2 * g + 1] = {majority, 1'b0} & keep_u6;
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign first_node[OUT_BASE + 2 * GROUPS + r] = first_node[IN_BASE + 3 * GROUPS + r];
    end
  end

  // Stage 1 register, U+7
  logic [ROW-1:0] stage1 [FIRST_OUT];
  logic         high_half_u7;
  logic         negate_u7;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      high_half_u7 <= high_half_u6;
      negate_u7 <= negate_u6;
      for (int r = 0; r < FIRST_OUT; r++) begin
        stage1[r] <= first_node[FIRST_OUT_BASE + r];
      end
    end
  end

  // Second reduction, U+7
  localparam int SECOND_LEVELS = 3;
  localparam int SECOND_OUT_BASE = tree_base(FIRST_OUT, SECOND_LEVELS);

  logic [ROW-1:0] keep_u7;
  wire  [ROW-1:0] second_node [SECOND_OUT_BASE + 2];

  assign keep_u7 = carry_keep(sew_u7);

  for (genvar r = 0; r < FIRST_OUT; r++) begin : g_stage1
    assign second_node[r] = stage1[r];
  end

  for (genvar level = 0; level < SECOND_LEVELS; level++) begin : g_second
    localparam int IN_ROWS = tree_rows(FIRST_OUT, level);
    localparam int IN_BASE = tree_base(FIRST_OUT, level);
    localparam int OUT_BASE = tree_base(FIRST_OUT, level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      wire [ROW-1:0] x = second_node[IN_BASE + 3 * g];
      wire [ROW-1:0] y = second_node[IN_BASE + 3 * g + 1];
      wire [ROW-1:0] z = second_node[IN_BASE + 3 * g + 2];
      wire [ROW-2:0] majority = (x[ROW-2:0] & y[ROW-2:0]) | (x[ROW-2:0] & z[ROW-2:0]) | (y[ROW-2:0] & z[ROW-2:0]);
      assign second_node[OUT_BASE + 2 * g] = x ^ y ^ z;
      assign second_node[OUT_BASE + 2 * g + 1] = {majority, 1'b0} & keep_u7;
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign second_node[OUT_BASE + 2 * GROUPS + r] = second_node[IN_BASE + 3 * GROUPS + r];
    end
  end

  // Chunk adders, U+7
  // The two rows are added in 8-bit chunks without a carry in, so that only
  // the carries between chunks are left to U+8. A chunk sums to all ones
  // exactly when no bit has both inputs set, so the flag skips the adder.
  logic [ROW-1:0]    chunk_sum_u7;
  logic [CHUNKS-1:0] chunk_carry_u7;
  logic [CHUNKS-1:0] chunk_ones_u7;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      logic [7:0] x;
      logic [7:0] y;
      x = second_node[SECOND_OUT_BASE][8 * c +: 8];
      y = second_node[SECOND_OUT_BASE + 1][8 * c +: 8];
      {chunk_carry_u7[c], chunk_sum_u7[8 * c +: 8]} = 9'(x) + 9'(y);
      chunk_ones_u7[c] = &(x ^ y);
    end
  end

  // Stage 2 register, U+8
  logic [ROW-1:0]    chunk_sum;
  logic [CHUNKS-1:0] chunk_carry;
  logic [CHUNKS-1:0] chunk_ones;
  logic         high_half;
  logic         negate_u8;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      high_half <= high_half_u7;
      negate_u8 <= negate_u7;
      chunk_sum <= chunk_sum_u7;
      chunk_carry <= chunk_carry_u7;
      chunk_ones <= chunk_ones_u7;
    end
  end

  // Carry select, U+8
  // A chunk that starts a product field takes no carry, and any other chunk
  // takes the carry out of the chunk below. A chunk that takes a carry is
  // incremented.
  logic [CHUNKS-1:0] chunk_carry_in;
  logic [ROW-1:0]    product;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int c = 0; c < CHUNKS; c++) begin
      logic       field_start;
      logic       increment;
      case (sew_u8)
        2'd0:    field_start = c % 2 == 0;
        2'd1:    field_start = c % 4 == 0;
        default: field_start = c % 8 == 0;
      endcase
      chunk_carry_in[c] = !field_start && carry;
      carry = chunk_carry[c] || (chunk_ones[c] && chunk_carry_in[c]);
      increment = chunk_carry_in[c];
      for (int i = 0; i < 8; i++) begin
        product[8 * c + i] = chunk_sum[8 * c + i] ^ increment;
        increment = increment & chunk_sum[8 * c + i];
      end
    end
  end

  // Half select
  logic [LANE_WIDTH-1:0] picked;

  always_comb begin
    picked = '0;
    for (int sew = 0; sew < 3; sew++) begin
      if (sew_u8 == 2'(sew)) begin
        for (int e = 0; e < (LANE_WIDTH / 8) >> sew; e++) begin
          for (int t = 0; t < 8 << sew; t++) begin
            picked[(8 << sew) * e + t] = high_half ? product[(16 << sew) * e + (8 << sew) + t]
                                                   : product[(16 << sew) * e + t];
          end
        end
      end
    end
  end

  // Stage 3 register, U+9
  always_ff @(posedge clk) begin
    if (!freeze) begin
      mac_result <= picked ^ {LANE_WIDTH{negate_u8}};
    end
  end

endmodule
