// Instruction encoders, register map and random numbers for the testbench
`timescale 1ns/1ps

package vpu_tb_pkg;

  // AHB register offsets
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_VL = 8'h08;
  localparam bit [7:0] REG_VTYPE = 8'h0C;
  localparam bit [7:0] REG_BIST_CTRL = 8'h10;
  localparam bit [7:0] REG_LOAD_LEAD = 8'h14;
  localparam bit [7:0] REG_RETIRED = 8'h18;
  localparam bit [7:0] REG_BIST_FAIL0 = 8'h20;
  localparam bit [7:0] REG_MARCH0 = 8'h40;
  localparam bit [7:0] REG_SCRATCH = 8'h80;

  localparam bit [31:0] ID_VALUE = 32'h4556_5055;

  // TCM contents, shared by the memory model and the checks. Four-state, so that an unknown byte that a
  // store writes stays unknown for the loads and the memory compare.
  logic [7:0] tcm_memory [vpu_ref_model::MEMORY_BYTES];

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ILLEGAL = 1;
  localparam int STATUS_MISALIGNED = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;

  // vtype codes
  localparam int SEW8 = 0;
  localparam int SEW16 = 1;
  localparam int SEW32 = 2;
  localparam int M1 = 0;
  localparam int M2 = 1;
  localparam int M4 = 2;
  localparam int M8 = 3;

  // funct6 of the integer group (OPIVV, OPIVX, OPIVI)
  localparam bit [5:0] F_ADD = 6'b000000;
  localparam bit [5:0] F_SUB = 6'b000010;
  localparam bit [5:0] F_RSUB = 6'b000011;
  localparam bit [5:0] F_MINU = 6'b000100;
  localparam bit [5:0] F_MIN = 6'b000101;
  localparam bit [5:0] F_MAXU = 6'b000110;
  localparam bit [5:0] F_MAX = 6'b000111;
  localparam bit [5:0] F_AND = 6'b001001;
  localparam bit [5:0] F_OR = 6'b001010;
  localparam bit [5:0] F_XOR = 6'b001011;
  localparam bit [5:0] F_MV = 6'b010111;
  localparam bit [5:0] F_SLL = 6'b100101;
  localparam bit [5:0] F_SRL = 6'b101000;
  localparam bit [5:0] F_SRA = 6'b101001;

  // funct6 of the multiply group (OPMVV, OPMVX)
  localparam bit [5:0] F_MULHU = 6'b100100;
  localparam bit [5:0] F_MUL = 6'b100101;
  localparam bit [5:0] F_MULHSU = 6'b100110;
  localparam bit [5:0] F_MULH = 6'b100111;
  localparam bit [5:0] F_MADD = 6'b101001;
  localparam bit [5:0] F_NMSUB = 6'b101011;
  localparam bit [5:0] F_MACC = 6'b101101;
  localparam bit [5:0] F_NMSAC = 6'b101111;

  localparam bit [2:0] IVV = 3'b000;
  localparam bit [2:0] MVV = 3'b010;
  localparam bit [2:0] IVI = 3'b011;
  localparam bit [2:0] IVX = 3'b100;
  localparam bit [2:0] MVX = 3'b110;

  // Scalar register numbers named in the encodings; their values travel in disp_data
  localparam bit [4:0] X_AVL = 5'd10;
  localparam bit [4:0] X_BASE = 5'd11;
  localparam bit [4:0] X_STRIDE = 5'd12;
  localparam bit [4:0] X_SCALAR = 5'd13;
  localparam bit [4:0] X_VL = 5'd14;
  localparam bit [4:0] X_VTYPE = 5'd15;

  function automatic bit [10:0] vtype_of(int sew, int lmul);
    return 11'((sew << 3) | lmul);
  endfunction

  function automatic bit [31:0] enc_vsetvli(bit [4:0] rd, bit [4:0] rs1, bit [10:0] vtypei);
    return {1'b0, vtypei, rs1, 3'b111, rd, 7'h57};
  endfunction

  function automatic bit [31:0] enc_vsetivli(bit [4:0] rd, bit [4:0] uimm, bit [9:0] vtypei);
    return {2'b11, vtypei, uimm, 3'b111, rd, 7'h57};
  endfunction

  function automatic bit [31:0] enc_vsetvl(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return {7'b1000000, rs2, rs1, 3'b111, rd, 7'h57};
  endfunction

  function automatic bit [31:0] enc_arith(bit [5:0] funct6, bit [2:0] funct3, bit [4:0] vd, bit [4:0] vs2, bit [4:0] source1, bit vm = 1'b1);
    return {funct6, vm, vs2, source1, funct3, vd, 7'h57};
  endfunction

  // width: 0 for 8 bits, 5 for 16, 6 for 32; mop: 0 unit-stride, 2 strided
  function automatic bit [31:0] enc_memory(bit store, int eew, bit [1:0] mop, bit [4:0] vd, bit [4:0] field, bit vm = 1'b1,
                                           bit [3:0] nf_mew = 4'd0);
    bit [2:0] width;
    width = (eew == 8) ? 3'b000 : (eew == 16) ? 3'b101 : (eew == 32) ? 3'b110 : 3'b111;
    return {nf_mew, mop, vm, field, X_BASE, width, vd, store ? 7'h27 : 7'h07};
  endfunction

  // xorshift32, so that a seed gives the same program in every simulator
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5677);
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
