// Result register, late-write delay and the write data of the four banks
module lane_writeback (
  input  logic             clk,
  input  logic             freeze,
  input  logic [4:0]       op_u9,
  input  logic [63:0]      alu_result,
  input  logic [63:0]      mac_result,
  input  logic [63:0]      load_data,
  input  logic [3:0]       bank_take_load,
  input  logic [3:0]       bank_take_late,
  input  logic [3:0][7:0]  bank_byte_en,
  output logic [63:0]      result,
  output logic [63:0]      load_bypass,
  output logic [3:0][63:0] bank_din,
  output logic [3:0][63:0] bank_bm
);

  localparam logic [4:0] OP_MUL = 5'd14;

  logic        from_mac;
  logic [63:0] late_first;
  logic [63:0] late_result;

  assign from_mac = op_u9 >= OP_MUL;

  // Result register U+10, late copies U+11 and U+12, load data V+1
  always_ff @(posedge clk) begin
    if (!freeze) begin
      result <= from_mac ? mac_result : alu_result;
      late_first <= result;
      late_result <= late_first;
      load_bypass <= load_data;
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
        bank_din[k] = result;
      end
      for (int b = 0; b < 8; b++) begin
        bank_bm[k][8 * b +: 8] = {8{bank_byte_en[k][b]}};
      end
    end
  end

endmodule
