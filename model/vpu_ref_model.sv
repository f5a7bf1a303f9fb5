// Architectural reference model of Esker-VPU: vector state, sticky flags and memory effects
`timescale 1ns/1ps

package vpu_ref_model;

  localparam int VLEN_BYTES = 256;
  // The runs use a 64 KiB window of the TCM, and addresses wrap in it
  localparam int MEMORY_BYTES = 65536;

  // Instruction fields
  localparam bit [6:0] OPCODE_LOAD = 7'h07;
  localparam bit [6:0] OPCODE_STORE = 7'h27;
  localparam bit [6:0] OPCODE_VECTOR = 7'h57;

  localparam bit [2:0] OPIVV = 3'b000;
  localparam bit [2:0] OPMVV = 3'b010;
  localparam bit [2:0] OPIVI = 3'b011;
  localparam bit [2:0] OPIVX = 3'b100;
  localparam bit [2:0] OPMVX = 3'b110;
  localparam bit [2:0] OPCFG = 3'b111;

  typedef enum int {
    OP_ADD, OP_SUB, OP_RSUB, OP_MINU, OP_MIN, OP_MAXU, OP_MAX, OP_AND, OP_OR, OP_XOR,
    OP_SLL, OP_SRL, OP_SRA, OP_MV, OP_MUL, OP_MULH, OP_MULHU, OP_MULHSU,
    OP_MACC, OP_NMSAC, OP_MADD, OP_NMSUB, OP_NONE
  } operation_t;

  typedef enum int {FORM_VV, FORM_VX, FORM_VI} form_t;

  typedef struct {
    bit [31:0] addr;
    bit [255:0] data;
    bit [31:0] strb;
  } store_beat_t;

  // funct6 and the forms that RVV defines for each supported operation
  function automatic operation_t integer_operation(bit [5:0] funct6, form_t form);
    case (funct6)
      6'b000000: return OP_ADD;
      6'b000010: return (form == FORM_VI) ? OP_NONE : OP_SUB;
      6'b000011: return (form == FORM_VV) ? OP_NONE : OP_RSUB;
      6'b000100: return (form == FORM_VI) ? OP_NONE : OP_MINU;
      6'b000101: return (form == FORM_VI) ? OP_NONE : OP_MIN;
      6'b000110: return (form == FORM_VI) ? OP_NONE : OP_MAXU;
      6'b000111: return (form == FORM_VI) ? OP_NONE : OP_MAX;
      6'b001001: return OP_AND;
      6'b001010: return OP_OR;
      6'b001011: return OP_XOR;
      6'b010111: return OP_MV;
      6'b100101: return OP_SLL;
      6'b101000: return OP_SRL;
      6'b101001: return OP_SRA;
      default:   return OP_NONE;
    endcase
  endfunction

  function automatic operation_t multiply_operation(bit [5:0] funct6);
    case (funct6)
      6'b100100: return OP_MULHU;
      6'b100101: return OP_MUL;
      6'b100110: return OP_MULHSU;
      6'b100111: return OP_MULH;
      6'b101001: return OP_MADD;
      6'b101011: return OP_NMSUB;
      6'b101101: return OP_MACC;
      6'b101111: return OP_NMSAC;
      default:   return OP_NONE;
    endcase
  endfunction

  // One element at SEW bits: vs2, vs1 (or the scalar) and the old vd
  function automatic bit [31:0] element_result(operation_t op, bit [31:0] vs2, bit [31:0] vs1, bit [31:0] vd, int sew);
    bit [31:0] mask;
    longint unsigned unsigned2;
    longint unsigned unsigned1;
    longint signed2;
    longint signed1;
    longint product;
    int shift;
    bit [31:0] result;
    mask = (sew == 32) ? 32'hFFFF_FFFF : ((32'd1 << sew) - 1);
    unsigned2 = {32'd0, vs2 & mask};
    unsigned1 = {32'd0, vs1 & mask};
    signed2 = (vs2[sew-1]) ? longint'(unsigned2) - (longint'(1) << sew) : longint'(unsigned2);
    signed1 = (vs1[sew-1]) ? longint'(unsigned1) - (longint'(1) << sew) : longint'(unsigned1);
    shift = int'(vs1) & (sew - 1);
    case (op)
      OP_ADD:    result = vs2 + vs1;
      OP_SUB:    result = vs2 - vs1;
      OP_RSUB:   result = vs1 - vs2;
      OP_MINU:   result = (unsigned2 < unsigned1) ? vs2 : vs1;
      OP_MIN:    result = (signed2 < signed1) ? vs2 : vs1;
      OP_MAXU:   result = (unsigned2 > unsigned1) ? vs2 : vs1;
      OP_MAX:    result = (signed2 > signed1) ? vs2 : vs1;
      OP_AND:    result = vs2 & vs1;
      OP_OR:     result = vs2 | vs1;
      OP_XOR:    result = vs2 ^ vs1;
      OP_SLL:    result = 32'(unsigned2 << shift);
      OP_SRL:    result = 32'(unsigned2 >> shift);
      OP_SRA:    result = 32'(signed2 >>> shift);
      OP_MV:     result = vs1;
      OP_MUL:    result = vs2 * vs1;
      OP_MULH: begin
        product = signed2 * signed1;
        result = 32'(product >>> sew);
      end
      OP_MULHU:  result = 32'((unsigned2 * unsigned1) >> sew);
      OP_MULHSU: begin
        product = signed2 * longint'(unsigned1);
        result = 32'(product >>> sew);
      end
      OP_MACC:   result = vd + vs1 * vs2;
      OP_NMSAC:  result = vd - vs1 * vs2;
      OP_MADD:   result = vs1 * vd + vs2;
      OP_NMSUB:  result = vs2 - vs1 * vd;
      default:   result = 32'h0;
    endcase
    return result & mask;
  endfunction

  class vpu_model;
    byte unsigned vreg [32][VLEN_BYTES];
    byte unsigned memory [MEMORY_BYTES];
    int unsigned vl;
    bit [2:0] vlmul;
    bit [2:0] vsew;
    bit vta;
    bit vma;
    bit illegal;
    bit misaligned;

    // Port traffic in program order
    bit [31:0] expected_lines [$];
    store_beat_t expected_beats [$];

    function new();
      reset();
    endfunction

    // Core reset: vl 0, SEW 8, LMUL 1, flags clear. Memory keeps its bytes, and the registers are undefined.
    function void reset();
      vl = 0;
      vlmul = 3'd0;
      vsew = 3'd0;
      vta = 0;
      vma = 0;
      illegal = 0;
      misaligned = 0;
      expected_lines.delete();
      expected_beats.delete();
    endfunction

    function int sew_bits();
      return 8 << vsew;
    endfunction

    function int lmul();
      return 1 << vlmul;
    endfunction

    function bit [31:0] vtype_value();
      return {24'd0, vma, vta, vsew, vlmul};
    endfunction

    // Element access inside a register group
    function bit [31:0] get_element(int base, int index, int bytes);
      bit [31:0] value;
      int offset;
      value = 0;
      for (int b = 0; b < bytes; b++) begin
        offset = index * bytes + b;
        value[8*b +: 8] = vreg[base + offset / VLEN_BYTES][offset % VLEN_BYTES];
      end
      return value;
    endfunction

    function void set_element(int base, int index, int bytes, bit [31:0] value);
      int offset;
      for (int b = 0; b < bytes; b++) begin
        offset = index * bytes + b;
        vreg[base + offset / VLEN_BYTES][offset % VLEN_BYTES] = value[8*b +: 8];
      end
    endfunction

    function byte unsigned read_byte(bit [31:0] addr);
      return memory[addr % MEMORY_BYTES];
    endfunction

    function void write_byte(bit [31:0] addr, byte unsigned value);
      memory[addr % MEMORY_BYTES] = value;
    endfunction

    // vsetvli, vsetivli and vsetvl. With rs1 and rd both x0, vl is kept but clamped to the new VLMAX.
    function void configure(bit [4:0] rd, bit [4:0] rs1, bit use_immediate, bit [31:0] avl, bit [31:0] vtype);
      int unsigned vlmax;
      if (vtype[31:8] != 0 || vtype[2:0] > 3'd3 || vtype[5:3] > 3'd2) begin
        illegal = 1;
        return;
      end
      vlmul = vtype[2:0];
      vsew = vtype[5:3];
      vta = vtype[6];
      vma = vtype[7];
      vlmax = lmul() * VLEN_BYTES * 8 / sew_bits();
      if (use_immediate)
        vl = (avl < vlmax) ? avl : vlmax;
      else if (rs1 != 0)
        vl = (avl < vlmax) ? avl : vlmax;
      else if (rd != 0)
        vl = vlmax;
      else if (vl > vlmax)
        vl = vlmax;
    endfunction

    // Lines of a unit-stride access. Addresses wrap modulo 2^32, so the lines past the top follow from line 0.
    function int line_count(bit [31:0] base, int bytes);
      return (int'(base[4:0]) + bytes + 31) / 32;
    endfunction

    function void unit_load(int vd, bit [31:0] base);
      int bytes;
      bytes = vl * sew_bits() / 8;
      for (int k = 0; k < line_count(base, bytes); k++)
        expected_lines.push_back((base & ~32'd31) + 32'(32 * k));
      for (int b = 0; b < bytes; b++)
        vreg[vd + b / VLEN_BYTES][b % VLEN_BYTES] = read_byte(base + b);
    endfunction

    function void unit_store(int vs3, bit [31:0] base);
      int bytes;
      store_beat_t beat;
      bit [31:0] addr;
      bytes = vl * sew_bits() / 8;
      for (int k = 0; k < line_count(base, bytes); k++) begin
        beat.addr = (base & ~32'd31) + 32'(32 * k);
        beat.data = '0;
        beat.strb = '0;
        for (int offset = 0; offset < 32; offset++) begin
          addr = beat.addr + offset;
          if (addr - base < bytes) begin
            beat.data[8*offset +: 8] = vreg[vs3 + (addr - base) / VLEN_BYTES][(addr - base) % VLEN_BYTES];
            beat.strb[offset] = 1'b1;
          end
        end
        expected_beats.push_back(beat);
      end
      for (int b = 0; b < bytes; b++)
        write_byte(base + b, vreg[vs3 + b / VLEN_BYTES][b % VLEN_BYTES]);
    endfunction

    function void strided_load(int vd, bit [31:0] base, bit [31:0] stride);
      int bytes;
      bit [31:0] addr;
      bytes = sew_bits() / 8;
      for (int i = 0; i < vl; i++) begin
        addr = base + i * stride;
        expected_lines.push_back(addr & ~32'd31);
        for (int b = 0; b < bytes; b++)
          vreg[vd + (i * bytes + b) / VLEN_BYTES][(i * bytes + b) % VLEN_BYTES] = read_byte(addr + b);
      end
    endfunction

    function void strided_store(int vs3, bit [31:0] base, bit [31:0] stride);
      int bytes;
      bit [31:0] addr;
      store_beat_t beat;
      bytes = sew_bits() / 8;
      for (int i = 0; i < vl; i++) begin
        addr = base + i * stride;
        beat.addr = addr & ~32'd31;
        beat.data = '0;
        beat.strb = '0;
        for (int b = 0; b < bytes; b++) begin
          beat.data[8*(int'(addr[4:0]) + b) +: 8] = vreg[vs3 + (i * bytes + b) / VLEN_BYTES][(i * bytes + b) % VLEN_BYTES];
          beat.strb[int'(addr[4:0]) + b] = 1'b1;
          write_byte(addr + b, beat.data[8*(int'(addr[4:0]) + b) +: 8]);
        end
        expected_beats.push_back(beat);
      end
    endfunction

    function void memory_access(bit [31:0] instruction, bit [31:0] rs1_value, bit [31:0] rs2_value);
      bit store;
      bit [2:0] width;
      int eew;
      int register;
      bit [1:0] mop;
      bit [4:0] lumop;
      store = instruction[6:0] == OPCODE_STORE;
      width = instruction[14:12];
      mop = instruction[27:26];
      lumop = instruction[24:20];
      register = int'(instruction[11:7]);
      case (width)
        3'b000:  eew = 8;
        3'b101:  eew = 16;
        3'b110:  eew = 32;
        default: eew = 0;
      endcase
      if (eew == 0 || instruction[31:28] != 0 || !instruction[25] || mop[0] || (mop == 2'b00 && lumop != 0)
          || eew != sew_bits() || register % lmul() != 0) begin
        illegal = 1;
        return;
      end
      if (mop == 2'b10 && (rs1_value % (eew / 8) != 0 || rs2_value % (eew / 8) != 0)) begin
        misaligned = 1;
        return;
      end
      if (vl == 0)
        return;
      if (mop == 2'b00 && !store)
        unit_load(register, rs1_value);
      else if (mop == 2'b00)
        unit_store(register, rs1_value);
      else if (!store)
        strided_load(register, rs1_value, rs2_value);
      else
        strided_store(register, rs1_value, rs2_value);
    endfunction

    function void arithmetic(bit [31:0] instruction, bit [31:0] rs1_value);
      bit [5:0] funct6;
      bit [2:0] funct3;
      int vd;
      int vs1;
      int vs2;
      form_t form;
      operation_t op;
      bit [31:0] scalar;
      bit [31:0] operand1;
      int bytes;
      funct6 = instruction[31:26];
      funct3 = instruction[14:12];
      vd = int'(instruction[11:7]);
      vs1 = int'(instruction[19:15]);
      vs2 = int'(instruction[24:20]);
      op = OP_NONE;
      form = FORM_VV;
      case (funct3)
        OPIVV: begin
          form = FORM_VV;
          op = integer_operation(funct6, form);
        end
        OPIVX: begin
          form = FORM_VX;
          op = integer_operation(funct6, form);
        end
        OPIVI: begin
          form = FORM_VI;
          op = integer_operation(funct6, form);
        end
        OPMVV: begin
          form = FORM_VV;
          op = multiply_operation(funct6);
        end
        OPMVX: begin
          form = FORM_VX;
          op = multiply_operation(funct6);
        end
        default: op = OP_NONE;
      endcase
      if (op == OP_NONE || !instruction[25] || (op == OP_MV && vs2 != 0) || vd % lmul() != 0
          || (op != OP_MV && vs2 % lmul() != 0) || (form == FORM_VV && vs1 % lmul() != 0)) begin
        illegal = 1;
        return;
      end
      bytes = sew_bits() / 8;
      if (form == FORM_VX)
        scalar = rs1_value;
      else
        scalar = {{27{instruction[19]}}, instruction[19:15]};
      for (int i = 0; i < vl; i++) begin
        operand1 = (form == FORM_VV) ? get_element(vs1, i, bytes) : scalar;
        set_element(vd, i, bytes, element_result(op, get_element(vs2, i, bytes), operand1, get_element(vd, i, bytes), sew_bits()));
      end
    endfunction

    // One dispatched instruction: {rs2 value, rs1 value, instruction}
    function void execute(bit [95:0] dispatch_word);
      bit [31:0] instruction;
      bit [31:0] rs1_value;
      bit [31:0] rs2_value;
      instruction = dispatch_word[31:0];
      rs1_value = dispatch_word[63:32];
      rs2_value = dispatch_word[95:64];
      case (instruction[6:0])
        OPCODE_LOAD, OPCODE_STORE:
          memory_access(instruction, rs1_value, rs2_value);
        OPCODE_VECTOR:
          if (instruction[14:12] != OPCFG)
            arithmetic(instruction, rs1_value);
          else if (!instruction[31])
            configure(instruction[11:7], instruction[19:15], 1'b0, rs1_value, {21'd0, instruction[30:20]});
          else if (instruction[30])
            configure(instruction[11:7], instruction[19:15], 1'b1, {27'd0, instruction[19:15]}, {22'd0, instruction[29:20]});
          else if (instruction[31:25] == 7'b1000000)
            configure(instruction[11:7], instruction[19:15], 1'b0, rs1_value, rs2_value);
          else
            illegal = 1;
        default:
          illegal = 1;
      endcase
    endfunction

  endclass

endpackage
