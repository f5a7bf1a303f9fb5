Esker-VPU interface
===================

Esker-VPU meets the chip at five interfaces: dispatch from the core, the load
request and return ports and the store port of the TCM, an AHB-Lite slave for
configuration, status and BIST, and the test pins. Dispatch, load and store
run on ``core_clk`` and the AHB slave on ``fabric_clk``. Every transfer is a
valid/ready handshake on the rising edge of its clock: a transfer happens in a
cycle in which both are high. A valid, once high, stays high with its payload
unchanged until the transfer. No port accepts a transfer while the logic
behind it is in reset. The resets are specified in the specification, section
Clocks, resets and modes.

Top ports
---------

================== ====== ===== =========== =====================================================
port               dir    width clock       meaning
================== ====== ===== =========== =====================================================
core_clk           in     1                 core clock, 155 MHz
core_rst_n         in     1     async       core domain and lane reset, active low
disp_valid         in     1     core_clk    instruction valid
disp_ready         out    1     core_clk    dispatch queue takes the instruction
disp_data          in     96    core_clk    {rs2 value, rs1 value, instruction}
ldq_valid          out    1     core_clk    load request valid
ldq_ready          in     1     core_clk    TCM takes the request
ldq_addr           out    32    core_clk    line address, 32-byte aligned
ldr_valid          in     1     core_clk    load return valid, in request order
ldr_ready          out    1     core_clk    return FIFO takes the beat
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
``ahb_hreadyout`` and ``ahb_hresp`` as outputs.

================== ======= =============================================================
parameter          default meaning
================== ======= =============================================================
SCAN_CHAINS_TOP    27      scan chains of the top, on ``scan_in[SCAN_CHAINS_TOP-1:0]``
SCAN_CHAINS_LANE   10      scan chains of each lane, lane ``k`` on the ``SCAN_CHAINS_LANE``
                           bits from ``SCAN_CHAINS_TOP + k x SCAN_CHAINS_LANE``
LANE_WIDTH         32      datapath width of each lane in bits, 64 or 32, passed to every lane,
                           the scheduler and the load unit
================== ======= =============================================================

With the default parameters the block has N = 27 + 4 x 10 = 67 scan inputs and
67 scan outputs.

Dispatch
--------

``disp_data`` holds the instruction in bits 31:0, the value of its rs1
register in bits 63:32 and the value of its rs2 register in bits 95:64. The
values serve as the scalar operand of .vx forms, the base address and stride
of loads and stores, and the AVL and ``vtype`` of ``vsetvl*``. The dispatch
queue has 4 entries. ``disp_ready`` is low while the queue is full, in reset
and in the first cycle after it, while a BIST runs, and in the cycle in which
a write of ``BIST_CTRL`` is checked (see Registers).

Load ports
----------

The unit requests whole 32-byte lines on ``ldq_addr``, in the order in which
it needs them. A unit-stride load requests each line of its bytes once, in
address order. A strided load makes one request for each element, at the line
of that element, in element order, also when elements share a line. At most
``LOAD_LEAD`` beats are requested and not yet taken from the return FIFO.

The TCM must return exactly one beat for each accepted request, in request
order, with the 32 bytes of the line. A beat once offered on ``ldr_valid``
stays until it is taken. ``ldr_ready`` is low in reset and in the first cycle
after it. At any other time it is low only when no beat is owed, so the TCM
need not buffer returns beyond what it has in flight.

Store port
----------

Store beats leave in program order. ``st_addr`` is the line, ``st_data`` holds
byte ``b`` for address ``st_addr + b``, and ``st_strb`` marks the bytes to
write. A unit-stride store of ``n`` bytes at address ``a`` writes the lines
from ``a div 32`` to ``(a + n - 1) div 32``, one beat a line, each with the
operation's bytes in that line. A strided store writes one beat for each
element, in element order, with the strobes of that element's bytes. Two
elements that fall on the same bytes are two beats, and the later one must
win.

The bytes whose strobe is low carry no data for the memory, and the TCM must
not write them. They hold whatever the store unit's beat path has in those
places:

