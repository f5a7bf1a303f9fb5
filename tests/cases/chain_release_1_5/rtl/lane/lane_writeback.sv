// Result register, late-write delay and the write data of the four banks.
// At 32-bit lanes the result register holds the low half of a row in U+10
// and the high half in U+11, where the two make up the row's word. The word
// is registered for the bank write at U+12.
module lane_writeback #(
  parameter int LANE_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  freeze,
  input  logic [4:0]            op_u9,
  input  logic [LANE_WIDTH-1:0] alu_result,
  input  logic [LANE_WIDTH-1:0] mac_result,
  input  logic [63:0]           load_data,
  input  logic                  load_take,
  input  logic [3:0]            bank_take_load,
  input  logic [3:0]            bank_take_late,
  input  logic [3:0][7:0]       bank_byte_en,
  output logic [LANE_WIDTH-1:0] result,
  output logic [63:0]           result_word,
  output logic [63:0]           store_word,
  output logic [63:0]           load_bypass,
  output logic [3:0][63:0]      bank_din,
  output logic [3:0][63:0]      bank_bm
);

  localparam logic [4:0] OP_MUL = 5'd14;

  logic                  from_mac;
  logic [LANE_WIDTH-1:0] result_next;
  logic [63:0]           late_result;

  assign from_mac = op_u9 >= OP_MUL;
  assign result_next = from_mac ? mac_result : alu_result;

  // Result register U+10, load data V+1
  // The load bypass register loads only for a load micro-op, so that at
  // 32-bit lanes it still holds the word for the consumer's high half.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      result <= result_next;
    end
    if (!freeze && load_take) begin
      load_bypass <= load_data;
    end
  end

  // Late copies U+11 and U+12
  if (LANE_WIDTH == 64) begin : g_word
    logic [63:0] late_first;

    assign result_word = result;
    assign store_word = result;

    always_ff @(posedge clk) begin
      if (!freeze) begin
        late_first <= result;
        late_result <= late_first;
      end
    end
  end else begin : g_halves
    logic [31:0] result_low;

    assign result_word = {result, result_low};

    // The store queue takes the word in U+10 with the high half from the
    // register's input, so that a stored result leaves the lane in the same
    // cycle as at 64-bit lanes. The input is a select between two flops.
    assign store_word = {result_next, result};

    always_ff @(posedge clk) begin
      if (!freeze) begin
        result_low <= result;
        late_result <= result_word;
      end
    end
  end

  // Bank write data and bit mask
  // Only one write reaches a bank in a cycle. The early result write is the
  // default, since DIN is ignored on reads.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (bank_take_load[k]) begin
        bank_din[k] = load_bypass;
      end else if (bank_take_late[k]) begin
        bank_din[k] = late_result;
      end else begin
        bank_din[k] = result_word;
      end
      for (int b = 0; b < 8; b++) begin
        bank_bm[k][8 * b +: 8] = {8{bank_byte_en[k][b]}};
      end
    end
  end

endmodule
