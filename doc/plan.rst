Esker-VPU specification
=======================

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits for
IHP SG13G2 at a core clock of 155 MHz. The chip's RV32 core dispatches
vector instructions to it, and it reads and writes the tightly coupled data
memory (TCM) over 256-bit ports. The top, ``esker_vpu``, holds the dispatch
queue, the chaining scheduler with its sequencer, the bank-port calendar, the
load and store halves of the aligner, the AHB-Lite registers and the test
control. It holds four copies of one hardened lane partition, ``vpu_lane``.
Each lane holds four register banks, an ALU, a multiply-accumulate (MAC) pipe,
a store queue and its own memory BIST controller.

This document is the specification. The ports, registers and transfers are in
the interface specification, and the review of the plan is in the design
review.

Architectural state
-------------------

The unit implements these parts of the RISC-V "V" vector extension:

* ``vsetvli``, ``vsetivli`` and ``vsetvl`` with SEW 8, 16 and 32 and LMUL 1,
  2, 4 and 8. Any other ``vtype`` (fractional LMUL, SEW 64, reserved bits) is
  illegal.
* Unit-stride loads and stores ``vle8/16/32.v`` and ``vse8/16/32.v``, and
  strided loads and stores ``vlse8/16/32.v`` and ``vsse8/16/32.v``, with EEW
  equal to SEW.
* Integer ``.vv``, ``.vx`` and ``.vi`` forms, where RVV defines them, of vadd,
  vsub, vrsub, vand, vor, vxor, vsll, vsrl, vsra, vminu, vmin, vmaxu, vmax,
  vmul, vmulh, vmulhu, vmulhsu, vmacc, vnmsac, vmadd, vnmsub and vmv.v.

Every other encoding, any masked form (vm = 0), an EEW other than SEW, a
register number that is not a multiple of LMUL, and a ``vtype`` that is not
supported set the sticky ``illegal`` flag in ``STATUS`` and are dropped
without any other effect. A strided access whose base address or stride is
not a multiple of the element size sets the sticky ``misaligned`` flag and is
dropped. Unit-stride accesses may start at any byte address.

``vsetvl*`` follows RVV: with rs1 = x0 and rd not x0, vl becomes VLMAX
(LMUL x 2048 / SEW). With rs1 = x0 and rd = x0, vl is kept. Otherwise vl
becomes min(AVL, VLMAX). The unit has no port to return vl to the core, so
the core computes it itself; ``VL`` and ``VTYPE`` can be read over AHB.
After reset vl is 0 and ``vtype`` is SEW 8, LMUL 1. vstart is always 0. An
operation with vl = 0 has no effect.

Tails are undisturbed: bytes of a destination register group beyond vl x
SEW/8 keep their values. Element-group rows past the last active row are not
accessed at all, and the last row is written with the SRAM bit mask.

Element groups, rows and banks
------------------------------

An element group (EG) is 64 bits. A 2048-bit register holds 32 EGs. EG
``j`` of a register lives in lane ``j mod 4`` at lane-local index
``g = j div 4`` (0 to 7). Four EGs with the same ``g``, one in each lane, form
a 32-byte *row*. Row ``i`` of a register group starting at register ``v``
is row ``i mod 8`` of physical register ``r = v + i div 8``.

In every lane, EG ``g`` of register ``r`` is held in bank ``g mod 4`` at word
``2r + (g div 4)``. So row ``i`` of any register group is in bank
``i mod 4`` of all four lanes, whatever the register numbers and LMUL.

The active bytes of an operation are the first ``vl x SEW/8`` bytes of its
register group. Its row count is ``ceil(vl x SEW/8 / 32)``. The active bytes
in row ``i`` are given to the lanes as ``row_bytes`` (1 to 32), and lane
``k`` enables byte ``b`` (0 to 7) of its EG when ``8k + b < row_bytes``.

Pipeline
--------