* in a beat made from a row of the lanes (a register row, or a result row on
  the bypass), the other bytes of that row, which are the elements past ``vl``
  in the last row of a unit-stride store and the row's other elements in each
  beat of a strided store
* below the first byte of an unaligned unit-stride store, in its first beat,
  the merge register, which keeps the last row taken for an earlier store and
  has no reset, so these bytes are unknown until a store has passed after
  power-up (a core reset does not clear them)
* in the extra beat at the end of an unaligned unit-stride store, above the
  spilled bytes, the rows at the heads of the lane store queues in that cycle

While ``st_valid`` is high and ``st_ready`` low, the whole beat holds:
``st_addr``, ``st_strb`` and all 32 bytes of ``st_data``, the unstrobed ones
included. The port register loads only when the port takes a beat or has none.
In four-state simulation an unstrobed byte can be X and then stays X until the
beat is taken, so a check of the hold compares the beat with case equality
(``!==``), in which X equals X.

Memory order. The unit keeps loads and stores to a common line in program order
at the ports. A load after a store to one of its lines is requested only after
every beat of that store has been accepted. A store after a load from one of
its lines sends its beat for a line only after that load's request for the line
has been accepted. Strided accesses, and unit-stride accesses whose last byte
wraps past the top of the address space, count as touching every line. A store
after such a load, and such a store after any load, sends its first beat only
after every request of that load has been accepted. The TCM must therefore keep
order across its two ports and give each read request the memory as it stands
at the request's acceptance. A load request accepted after a store beat returns
that beat's data, and a beat accepted after a load request does not change that
request's data.

AHB-Lite slave
--------------

A transfer is taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ. Every transfer is a single 32-bit access, so
``ahb_hburst``, ``ahb_hprot`` and the difference between NONSEQ and SEQ carry
nothing. Only ``haddr[7:0]`` is decoded, so the unit's 256-byte window is
selected by ``ahb_hsel`` alone.

The fabric-domain registers (``ID`` and ``SCRATCH``) answer with no wait
states. The core-domain registers are reached through a request and
acknowledge handshake across the clock domains. An access to one takes 3
``fabric_clk`` cycles and at most 4 ``core_clk`` cycles of wait states,
rounded up to whole ``fabric_clk`` cycles, which is 5 at the rated clocks in
simulation. In silicon each of the two synchronizers on the way can resolve a
cycle late, so an access can take up to 7. An ERROR response is the usual two
cycles, with ``ahb_hresp`` high in both and ``ahb_hreadyout`` low in the
first. These accesses answer ERROR and change nothing:

* an ``hsize`` other than 2 (32 bits), or an address that is not a multiple
  of 4
* an unmapped address
* a write to a read-only register
* a write that the register refuses (below)
* any access to a core-domain register while the core domain is in reset, and
  up to the second ``fabric_clk`` edge after it leaves reset (two edges later
  in silicon, where the synchronizers can resolve late)

While the AHB side is in reset, and in the first two ``fabric_clk`` cycles
after ``fabric_rst_n`` rises, the slave takes no transfer and shows
``ahb_hreadyout`` high with ``ahb_hresp`` low.

Lane ports
----------

Every lane input is registered inside the lane next to its pin, with these
exceptions:

* ``st_pop`` is the ready of the store queue head and acts in the same cycle,
  during a freeze as well. It only selects between two next heads that are
  formed ahead of it.
* ``rst_n`` goes through the lane's own reset synchronizer, which releases it
  on the second lane clock edge and is bypassed in ``test_mode``.
* ``test_mode`` is not registered, because it gates the SRAM enables and must
  not pass through a scanned flop.
* ``scan_en``, ``scan_in`` and ``scan_out`` are connected at scan insertion.

The micro-op pin registers load only in cycles that the registered freeze
leaves free, so the top's issue register holds a micro-op through a freeze.

The store outputs come from the queue's head register and the BIST outputs
from flops of ``lane_mbist``. Micro-ops are held for one cycle in the top's
issue register before the lane input register (timing in the specification,
section Pipeline).

