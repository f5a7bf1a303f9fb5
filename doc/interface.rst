Esker-VPU interface
===================

All transfers are valid/ready handshakes on the rising edge of their clock: a
transfer happens in a cycle in which both are high. A valid, once high, stays
high with its payload unchanged until the transfer. No port accepts a transfer
while the logic behind it is in reset.

Top ports
---------

================== ====== ===== =========== =====================================================
port               dir    width clock       meaning
================== ====== ===== =========== =====================================================
core_clk           in     1                 core clock, 155 MHz
core_rst_n         in     1     async       core domain and lane reset, active low
disp_valid         in     1     core_clk    instruction valid
disp_ready         out    1     core_clk    dispatch queue has room
disp_data          in     96    core_clk    {rs2 value, rs1 value, instruction}
ldq_valid          out    1     core_clk    load request valid
ldq_ready          in     1     core_clk    TCM takes the request
ldq_addr           out    32    core_clk    line address, 32-byte aligned
ldr_valid          in     1     core_clk    load return valid, in request order
ldr_ready          out    1     core_clk    return FIFO has room
ldr_data           in     256   core_clk    the line, byte ``b`` at address ``ldq_addr + b``
st_valid           out    1     core_clk    store beat valid
st_ready           in     1     core_clk    TCM takes the beat
st_addr            out    32    core_clk    line address, 32-byte aligned
st_data            out    256   core_clk    byte ``b`` for address ``st_addr + b``
st_strb            out    32    core_clk    byte enables
fabric_clk         in     1                 AHB clock, 75 MHz, asynchronous to core_clk
fabric_rst_n       in     1     async       AHB side reset, active low
ahb_hsel ...       in/out       fabric_clk  AHB-Lite slave (below)
scan_clk           in     1                 scan clock, 50 MHz, shift and capture
scan_en            in     1     scan_clk    shift enable
test_mode          in     1     static      test mode
scan_in            in     N     scan_clk    chain inputs, N = SCAN_CHAINS_TOP + 4 x SCAN_CHAINS_LANE
scan_out           out    N     scan_clk    chain outputs
================== ====== ===== =========== =====================================================