Every operation is sequenced as one row per cycle, contiguous from its first
row to its last. The sequencer emits the micro-op of each row on one of three
channels: load write, execute and store. A micro-op is held for a cycle in
the top's issue register and then in the lane input register, at the lane's
west pin. We count all timing in the *lane cycle* ``U`` in which a micro-op
sits in the lane input register.

Execute micro-op, lane input register at ``U``:

======== =====================================================================
cycle    action
======== =====================================================================
U + 1    bank read of vs2 (slot 1), when vs2 comes from the bank
U + 2    bank read of vs1 (slot 2), when vs1 comes from the bank (.vv forms)
U + 3    bank read of vd (slot 3), for vmacc, vnmsac, vmadd and vnmsub
U + 5    bypass point: load bypass register and result register of the
         execute micro-op at ``U - 5`` are offered to the operand select
U + 6    operand register
U + 7    MAC stage 1 (partial products), ALU result
U + 8    MAC stage 2 (compression)
U + 9    MAC stage 3 (accumulate)
U + 10   result register, bank write of vd unless ``wr_late``, bypass point
U + 12   bank write of vd when ``wr_late`` (every .vv form, which uses slot 2)
======== =====================================================================

A read requested in cycle ``t`` is sampled by the SRAM at the end of ``t``
and captured by the flop at the bank's DOUT pins at the end of ``t + 1``. It
is used from that flop in cycle ``t + 2``. Every read is so captured with no
logic in front of the capture flop, because the SRAM's clock-to-output is
5.3 ns at the slow corner.

Load write micro-op, lane input register at ``V`` with its 64 bits of load
data: bank write at ``V + 1``, and the load bypass register holds the data in
``V + 1``. An execute micro-op at ``U = V - 4`` can take it.

Store micro-op, lane input register at ``W``: bank read at ``W + 1`` when the
store data comes from the bank. In ``W + 3`` the store data is taken from the
bank's capture flop or from the result register of the execute micro-op at
``U = W - 7``, and pushed into the lane store queue. The queue output shows
it in ``W + 4``, and the top's store port register in ``W + 5``.

Bank phases. Row ``i`` of a stream whose request is at ``U + d`` uses bank
``i mod 4`` in cycle ``U0 + i + d``, where ``U0`` is the lane cycle of row 0.
So in cycle ``t`` the stream uses bank ``(t - U0 - d) mod 4``: it holds one
*phase* ``(U0 + d) mod 4`` for as many cycles as it has rows. Two streams with
different phases never meet in a bank. The streams of one operation have the
phases 1, 2 and 3 (reads) and 2 or 0 (write, late for .vv forms), relative to
``U0``, so an operation never collides with itself at any LMUL.

The chain of a unit-stride load, vmacc.vx and store (64-bit lanes), counted
from the cycle in which a beat is accepted at the west port:

===== ==========================================================================
cycle stage
===== ==========================================================================
0     beat accepted into the return FIFO (8 entries)
2     FIFO read by the sequencer's load row
3     aligner register (byte rotate and merge), top issue register
4     lane input register of the load micro-op (V)
5     bank write of the load, load bypass register
6     operand register of the vmacc micro-op (its U is 0: vd read at 3)
7-9   MAC stages
10    result register, bank write of vd, result bypass
11    lane store queue output (store micro-op W = 3)
12    store port register, ``st_valid`` high
===== ==========================================================================

That is 12 cycles against the bound of 15. In the steady state each lane makes
three bank accesses a cycle, at phases 3 (vd read), 1 (load write) and 2
(vd write), and the fourth bank is free.

Chaining and the scoreboard
---------------------------

The sequencer starts an operation on the cycle on which its first row can be
issued without a hazard. Because every operation runs at one row a cycle and
every stage is frozen together, the start decides the cycle of every row. The
scoreboard keeps, for each physical register, the number of cycles until row
0 of its last pending write lands in the bank, and until row 0 of its last
pending read has been made. Row ``8k + m`` of a group lands ``8k + m`` cycles
after row 0 of the group.