==================== ====== ===== ==========================================================
port                 dir    width meaning
==================== ====== ===== ==========================================================
clk                  in     1     core clock in func and bist, group scan clock in test
rst_n                in     1     synchronized core reset, released again inside the lane
lane_id              in     2     lane number, tied in the top
freeze               in     1     freeze of every sequenced stage, from the top's register
iss_ex_valid         in     1     execute micro-op
iss_ex_op            in     5     operation (below)
iss_ex_sew           in     2     0: 8, 1: 16, 2: 32 bits
iss_ex_bank          in     2     bank of the row
iss_ex_vs2_word      in     6     word of vs2
iss_ex_vs1_word      in     6     word of vs1
iss_ex_vd_word       in     6     word of vd
iss_ex_vs2_sel       in     2     vs2 source: 0 none, 1 bank, 2 load bypass, 3 result bypass
iss_ex_vs1_sel       in     3     vs1 source: 0 none, 1 bank, 2 load bypass, 3 result bypass,
                                  4 scalar
iss_ex_vd_sel        in     2     vd source: 0 none, 1 bank, 2 load bypass, 3 result bypass
iss_ex_scalar        in     32    rs1 value or immediate, splat at SEW
iss_ex_row_bytes     in     6     active bytes of the row, 1 to 32
iss_ex_wr_late       in     1     write vd at U + 12 instead of U + 10, set for every .vv form (at
                                  32-bit lanes every form writes at U + 12)