The AHB-Lite slave has ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` as inputs, and ``ahb_hrdata[31:0]``,
``ahb_hreadyout`` and ``ahb_hresp`` as outputs. Only 32-bit accesses
(``hsize`` = 2) are supported. Only ``haddr[7:0]`` is decoded.

Lane ports
----------

The lane's ports are registered inside the lane next to the pin. Micro-ops
are held for one cycle in the top's issue register before the lane input
register (timing in the specification's Pipeline section).

=================== ====== ===== ==========================================================
port                dir    width meaning
=================== ====== ===== ==========================================================
clk                 in     1     core clock in func and bist, group scan clock in test
rst_n               in     1     synchronized reset, asynchronous assert
lane_id             in     2     lane number, tied in the top
freeze              in     1     freeze of every sequenced stage, from the top's register
iss_ex_valid        in     1     execute micro-op
iss_ex_op           in     5     operation (below)
iss_ex_sew          in     2     0: 8, 1: 16, 2: 32 bits
iss_ex_bank         in     2     bank of the row
iss_ex_vs2_word     in     6     word of vs2
iss_ex_vs1_word     in     6     word of vs1
iss_ex_vd_word      in     6     word of vd
iss_ex_vs2_sel      in     2     vs2 source: 0 none, 1 bank, 2 load bypass, 3 result bypass
iss_ex_vs1_sel      in     3     vs1 source: 0 none, 1 bank, 2 load bypass, 3 result bypass, 4 scalar
iss_ex_vd_sel       in     2     vd source: 0 none, 1 bank, 2 load bypass, 3 result bypass
iss_ex_scalar       in     32    rs1 value or immediate, splat at SEW
iss_ex_row_bytes    in     6     active bytes of the row, 1 to 32
iss_ex_wr_late      in     1     write vd at U + 12 instead of U + 10
iss_ld_valid        in     1     load write micro-op
iss_ld_bank         in     2     bank of the row
iss_ld_word         in     6     word of the destination
iss_ld_row_bytes    in     6     active bytes of the row
ld_data             in     64    this lane's 8 bytes of the aligned row
iss_st_valid        in     1     store micro-op
iss_st_bank         in     2     bank of the row
iss_st_word         in     6     word of the store data
iss_st_sel          in     1     0 from the bank, 1 from the result register
iss_st_row_bytes    in     6     active bytes of the row
st_valid            out    1     store queue head valid
st_data             out    64    store queue head data
st_strb             out    8     store queue head byte enables
st_pop              in     1     the top takes the head
cfg_table_we        in     1     march table write
cfg_table_addr      in     4     march table element
cfg_table_data      in     16    march table entry
cfg_bist_start      in     1     start pulse
cfg_bist_backgrounds in    7     enabled backgrounds
bist_busy           out    1     BIST running
bist_done           out    1     BIST finished since the last start
bist_fail           out    1     a mismatch was found
bist_fail_info      out    24    {bank[1:0], address[5:0], element[3:0], background[2:0], 9'b0}
scan_en             in     1     shift enable
test_mode           in     1     test mode
scan_in             in     L     chain inputs, L = SCAN_CHAINS_LANE
scan_out            out    L     chain outputs
=================== ====== ===== ==========================================================

Store ports are on the lane's east edge and all others on its west edge.

Execute operations
------------------

``vs1`` below is the vs1 operand as selected: a vector EG or the scalar splat.
Elements are SEW bits wide; shifts use the low log2(SEW) bits of ``vs1``.

====== ========= ===============================================
code   name      result
====== ========= ===============================================
0      ADD       vs2 + vs1
1      SUB       vs2 - vs1
2      RSUB      vs1 - vs2
3      MINU      unsigned minimum
4      MIN       signed minimum
5      MAXU      unsigned maximum
6      MAX       signed maximum
7      AND       vs2 & vs1
8      OR        vs2 | vs1
9      XOR       vs2 ^ vs1
10     SLL       vs2 << vs1
11     SRL       vs2 >> vs1, logical
12     SRA       vs2 >> vs1, arithmetic
13     MV        vs1
14     MUL       low half of vs2 x vs1
15     MULH      high half, signed x signed
16     MULHU     high half, unsigned x unsigned
17     MULHSU    high half, signed vs2 x unsigned vs1
18     MACC      vd + vs1 x vs2
19     NMSAC     vd - vs1 x vs2
20     MADD      vs1 x vd + vs2
21     NMSUB     -(vs1 x vd) + vs2
====== ========= ===============================================

Registers
---------

Registers are 32 bits at ``haddr[7:0]``. Registers in the core domain are
reached through a handshake, so accesses to them take several wait states.
While the core domain is in reset they answer ERROR. An unmapped address, a
size other than 32 bits, and a write that the table below refuses answer
ERROR and change nothing.

====== =========== ====== ====== ========================================================
offset name        access domain contents
====== =========== ====== ====== ========================================================
0x00   ID          RO     fabric 0x45565055
0x04   STATUS      RW1C   core   [0] busy, [1] illegal, [2] misaligned, [3] bist_busy,
                                 [4] bist_done, [11:8] bist_fail by lane; writing 1 to
                                 bits 1, 2 or 4 clears them
0x08   VL          RO     core   current vl
0x0C   VTYPE       RO     core   current vtype: [2:0] vlmul, [5:3] vsew
0x10   BIST_CTRL   RW     core   [0] start (writes 1, reads 0), [7:1] backgrounds;
                                 refused while a BIST runs or the unit is busy
0x14   LOAD_LEAD   RW     core   [3:0] beats requested ahead (1 to 8), 5 after reset
0x18   RETIRED     RO     core   instructions taken from the dispatch queue, wrapping
0x20   BIST_FAIL0  RO     core   lane 0: [31] fail, [23:0] bist_fail_info
0x24   BIST_FAIL1  RO     core   lane 1
0x28   BIST_FAIL2  RO     core   lane 2
0x2C   BIST_FAIL3  RO     core   lane 3
0x40   MARCH0..15  RW     core   march table entries, [15:0]; refused while a BIST runs
0x80   SCRATCH     RW     fabric free for software, reset by fabric_rst_n
====== =========== ====== ====== ========================================================