A source row is read from the bank at least one cycle after its write lands.
It may instead be taken from a bypass on the exact cycle of the producer's
bypass point, but only when the consumer's active source bytes are the
producer's, that is when both name the same base register, have the same SEW,
and the consumer's vl is not larger. Otherwise the consumer waits until the
data has landed, so that tail bytes that the producer left undisturbed are
never replaced by bypass data.

A later write to a register lands after every earlier write and every earlier
read of it. A strided load marks its destination registers busy until its last
row is written, and any operation that reads or writes one of them waits.

The three channels carry one row a cycle each, so an operation also waits
until its channel is free for its row count.

Bank-port calendar
------------------

The calendar holds four phase rows of 96 cycles each, one bit a cycle, which
shift by one each cycle that is not frozen. An operation's streams each need
their phase free over the cycles of their rows. The sequencer checks and
reserves all streams of an operation in the cycle that starts it. If a stream
collides, the operation tries again one cycle later. 96 cycles covers the
longest operation at 64-bit lanes: 64 rows of an LMUL 8 group plus a start
delay of up to 16 and the 12 cycles of the execute pipeline. A strided load's
row write reserves a single cycle of phase 1 when the row is assembled.

Freeze
------

Load return stalls and store back-pressure stop the machine as a whole. Two
cycles ahead the sequencer predicts whether the return FIFO will hold the beat
that a load row needs, and whether the lane store queues will have room for a
store row (store credits). If not, a freeze cycle passes through two flop
stages (the top's freeze register and the lane input freeze register), so
that the sequencer, the calendar, the aligner and every sequenced stage of the
four lanes stop in the same cycle. During a freeze no SRAM is enabled and
every capture flop holds, so every chained operation slips together and the
reserved bank slots stay valid.

Store credits equal the lane store queue depth of 14 entries. A credit is
taken when a store row is issued and returned when the store port register
takes that row from the four lanes. The credit loop, from the decision through
the lane pipeline, the port register and back through the channel, is 13
cycles, so 14 entries keep the store side at one row a cycle.

Load and store paths
--------------------

A unit-stride load of ``n`` bytes from address ``a`` requests the 32-byte
lines from ``a div 32`` to ``(a + n - 1) div 32`` in order. With ``a mod 32
= o`` not zero, the first beat is read into the aligner's merge register by
a priming slot, and row ``i`` is bytes ``o`` to 31 of beat ``i`` followed by
bytes 0 to ``o - 1`` of beat ``i + 1``. The load request unit keeps at most
``LOAD_LEAD`` (a register, 5 after reset) beats requested and not yet read
from the FIFO, so that beats wait for about two cycles in the FIFO and the
chain latency stays near 12 cycles. The TCM is taken to serve requests in
order. ``ldr_ready`` is high whenever the FIFO has room.

A unit-stride store of ``n`` bytes to address ``a`` takes rows from the four
lane store queues in order and writes the lines from ``a div 32`` to
``(a + n - 1) div 32``. Each beat holds the row bytes that fall in its line,
rotated by ``a mod 32``, with ``st_strb`` set for exactly those bytes.

Strided accesses move one element a beat. A strided load requests the line of
each element, assembles rows in the aligner and writes each row when it is
complete or holds the last element. A strided store writes one beat for each
element, with ``st_strb`` set for its bytes. Strided accesses are not chained.

Memory order
------------

Loads and stores are issued in program order, but a load's requests may be
made ahead of an earlier store's beats. A load operation is posted to the load
request unit only when no earlier store that is not yet fully accepted at the
store port touches one of its lines. A store operation is started only when
every earlier load that touches one of its lines has made all its requests.
The line ranges of strided accesses are the lines from their lowest to their
highest element. This is enough to avoid both deadlocks of the design review,
because no operation ever waits for a later one.

Memory BIST
-----------

Each lane has one programmable march controller, ``lane_mbist``, that runs
its four banks in parallel through the SRAMs' BIST ports. It follows the
stored march-element table and the word-oriented data backgrounds of "On the
Design and Implementation of Embedded Memory Testing and Built-In Self-Test
Schemes", chapters 2 and 3. A 64-bit word needs log2(64) + 1 = 7 backgrounds:

===== ======================
index background
===== ======================
0     0x0000000000000000
1     0x5555555555555555
2     0x3333333333333333
3     0x0F0F0F0F0F0F0F0F
4     0x00FF00FF00FF00FF
5     0x0000FFFF0000FFFF
6     0x00000000FFFFFFFF
===== ======================

The table has 16 elements of 16 bits, written over AHB and broadcast to the
four lanes:

====== ==================================================================
bits   field
====== ==================================================================
15     last element of the algorithm
14     address order: 0 ascending, 1 descending
13:12  number of operations minus one (1 to 4)
11:0   operation ``k`` in bits ``3k+2`` to ``3k``: bits 2 and 1 are the
       kind (00 read and compare, 01 write, 10 no operation), bit 0 selects
       the background (0) or its inverse (1)
====== ==================================================================

For each background enabled in ``BIST_CTRL``, in index order, the controller
runs every element from 0 to the last, and each element runs its operations
at every address in its order. A read compares all four banks' words with the
expected value, and the first mismatch is recorded in the lane's
``BIST_FAIL`` register. March C- is, for example, 0x0002, 0x1008, 0x100E,
0x5008, 0x500E, 0x8000 (the last element reads 0).

The controller keeps ``A_MEN`` and ``A_BIST_MEN`` low for one cycle before and
after ``A_BIST_EN`` changes. A BIST is started only when the unit is idle, and
``disp_ready`` is low while one runs.

Clocks, resets and modes
------------------------

====================== ================= ========= ===================
clock                  source            period    modes
====================== ================= ========= ===================
``core_clk``           port              6.45 ns   func, bist
``fabric_clk``         port, asynchronous 13.33 ns func, bist
``scan_clk``           port (pad)        20 ns     shift, capture
``scan_clk_top``,      group clock muxes 20 ns     shift, capture
``scan_clk_lane0..3``
====================== ================= ========= ===================

Setup uncertainty is 200 ps and hold uncertainty 50 ps on every clock.

``core_rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``core_clk``. It resets the core domain and the four lanes.
``fabric_rst_n`` likewise resets only the AHB side. Each end of every AHB to
core handshake is reset when either domain is in reset. While the core domain
is in reset, an AHB access to a core-domain register gets an ERROR response,
and the dispatch, load and store ports accept no transfer. Each reset must be
held low for at least 16 cycles of ``fabric_clk`` (214 ns), long enough for
the other domain to see it through its synchronizer, and for every clock and
handshake to settle.

Modes:

========= ============== ========== ===========================================
mode      ``test_mode``  ``scan_en`` clocks
========= ============== ========== ===========================================
func      0              0          ``core_clk``, ``fabric_clk``; BIST idle
bist      0              0          as func, with the march controllers running
shift     1              1          five staggered group clocks from ``scan_clk``
capture   1              0          ``scan_clk`` to all five groups, aligned
========= ============== ========== ===========================================

In ``test_mode`` the SRAM wrapper holds ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` low, and the DOUT capture flops take a bypass of the write data.
The synchronized resets are bypassed by the reset ports.

Shift stagger. The five scan groups (the top and each lane) shift in two slots
on alternate ``scan_clk`` pulses. Slot A (the top, lane 0 and lane 1) shifts
on even pulses and slot B (lane 2 and lane 3) on odd pulses, through clock
gates in ``vpu_test_ctrl`` enabled by a slot flop that is cleared while
``scan_en`` is low. Within a slot the groups take taps of one delay line,
2.4 ns apart at the fast corner. A shift bit takes two ``scan_clk`` pulses.
In capture the delay lines and slot gates are bypassed and all groups take the
same pulse. The tester changes ``scan_en`` only after ``scan_clk`` has been
low for a full period, and leaves one idle period on each side of the capture
pulse.