iss_ld_valid         in     1     load write micro-op
iss_ld_bank          in     2     bank of the row
iss_ld_word          in     6     word of the destination
iss_ld_row_bytes     in     6     active bytes of the row
ld_data              in     64    this lane's 8 bytes of the aligned row
iss_st_valid         in     1     store micro-op
iss_st_bank          in     2     bank of the row
iss_st_word          in     6     word of the store data
iss_st_sel           in     1     0 from the bank, 1 from the result register
iss_st_row_bytes     in     6     active bytes of the row
st_valid             out    1     store queue head valid
st_data              out    64    store queue head data
st_strb              out    8     store queue head byte enables
st_pop               in     1     the top takes the head in this cycle
cfg_table_we         in     1     march table write
cfg_table_addr       in     4     march table element
cfg_table_data       in     16    march table entry
cfg_bist_start       in     1     start pulse
cfg_bist_backgrounds in     7     enabled backgrounds
bist_busy            out    1     BIST running
bist_done            out    1     BIST finished since the last start
bist_fail            out    1     a mismatch was found
bist_fail_info       out    24    {bank[1:0], address[5:0], element[3:0], background[2:0], 9'b0}
scan_en              in     1     shift enable
test_mode            in     1     test mode
scan_in              in     L     chain inputs, L = SCAN_CHAINS_LANE = 10
scan_out             out    L     chain outputs
==================== ====== ===== ==========================================================

The store queue pins are on the lane's east edge and all others on its west
edge. ``ld_data``, ``st_data`` and ``st_strb`` carry the whole 64-bit bank word
at either ``LANE_WIDTH``, and no port changes with it. At 32-bit lanes the
execute, load and store micro-ops each come at most every second cycle on
their own channel.

Execute operations
------------------

``vs1`` below is the vs1 operand as selected: a vector EG or the scalar splat.
Elements are SEW bits wide. Shifts use the low log2(SEW) bits of each element
of ``vs1``.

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

The immediate of .vi forms is sign-extended, except for the shifts, whose
immediate is unsigned.

Registers
---------

Registers are 32 bits at ``haddr[7:0]``. Bits that the table does not name
read 0 and are ignored on writes.

====== =========== ====== ====== ========================================================
offset name        access domain contents
====== =========== ====== ====== ========================================================
0x00   ID          RO     fabric 0x45565055
0x04   STATUS      RW1C   core   [0] busy, [1] illegal, [2] misaligned, [3] bist_busy,
                                 [4] bist_done, [11:8] bist_fail by lane
0x08   VL          RO     core   [11:0] current vl
0x0C   VTYPE       RO     core   [7:0] current vtype: [2:0] vlmul, [5:3] vsew, [6] vta,
                                 [7] vma
0x10   BIST_CTRL   RW     core   [0] start (write 1, reads 0), [7:1] backgrounds 0 to 6
0x14   LOAD_LEAD   RW     core   [3:0] beats requested ahead, 1 to 8, 5 after reset
0x18   RETIRED     RO     core   instructions taken from the dispatch queue, wrapping
0x20   BIST_FAIL0  RO     core   lane 0: [31] fail, [23:0] bist_fail_info
0x24   BIST_FAIL1  RO     core   lane 1
0x28   BIST_FAIL2  RO     core   lane 2
0x2C   BIST_FAIL3  RO     core   lane 3
0x40   MARCH0..15  RW     core   march table entries at 0x40 + 4k, [15:0], March C- after
                                 a core reset
0x80   SCRATCH     RW     fabric free for software, reset by fabric_rst_n
====== =========== ====== ====== ========================================================

Every other offset is unmapped. The core-domain registers reset with
``core_rst_n`` to 0, except ``LOAD_LEAD`` and the march table. A core reset
sets the table to March C- (specification, section Memory BIST) in the
registers and in the four lanes, which the core side writes until ``core_clk``
edge 34 after the ``core_rst_n`` pin rises. A core-domain access that arrives
before then is held with wait states until the push has ended, so a read of
the table always returns what the lanes will run. The first access after a
core reset takes about 15 wait states at 75 MHz.

``STATUS``. Writing 1 to bit 1, 2 or 4 clears that flag, and other bits of a
write do nothing. The illegal and misaligned flags are set by the decode of an
offending instruction, and a new offence in the same cycle as a clear wins.
Busy is high while an instruction is in the dispatch queue or in decode, an
operation waits to start or is being sequenced, a load has requests left to
make, a store has beats not yet accepted or store credits out, and for 16
cycles after the last micro-op went to the lanes. Bit 3 is high from an
accepted start until the lanes report idle. Bit 4 is set when all four lanes
report done, and cleared by writing 1 or by a start. It is set one
``core_clk`` cycle after bit 3 falls, so a read in that cycle shows neither,
and software polls bit 4 for the end of a run. A clear in the same core cycle
as the lanes finishing wins. Bits 11:8 are the lanes' ``bist_fail``.

``VL`` and ``VTYPE`` show the state after the last ``vset*`` taken from the
dispatch queue. ``RETIRED`` counts every instruction taken from the queue,
``vset*`` and dropped ones included.

``BIST_CTRL``. Any write is refused while a BIST runs (``STATUS[3]``) or the
unit is busy (``STATUS[0]``). In the cycle after a write reaches the core
domain, dispatch is closed for that one cycle and busy is checked. An
instruction that entered the dispatch queue as the write arrived therefore
shows as busy, and the write is refused. An accepted write sets the
backgrounds, and with bit 0 set it starts the BIST on all four lanes with
those backgrounds, clears ``STATUS[4]`` and the lanes' fail records. A start
with no background enabled runs no march and sets ``STATUS[4]`` without a
fail. Because the lanes see the start a few cycles late, ``STATUS[3]`` and the
closed dispatch count the start as running for 4 cycles, after which the
lanes' ``bist_busy`` takes over. Dispatch reopens when every lane is idle.

``LOAD_LEAD``. Writes of values outside 1 to 8 are refused. A new value
applies from the next request.

``MARCH0..15``. Writes are refused while a BIST runs. A write goes to the
table in all four lanes and to a read-back copy in the AHB registers, which a
read returns. A core reset sets the copy to March C-, and the core side then
writes the same table to the lanes before it takes a request, so the read-back
always shows what the lanes hold.

``BIST_FAILn``. Bit 31 is set by the lane's first mismatch since the last
start, and bits 23:0 give where it was found, as ``bist_fail_info`` above.
