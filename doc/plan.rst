Esker-VPU specification
=======================

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits for
IHP SG13G2 at a core clock of 155 MHz. The chip's RV32 core dispatches
vector instructions to it, and it reads and writes the tightly coupled data
memory (TCM) over 256-bit ports. The top, ``esker_vpu``, holds the dispatch
queue, the chaining scheduler with its start unit and sequencer, the
bank-port calendar, the load and store halves of the aligner, the AHB-Lite
registers and the test control. It holds four copies of one hardened lane
partition, ``vpu_lane``. Each lane holds four register banks, an ALU, a
multiply-accumulate (MAC) pipe, a store queue and its own memory BIST
controller.

This document is the specification. The ports, registers and transfers are
in "Esker-VPU interface", what the chip needs around the block is in
"Esker-VPU integration notes", the review of the plan is in "Esker-VPU
design review", and the checks of the design are in "Esker-VPU checks and
benches".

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
register number that is not a multiple of LMUL, a ``vmv.v`` whose vs2 field
is not 0, and a ``vtype`` that is not supported set the sticky ``illegal``
flag in ``STATUS`` and are dropped without any other effect. A strided access
whose base address or stride is not a multiple of the element size sets the
sticky ``misaligned`` flag and is dropped. An illegal encoding sets only the
illegal flag, even when its address or stride is also misaligned. Unit-stride
accesses may start at any byte address.

``vsetvl*`` follows RVV. With rs1 = x0 and rd not x0, vl becomes VLMAX
(LMUL x 2048 / SEW). With any other rs1, or the immediate of ``vsetivli``, vl
becomes min(AVL, VLMAX). With rs1 = x0 and rd = x0 the unit keeps vl but
clamps it to the new VLMAX. The ISA leaves that case reserved when VLMAX
changes, and the clamp keeps vl legal. The unit has no port to return vl to
the core, so the core computes it itself. An unsupported ``vtype`` is dropped
like any other illegal encoding, so vl and ``vtype`` keep their values, and
the core keeps vill itself. ``VL`` and ``VTYPE`` can be read over AHB. The
``vta`` and ``vma`` bits of ``vtype`` are kept and read back, but change
nothing. After reset vl is 0 and ``vtype`` is SEW 8, LMUL 1. vstart is
always 0. An operation with vl = 0 is not executed, but an illegal or
misaligned encoding still sets its flag.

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

Every operation is sequenced as one row per cycle at 64-bit lanes, or one
row every second cycle at 32-bit lanes (``ROW_CYCLES`` is 1 or 2),
contiguous from its first row to its last. The sequencer emits the micro-op of each row on one of three
channels: load write, execute and store. We count all timing in the *lane
cycle* ``U`` in which a micro-op sits in the lane input register, the pin
register at the lane's west edge. A row leaves its channel in ``U - 4``,
passes the sequencer's two output registers in ``U - 3`` and ``U - 2`` and
the top's issue register in ``U - 1``, and fans out from there to the four
lanes.

Execute micro-op, lane input register at ``U``:

======== =====================================================================
cycle    action
======== =====================================================================
U + 1    bank read of vs2 (slot 1), when vs2 comes from the bank
U + 2    bank read of vs1 (slot 2), when vs1 comes from the bank (.vv forms)
U + 3    bank read of vd (slot 3), for vmacc, vnmsac, vmadd and vnmsub
U + 5    bypass point: load bypass register and result register of the
         execute micro-op at ``U - 5`` are offered to the operand select
U + 6    operand register, with a separate copy of vs2 and vs1 for the ALU
U + 7    MAC stage 1 (Booth rows and first carry-save reduction), ALU stage
         1 (sum, logic operations, shift, byte compares of MIN and MAX)
U + 8    MAC stage 2 (second reduction, then the two rows added in 8-bit
         chunks), ALU stage 2 (element decision and pick of MIN and MAX)
U + 9    MAC stage 3 (carries between chunks, half select, negate), ALU
         result
U + 10   result register, bank write of vd unless ``wr_late``, bypass point
U + 12   bank write of vd when ``wr_late``
======== =====================================================================

From ``U + 6`` on, a cycle in this table names the register that holds a
stage's result, and the logic of the stage works in the cycle before. The byte
compares of MIN and MAX, for example, are made in ``U + 6`` from the operand
register and held in ``U + 7``. The MAC's chunk sums are formed in ``U + 7``
and held in ``U + 8``, and the carries between chunks, within each product
field, are added in ``U + 8``.

A read requested in cycle ``t`` is sampled by the SRAM at the end of ``t``
and captured by the flop at the bank's DOUT pins at the end of ``t + 1``. It
is used from that flop in cycle ``t + 2``. DOUT reaches the capture flop
through a single mux (for freeze and test mode) and no other logic, because
the SRAM's clock-to-output is 5.3 ns at the slow corner.

Every .vv form writes vd late, at ``U + 12``. Its vs1 read at ``U + 2`` has
the phase of a write at ``U + 10``, so an operation of more than 8 rows would
collide with itself. The late write is kept even when vs1 comes from a
bypass, which leaves ``wr_late`` a property of the form alone.

Load write micro-op, lane input register at ``V`` with its 64 bits of load
data: bank write at ``V + 1``, and the load bypass register holds the data in
``V + 1``. An execute micro-op at ``U = V - 4`` can take it.

Store micro-op, lane input register at ``W``: bank read at ``W + 1`` when the
store data comes from the bank. In ``W + 3`` the store data is taken from the
bank's capture flop or from the result register of the execute micro-op at
``U = W - 7``, and pushed into the lane store queue. The queue output shows
it in ``W + 4``, and the top's store port register in ``W + 5``.

32-bit lanes. ``LANE_WIDTH`` is set to 32 at both levels, the width whose
whole design comes nearest 132,000 cells ("Trial synthesis and the lane
width"), and 64 still builds and passes the testbench. With clock gates at
both levels the design synthesizes to 123,942 cells at 32 bits (four lanes of
17,814, ``vpu_core`` 52,600 and the top shell 86) against 152,317 at 64, and
that count is the planned size. It sets the width of
the operand register, the ALU, the MAC and the result register. The banks, their 64-bit word, the
element-group mapping, the load data and the store queue stay as they are,
so every bank access still moves a whole word, once a row. An execute
micro-op passes the execute stages twice: its low half in the cycles of the
table above, and its high half one cycle behind it, in the cycle that the
sequencer leaves free. The lane makes the high-half copy itself at its input
register, and the copy travels down the execute pipeline with the micro-op,
so a freeze between the two halves stops both. The holding registers load
only for the low half, so they keep the row's word for both halves. The
differences from the table:

======== =====================================================================
cycle    action at 32-bit lanes
======== =====================================================================
U + 5    operand select of the low half, with vd straight from the capture
         flop, whose high half is held for the next cycle
U + 6    operand select of the high half
U + 10   result register with the low half, whose high half at the
         register's input makes up the word for a store
U + 11   result register with the high half
U + 12   bank write of vd, for every form
======== =====================================================================

The load data stays 64 bits at the lane pins. The bank takes whole words,
so a 32-bit load path would only move the word's assembly register from the
aligner into the lane, and add a cycle to the chain. The load bypass
register loads only for a load micro-op, so that it holds the word through
``V + 2`` for the consumer's high half. The store queue keeps whole words,
and the store data comes from the bank's capture flop as before or, in
``W + 3 = U + 10``, from the low half in the result register and the high
half at its input. A store therefore takes the result bypass at ``W = U + 7``
at both widths. The high half comes from the MAC or ALU output register
through the result register's select, so the path into the queue is only one
mux longer than from the result register.

Bank phases. Row ``i`` of a stream whose request is at ``U + d`` uses bank
``i mod 4`` in cycle ``U0 + i + d``, where ``U0`` is the lane cycle of row 0.
So in cycle ``t`` the stream uses bank ``(t - U0 - d) mod 4``: it holds one
*phase* ``(U0 + d) mod 4`` for as many cycles as it has rows. Two streams with
different phases never meet in a bank. The streams of one operation have the
phases 1, 2 and 3 (reads) and 2 or 0 (write, late for .vv forms), relative to
``U0``, so an operation never collides with itself at any LMUL.

At 32-bit lanes row ``i`` of the stream uses bank ``i mod 4`` in cycle
``U0 + 2i + d``. Two streams meet in a bank only if ``2i + d0 = 2j + d1``
with ``i`` and ``j`` equal mod 4, that is only if ``d0`` and ``d1`` (counted
from a common cycle) are equal mod 8. A stream therefore holds a phase
``(U0 + d) mod 8``, uses bank ``(t - p) / 2 mod 4`` in the cycles ``t`` of
its phase's parity and is idle in the others, and two streams of different
phases never meet. One operation has the offsets 1, 2 and 3 (reads) and 12
(write), which are different mod 8, so it never collides with itself. A
write at ``U + 11``, as soon as the word is whole, would share phase 3 with
the vd read of vmacc and its kin (the write of row ``i`` meets the read of
row ``i + 4`` in its bank), so the
word is held one more cycle. A load writes at phase ``V0 + 1`` and a store
reads at ``W0 + 1``, as at 64-bit lanes.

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
11    lane store queue output (store micro-op W = 7)
12    store port register, ``st_valid`` high
===== ==========================================================================

That is 12 cycles against the bound of 15, and the same at 32-bit lanes,
where the store micro-op (``W = 7``) pushes the word in cycle 10 with its
high half from the result register's input. For unaligned buffers the
latency is counted for each store beat, from the last load beat that holds
one of its bytes. The streams of the steady state
are then at phases 3 (vd read), 4 (vd write) and 5 (load write) relative to
the vmacc's ``U0``, each busy every second cycle.

In the 64-bit steady state each lane makes three bank accesses a cycle, at
phases 3 (vd read), 1 (load write) and 2 (vd write), and the fourth bank is
free. In the testbench the worst of the
eight rows of an isolated chain takes 12 cycles, the first rows of the load
included, because a load's first request goes out only ``LOAD_LEAD``
cycles before its first pop (see Load and store paths).

Starting operations
-------------------

Instructions leave the 4-entry dispatch queue in order and are decoded one at
a time. A ``vset*`` takes effect at decode. A decoded operation waits in one
register, where a load is entered in the memory-order table once the
memory order allows (see Memory order), and then moves into the start unit.

The start unit handles one operation at a time and takes five steps for it:

======== ====================================================================
step     work
======== ====================================================================
gather   largest scoreboard counter of each register group, in two halves
need     earliest lane cycle that each source and the destination allow,
         and the bypass candidate
plan     candidate lane cycle of row 0, turned into calendar masks
check    calendar and every other condition, with the result registered,
         again each cycle until the plan passes
start    booking of a copy of the masks that has shifted with the calendar,
         update of the scoreboard, hand-over to the channel
======== ====================================================================

The next operation enters gather in the cycle after the start, so the unit
takes 5 cycles per operation. Starting fixes ``U0``, the lane cycle of row 0,
and with it the cycle of every row. The earliest ``U0`` is counted from the
check, one cycle ahead of the start:

================== ===========================
operation          earliest ``U0`` after check
================== ===========================
execute, store     6
unit-stride load   15
strided load       5
================== ===========================

A started operation needs 5 cycles to reach the lanes. A load starts 9
cycles later than that, because the consumer behind it reaches its own check
at least 5 cycles after it and must still meet the load bypass 4 cycles ahead
of the load row. A strided load books no streams when it starts, and its 5 is
only the lane cycle of row 0 that its order checks use. At 32-bit lanes an
unaligned unit-stride load starts at 16 at the earliest, because its priming
slot takes two cycles and its hand-over must still come ten cycles ahead of
the priming pop.

``U0`` is also never earlier than ``ROW_CYCLES`` after the last row of the
operation ahead on the same channel, plus ``ROW_CYCLES`` for the priming slot
of an unaligned unit-stride load. At 32-bit lanes a channel slot waits one
cycle after each row it issues, which keeps the rows of a channel two cycles
apart across operations too.

The candidate for ``U0`` is the exact bypass cycle while that can still be
met, and otherwise the earliest cycle that the channel allows. After a
calendar collision the candidate is kept as an offset from the current cycle,
so ``U0`` moves one cycle later with every retry. The same run of lane cycles
one cycle later is the same run of calendar bits on the next phase, so the
calendar reuses the masks it holds, rotated by one phase. Any other wait (a
source that has not landed, a busy channel) drops the candidate and takes the
earliest cycle again, to avoid a gap behind the previous operation of the
channel, which would shift the bank phases of the chain.

With 5 cycles per operation, each channel of a chain of load, vmacc.vx and
store at LMUL 1 (at most 8 rows an operation) gets 8 rows every 15 cycles,
about 53% of a row per cycle. At LMUL 2 and above every full-length operation
has 16 rows or more, and the chain runs at one row a cycle.

The scoreboard keeps, for each physical register, the number of cycles until
row 0 of its last pending write lands in the bank, and until row 0 of its last
pending read has been made. Row ``8k + m`` of a group lands ``8k + m`` cycles
after row 0 of the group, or ``2 x (8k + m)`` at 32-bit lanes, where every
count of the scoreboard that goes by rows counts two cycles a row. Two bypass records, for the last started load and
the last started execute operation, hold the producer's base register, SEW,
vl, the registers it writes and the cycles left to its bypass point. With the
two counters, that gives for each register what the sequencer model keeps: the
landing of row 0 of the last write, the last read, the bypass countdown and its
kind (load or result), and the writer's base register, SEW and vl for the
bypass test.

A source row is read from the bank at least one cycle after its write lands.
It may instead be taken from a bypass on the exact cycle of the producer's
bypass point, but only when the consumer's active source bytes are the
producer's, that is when both name the same base register, have the same SEW,
and the consumer's vl is not larger. Otherwise the consumer waits until the
data has landed, so that tail bytes that the producer left undisturbed are
never replaced by bypass data. The load bypass serves the last started load,
and the result bypass the last started execute operation. A later operation
that writes one of their registers ends the bypass. A store can take its data
from the result bypass.

The bypass is decided per operand for the whole register group. A source
either takes every row of its group from the bypass or reads every row from
the bank. When several sources could bypass on different cycles, only one
candidate is aimed at, and the other sources read the bank or wait. The
sequencer model takes the first of vs2, vs1 and vd. The design takes the load
bypass ahead of the result bypass, and every source that names the chosen
producer's base register takes it.

A later write to a register lands after every earlier write and every earlier
read of it. A strided load marks its destination registers busy, and any
operation that reads or writes one of them waits. For its own
write-after-write and write-after-read checks, the strided load counts its row
0 as landing 6 cycles after the start, which is no later than any strided row
can reach the bank. The design counts it one cycle earlier, which only makes
the check stricter. The busy mark clears when the last row is booked, and from
then on the landing counters of the destination registers hold readers and
writers back until that row has been written. This has the effect of clearing
busy when the last row is written into the bank. A strided row enters the
sequencer only after the rows of the previous load have left the load channel.

Each channel carries one row a cycle. It holds the operation that is running
on it and at most one more that has started and waits for its first row. An
operation starts only when its channel has no such waiting operation. A store
also starts only after the last beat of its descriptor has left for the store
unit, and no load starts while a strided load is running.

Bank-port calendar
------------------

The calendar holds four phase rows over a horizon of 96 lane cycles (160 at
32-bit lanes), one bit a cycle, which shift by one each cycle that is not
frozen. At 32-bit lanes there are eight phases, and row ``c`` holds phases
``2c`` and ``2c + 1``, whose streams use cycles of opposite parity and so
never share a bit. A retry one cycle later moves a mask one phase on: at
32-bit lanes a bit of an even cycle stays in its row and a bit of an odd
cycle moves to the next row. The streams of an operation
sit at offsets 1 (vs2 read, store data read or load write), 2 (vs1 read),
3 (vd read), 10 (vd write) and 12 (late vd write, and every vd write at
32-bit lanes) from the lane cycle of each row, and each needs its phase free over the cycles of its rows. In the plan
step the start unit turns its candidate into one mask a phase, so the check
step is only an AND of the masks with the calendar. Its result is registered,
and the start in the next cycle books a copy of the masks that has shifted
along with the calendar. An operation
whose streams would run past the horizon waits. The horizon covers the
longest operation, 64 rows of an LMUL 8 group, plus a start delay of up to
16 and the 12 cycles of the execute pipeline, rounded up to 16:
``64 x ROW_CYCLES + 32``, which is 96 at 64-bit lanes and 160 at 32-bit
lanes. At 32-bit lanes the rows alone take 128 cycles, and 144 would leave
an LMUL 8 vmacc too little room behind its load to meet the load bypass,
since its last write is at ``U0 + 138``. The times of the scheduler are 7
bits wide at 64-bit lanes and 8 bits at 32-bit lanes for this horizon.

A strided load books no streams when it starts. Each of its rows is booked
when it enters the sequencer, as the single bank cycle of its write five
cycles later. If that cycle is taken, the row waits. At 32-bit lanes its phase
is ``(t + 5 - 2b) mod 8`` for bank ``b``.

A strided row booked in the same cycle as a start is booked first, and the
start must not take its bank cycle. The registered check cannot see a row
booked in its own cycle or in the start cycle, but it does not need to. Such a
row takes a bank cycle at most 5 cycles after the start, and every stream of
a starting operation lies at least 6 cycles after it.

Freeze
------

Load return stalls and store back-pressure stop the machine as a whole. Two
cycles ahead the sequencer predicts whether the return FIFO will hold the beat
that a load row needs, and whether the lane store queues will have room for a
store row (store credits). If not, a freeze cycle passes through two flop
stages (the top's freeze register and the lane's freeze pin register), so
that the sequencer, the calendar, the aligner and every sequenced stage of the
four lanes stop in the same cycle. During a freeze no SRAM is enabled and
every capture flop holds, so every chained operation slips together and the
reserved bank slots stay valid. At 32-bit lanes a freeze can fall between the
two halves of a row. The half travels with the micro-op in the lane's execute
pipeline, and the calendar's time base, the sequencer's row spacing and the
aligner all stop with it, so the halves resume in step.

These parts keep running during a freeze: the request side of the load unit,
the write of the return FIFO, the outputs of the lane store queues (``st_pop``
acts in a frozen cycle too), the store descriptor's beats and the whole store
unit. If they froze, a freeze
that waits for a beat or a credit would never end.

Store credits equal the lane store queue depth of 14 entries. A credit is
taken when a store row is issued and returned two cycles after the store unit
takes that row from the four lane queues, through one flop in the store unit
and one on entry to the scheduler. The credit loop, from the decision through
the lane pipeline, the store unit and back through the channel, is 13 cycles
at either width, because the store micro-op takes the same stages. At 64-bit
lanes it holds 13 rows, so 14 entries keep the store side at one row a
cycle. At 32-bit lanes it holds 7 rows, since a row comes every second
cycle.

The credits must also exceed the store rows that can sit in frozen stages
between the issue and the push into the lane store queue, about five in the
design, or three at 32-bit lanes. With no more credits than that, a credit freeze can hold every row
whose credit is out, the store unit finds nothing to take, no credit returns,
and the unit deadlocks. 14 is well above 5.

Load and store paths
--------------------

A unit-stride load of ``n`` bytes from address ``a`` requests the 32-byte
lines from ``a div 32`` to ``(a + n - 1) div 32`` in order. With ``a mod 32
= o`` not zero, the first beat is read into the aligner's merge register by
a priming slot, and row ``i`` is bytes ``o`` to 31 of beat ``i`` followed by
bytes 0 to ``o - 1`` of beat ``i + 1``. The load unit keeps at most
``LOAD_LEAD`` (a register, 5 after reset) beats requested and not yet read
from the FIFO, so that beats wait for about two cycles in the FIFO and the
chain latency stays near 12 cycles. The first beats of a load are paced the
same way: the scheduler hands a unit-stride load's descriptor to the load unit
10 non-frozen cycles before its first pop (or its priming pop), and the load
unit holds it for another ``9 - LOAD_LEAD`` cycles, so the first request goes
out ``LOAD_LEAD`` cycles before the first pop. A freeze inside that last short
window releases the requests a little early, which costs FIFO wait but never
correctness. A strided load has no row slots to count from, so it is handed
over when it enters the start unit, with the same hold. A TCM latency above
``LOAD_LEAD - 3`` cycles, or request stalls, shows as freezes on the first
pops. Since ``LOAD_LEAD`` is at most the FIFO
depth of 8, the FIFO always has room for every beat still owed.
``ldr_ready`` is therefore low only in reset, in the first cycle after it,
and when no beat is owed. The TCM is taken to serve requests in order. At
most 4 loads are posted and not yet fully requested, and the next one takes
over the request port in the cycle of the last request of the one before, so
back-to-back loads leave no gap.

At 32-bit lanes the pops come every second cycle, and unit-stride requests are
spaced the same way, so that a beat still waits about two cycles in the
FIFO. Requested back to back, the later beats of a load would wait up to
``LOAD_LEAD`` cycles more and put the chain past its bound.

A strided load requests the line of each element, one request an element,
and the load unit takes each element from its beat and assembles the rows.
A row is handed to the sequencer when it is complete or holds the last
element, and is written once its bank cycle is booked. Only one strided load
runs at a time, and unit-stride loads wait until it has finished, because the
return FIFO is in order and the strided beats are taken from its head.

The store unit in the east strip decodes store descriptors one ahead of use.
A descriptor holds 79 bits (address, stride, strided, SEW and byte count),
and a unit-stride store carries its order gate in the stride field (section
Memory order). It
crosses the lane column in three beats of 27 bits on consecutive cycles,
highest bits first, with ``st_desc_valid`` high on each beat. The beats leave
the scheduler from flops, and the store unit shifts them into its entry
register and pushes the descriptor into a FIFO of 2 entries in the cycle after
the last beat. The two top bits of the first beat carry nothing. Sent in one
cycle, the descriptor took 80 of the roughly 100 wires between the west region
and the east strip, more than one channel can carry (section Floorplan), and
which channel they took was left to placement. There is no ready. The
scheduler keeps at most 4 stores open, and the entry register, the FIFO, the
decoded descriptor and the active one always have room for them. An assertion
in the store unit catches a descriptor that arrives at a full FIFO, and one
catches a gap between the beats of a descriptor.

The beats leave as soon as the store enters the start unit, and the scheduler
sends no descriptor while one is in flight. Operations pass through the start
unit at least four cycles apart, so this never holds a store back. The store unit writes
nothing before the store's first row reaches it, and rows issue only after the
start, so the descriptor may arrive before the memory-order wait below has
cleared. The store starts once its last beat has left and the wait has
cleared. In the isolated chain the last beat leaves several cycles before the
start is due. The beats have no framing of their own. Both ends are reset by
``core_rst_n`` and are idle when it is released, and every descriptor is sent
whole, so the store unit counts the beats from reset.

A unit-stride store of ``n`` bytes to address ``a`` takes rows from the four
lane store queues in order and writes the lines from ``a div 32`` to
``(a + n - 1) div 32``. Each beat holds the row bytes that fall in its line,
rotated by ``a mod 32``, with ``st_strb`` set for exactly those bytes. When
the last byte falls past the line of the last row, the last beat takes only
the bytes kept from the row before. For example, 40 bytes at offset 30 are
two rows and three beats. A strided store writes one beat for each element,
with ``st_strb`` set for its bytes, and holds its row at the queue heads until
the last element of the row has gone. Strided accesses are not chained.

Beats go to the store port register through a skid register, so that
``st_ready``, which arrives 3.2 ns into the cycle, reaches only the port and
skid enables and never the pop of the lane queues. The chained path still
adds only the port register: a row at the lane queue output in ``W + 4`` is
on ``st_valid`` in ``W + 5``. A beat that the order gate holds (section Memory
order) waits in the port register with ``st_valid`` low, and the port
register then takes no other beat. A store operation is done (``st_op_done``) one
cycle after its last beat is accepted. The scheduler registers ``st_op_done``
on entry, so memory order sees the completion one cycle later.

Each lane store queue holds 14 rows, 13 in a ring and one in the head
register that drives the lane's store outputs. Every push is written into the
ring, also one that goes straight on to the head, so the ring writes do not
depend on ``st_pop``. The next head is formed ahead for both values of
``st_pop``, which arrives late and only selects one of them. ``st_pop`` acts
in the cycle in which it is high, during a freeze as well.

Memory order
------------

Loads and stores are issued in program order, but a load's requests may be
made ahead of an earlier store's beats. A store is *open* from the cycle it
enters the start unit until the scheduler has seen it done. A load is posted
to the memory-order table only when no open store touches one of its lines.
That test is registered, so a load is posted one cycle after its decode at the
earliest. The table holds the load's descriptor until it is handed to the load
unit, in program order.

A store after a load from one of its lines follows that load's requests line
by line at the store port. Every line request of a unit-stride load has a
number, counted modulo 1024 in the order in which the load unit makes the
requests (strided requests are not counted). The scheduler keeps the number of
each posted load's first request, and the store unit counts the accepted
requests (``ldq_valid`` and ``ldq_ready`` both high, not only presented), from
a signal of the load unit. When a unit-stride store enters the start unit, the
youngest earlier unit-stride load that shares one of its lines and is still
requesting gives it two numbers:

* ``first``, the load's request for the store's first line, ``n_l + s_lo -
  l_lo``, where ``n_l`` is the number of the load's first request, ``l_lo``
  the load's first line and ``s_lo`` the store's first line
* ``last``, the number of the load's last request

They reach the store unit in the stride field of the store's descriptor,
which a unit-stride store does not use. Beat ``j`` of the store writes line
``s_lo + j`` and may leave once request ``min(first + j, last)`` has been
accepted. In the chain ``vle8.v v8, (a)``, ``vmacc.vx v16, x, v8``,
``vse8.v v16, (a + 256)`` at LMUL 8 (64 lines), for example, store beat 0
waits for the load's request of line 8, and beats 56 to 63, which write lines
past the load, wait for its last request. The rule holds for every line of
the load with any stall pattern at the TCM, because the requests are taken in
program order. A store whose first line is below the load's waits for requests
of earlier loads on its first beats, which is stricter than needed but harmless.

A beat that waits is held in the store port register with ``st_valid`` low.
The store unit compares the beat's request number with its count from
registers, and the accept of the current cycle joins the result in the last
gates before the ``st_valid`` flop, so ``st_valid`` rises in the cycle after
the acceptance. The beats behind it wait in the skid register and the lane
store queues as under ``st_ready`` low, and neither ``st_pop`` nor the credits
depend on ``ldq_ready``. A store's numbers are dropped once its last request
has been accepted, so that the modulo compare stays in range while the store
waits behind another one at the port. Four posted loads owe at most 260
requests.

Any other earlier unit-stride load that shares a line with the store is waited
for in full: the store starts only when that load has made all its requests,
as after a strided load. Numbers taken from two loads could hold a beat for a
request of the younger load that the start check below does not bound.

The start check of a store does not order it, but it keeps the hold from
deadlocking. A held beat ``j`` lets the store rows behind it take the 14
credits, rows ``j + 2`` to ``j + 15`` at most, and the row after them freezes
the lanes. The load unit makes the load's request for line ``X`` once line
``X - LOAD_LEAD`` has been popped. Each posted load keeps, once it has started,
the lane cycle ``t_l`` of its first pop (the priming pop of an unaligned load),
and with ``R`` lane cycles between the rows of a channel (2 at 32-bit lanes, 1
at 64-bit lanes) line ``X`` of the load is popped at ``t_l + R (X - l_lo)``. A
store whose row 0 is at ``t_s`` reaches row ``j + 15`` at ``t_s + R (j + 15)``.
The pop comes first for every beat when
``t_s - t_l >= R (s_lo - l_lo - LOAD_LEAD - 15)``, so the check step of a store
passes only when its candidate ``U0`` meets

``t_s - t_l >= R (s_lo - l_lo + u - W)``

for the load that it follows, where ``u`` is 1 for a store that does not start
on a line boundary and 0 otherwise, and ``W`` is at most ``15 +
LOAD_LEAD``. The load must also have been handed over, 10 cycles before its
first pop, and the load unit must have room for it, which it has once the load
three places ahead has popped its last line. Both come before the freeze for
``W`` up to 18. ``W`` is 14, which leaves 2 lines at the smallest
``LOAD_LEAD`` of 1. A larger ``W`` would only let stores start earlier with
more beats held. In the chain of section Pipeline the store takes the result
bypass at ``t_s = t_l + 3``, which the check allows up to 15 lines above the
load at 32-bit lanes and 17 at 64-bit lanes, one line less for a store that
does not start on a line boundary. That covers every chain whose order allows
15 cycles, which reach 8 lines above the load at 32-bit lanes and 16 at
64-bit lanes (17 where the load starts further into its line than the store,
because ``t_l`` is then its priming pop). A store that the check holds past
the bypass reads vd from the banks after the bank write, 6 cycles later. With the gate, the chain with its store 8
lines above its load takes 15 cycles at 32-bit lanes, the cycle after the
load's request for the beat's line, and 12 cycles up to 6 lines above.

A store after a strided load, or after a unit-stride load that wraps, can
start only when that load has made all its requests, and so can a strided or
wrapping store after any load from one of its lines. Its descriptor may reach
the store unit before that. A unit-stride access touches the lines from its
first byte to its last, with addresses modulo 2^32. One whose last line wraps
below its first is taken to touch every line, as a strided access is. That is
stricter than its element range but still correct, and it removes any overlap
of loads and stores around a strided access.

These rules avoid both deadlocks of the design review. A load waits only for
beats of earlier stores, and a store beat only for requests of earlier loads.
A store that waits in the start unit for an earlier load's last request has
no rows out. A held beat waits for a request that the load unit can make from
the pops that the start check puts ahead of the credit freeze, and a freeze on
a missing beat ends when the beat arrives, which needs nothing from the store.
In the first program of the review (``vle8.v`` of 64 beats from 0x1000, then
``vmacc.vx`` and ``vse8.v`` to 0x1500, 40 lines above), the store starts no
earlier than ``R x 27`` lane cycles after the load's first pop, and its first
beat is held until the load's request for line 40 has been accepted.

The TCM keeps order across its two ports. A load request accepted after a
store beat returns that beat's data, and a beat accepted after a load request
does not change that request's data.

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
       kind (00 read and compare, 01 write, 10 and 11 no operation),
       bit 0 selects the background (0) or its inverse (1)
====== ==================================================================

For each background enabled in ``BIST_CTRL``, in index order, the controller
runs every element from 0 to the last (element 15 at most), and each element
runs its operations at every address in its order. A read compares all four
banks' words with the expected value, and the first mismatch is recorded in
the lane's ``BIST_FAIL`` register. When several banks mismatch at one read,
the lowest bank is recorded. March C- is, for example, 0x0002, 0x1018,
0x1011, 0x5018, 0x5011, 0x8000: w0, then (r0, w1) and (r1, w0) ascending and
descending, and a final r0.

The BIST port to the SRAMs comes from registers, so the SRAMs see each step
one cycle after the controller decides it. Exactly one quiet cycle, with
``A_MEN`` and ``A_BIST_MEN`` low, lies on each side of every change of
``A_BIST_EN``, and the functional enables stay low for the whole run. A
``GUARD_RELEASE`` state at the end gives the quiet cycle after the fall. A
read is compared from the bank capture flop, in the cycle after its data
leaves the SRAM, against an expected word that is registered as well. March C-
with all seven backgrounds takes 4486 cycles from the start at the lane to
``bist_done``: 7 x 10 x 64 = 4480 cycles of march operations and 6 for the
start and guard states. A no-operation takes its cycle like a read or a
write, so a run takes 64 cycles for each operation of each element of each
enabled background, and 6 more.

A BIST is started only when the unit is idle, and
``disp_ready`` is low while one runs.

Each lane's table has no reset. The AHB registers keep a copy of the table,
which is what a read of ``MARCH0..15`` returns, and a core reset sets that copy
to March C- (entries 0 to 5 below, 0 in entries 6 to 15). Once the core domain
leaves reset, its side of the AHB registers waits 16 ``core_clk`` cycles and
then writes the copy's reset table to the four lanes, one entry a cycle. The
lanes leave reset two cycles after the AHB registers, so one cycle of wait
would be the least that works; 16 leaves a margin and lets the top bit of a
5-bit counter mark the writes. The core side takes no AHB request until this
push has ended, so every core-domain access after a core reset waits for it.
Counted in ``core_clk`` edges after the ``core_rst_n`` pin rises, the core
domain leaves reset at edge 2, the push ends at edge 34, and the lanes hold the
whole table from edge 36, two edges later, since each write reaches a lane's
table two cycles after the copy. A request that arrives after edge 34 is made
at the earliest one edge later and a BIST start reaches the lanes two more
edges after that, so a table word read over AHB always equals the word that the
lanes will run at the next start, after power-up and after either reset, and a
BIST can be started after a core reset without writing the table.

====== ======== =================================
entry  value    element
====== ======== =================================
0      0x0002   any order (w0)
1      0x1018   up (r0, w1)
2      0x1011   up (r1, w0)
3      0x5018   down (r0, w1)
4      0x5011   down (r1, w0)
5      0x8000   any order (r0), last element
====== ======== =================================

A table write is made in the copy in the cycle in which it leaves for the
lanes, and reaches their tables two cycles later, and a core reset that cuts a
write short is followed by the push. A fabric reset alone changes neither the
copy nor the lanes' tables. The lanes' tables have no reset because the push
costs 32 cycles of held requests once per core reset, where a reset on 256
flops in each lane would change a partition that is already signed off.

Scan shift writes the copy and the lanes' tables with scan data, and the
push comes only with a core reset, so mission use after a scan test starts
with a core reset while ``test_mode`` is low.

Clocks, resets and modes
------------------------

====================== ================== ========= ===================
clock                  source             period    modes
====================== ================== ========= ===================
``core_clk``           port               6.45 ns   func, bist
``fabric_clk``         port, asynchronous 13.33 ns  func, bist
``scan_clk``           port (pad)         20 ns     shift, capture
``scan_clk_top``,      group clock muxes  20 ns     shift, capture
``scan_clk_lane0..3``
====================== ================== ========= ===================

Setup uncertainty is 200 ps and hold uncertainty 50 ps on every clock, with
5% on-chip variation. ``core_clk`` and ``fabric_clk`` meet only in the AHB
registers, at two-flop synchronizers and at handshake registers that are read
once a synchronized toggle has been seen. ``scan_clk`` is held low in func and
bist.

Clock gating
~~~~~~~~~~~~

Both levels gate their registers' clocks with the kit's integrated clock gate
``sg13g2_slgcp_1``. Synthesis turns every enable of eight registers or more
into a gate, because the kit's fanout limit of 8 binds the clock tree's leaves:
a gate of eight registers takes the place of a leaf buffer, while a smaller set
would only add a sink to the level above and keeps its hold multiplexers. The
scan step ties each gate's test enable to ``scan_en``, so every flop shifts,
and in capture a flop behind a closed gate keeps its bit.

Synthesis only gates registers whose clock comes straight from a clock port of
the design that it builds. A lane is built on its own with ``clk`` as its port.
At the top the group clock multiplexers of ``vpu_test_ctrl`` sit between the
pads and the registers, so the top's own logic is one module, ``vpu_core``
(instance ``u_core``), which holds the dispatch queue, the scheduler, both
halves of the aligner and the AHB registers. It takes ``core_clk`` and
``fabric_clk`` through ports from the multiplexers' outputs, and its resets
and ``test_mode`` through ports as well. The flow synthesizes ``vpu_core``
apart, with those ports as clocks and every input timed, then synthesizes the
top with ``vpu_core`` and the lanes as boxes, and joins the two netlists. The
place and route and every timing check see the whole top flat, as before.

We chose this over writing gates into the RTL because it keeps the units'
plain enables, so the gates follow the logic, and because it is how the lanes
are gated already. The cost is that the top's own logic is timed in synthesis
against budgets at its ports, which the layout then repairs with the lanes'
real views. The multiplexers, slot gates and delay lines of the stagger stay
outside ``vpu_core``, so shift and capture clocking are unchanged. A gate adds
a level to the top's clock tree, which the capture alignment absorbs, because
it lines up the group means after the tree is built.

With the group multiplexers in the design the top had no gate at all, and
about 17,800 cells of hold multiplexers (run 17 in "Layout runs"). Synthesis
of ``vpu_core`` gives 1,075 gates for 8,416 of its 10,520 register bits. Of
the rest, 2,040 bits have enables in sets under eight and the others have no
enable.

Both reset pins are asynchronous and active low. ``vpu_test_ctrl`` holds the
reset synchronizers next to the reset bypass: ``core_rst_n`` and
``fabric_rst_n`` are each synchronized on their own clock with two stages. A
reset asserts at once in its own domain and is released on the second edge of
its clock.

Each end of the AHB handshake is cleared at once only by its own domain's
reset. It sees the other domain's synchronized reset through a further
two-stage synchronizer, which only its own reset clears, so the other reset
asserts and releases there on a clock edge and acts as a synchronous clear.
The core end takes the request's address and data into its own registers in
the cycle in which the request toggle arrives, and the fabric end takes the
response in the cycle in which the acknowledge arrives. Neither payload has a
reset, so neither changes while the other end takes it. A toggle that the
other reset clears can pass its synchronizer one edge before the reset does,
so each end checks the other domain's state once more before it acts: the
core end when it makes the access, the fabric end in the cycle after it takes
the response, where a core reset turns the answer into ERROR.

The synchronized core reset reaches the lanes across the lane column, so each
lane releases it again on its own clock. A ``vpu_reset_sync`` at the lane's
``rst_n`` pin releases on the second clock edge and is bypassed in
``test_mode``. The flops of the lanes therefore leave reset two cycles after
the rest of the core domain. Dispatch opens one cycle before that, but no
micro-op can reach them in time, because the start unit needs several cycles
for the first operation. The store unit in the east strip synchronizes the
``core_rst_n`` pin itself with its own ``vpu_reset_sync``, so that the release
reaches its flops from two flops nearby. It leaves reset on the same edge as
the core domain's synchronizer, give or take one edge, and the first descriptor
beat comes several cycles later.

What each reset does on its own:

================= ======================================= ==================================
                  ``core_rst_n`` alone                    ``fabric_rst_n`` alone
================= ======================================= ==================================
minimum length    16 ``fabric_clk`` cycles (214 ns)       16 ``fabric_clk`` cycles (214 ns)
clears            dispatch queue, scheduler, calendar,    AHB bus state machine,
                  load and store units, core-domain       ``SCRATCH``, the fabric end of
                  registers, the four lanes' pipelines,   the AHB handshake, and the core
                  store queues and BIST state, the core   end about three ``core_clk``
                  end of the AHB handshake, and the       edges later
                  fabric end about three
                  ``fabric_clk`` edges later
keeps             ``SCRATCH``, the register bank          the whole core domain: operations
                  contents                                in flight go on, registers keep
                                                          their values, the march table
sets              the march table's copy and, by the      nothing
                  push, the lanes' tables to March C-
during reset      ``disp_ready`` and ``ldr_ready`` low,   the slave takes no transfer
                  ``ldq_valid`` and ``st_valid`` low,
                  core-domain AHB accesses answer ERROR
after release     core domain runs from the second        slave runs from the second
                  ``core_clk`` edge, ``disp_ready`` and   ``fabric_clk`` edge, core-domain
                  ``ldr_ready`` stay low one cycle more,  accesses answer ERROR up to the
                  core-domain accesses answer ERROR up to fourth (two edges later in
                  the second ``fabric_clk`` edge after    silicon, where the synchronizers
                  that (two edges later in silicon, where can resolve late)
                  the synchronizers can resolve late) and
                  then wait for the table push, until
                  ``core_clk`` edge 34 after the release
================= ======================================= ==================================

Both resets together do what each does alone. The register banks are not
cleared, and after a core reset in mid-traffic their contents are undefined.
An AHB access to a core-domain register that is in flight when either reset
asserts either takes effect completely or not at all. After a core reset the
core-domain ERROR lasts until the fabric end's synchronizer has seen the
release, up to the second ``fabric_clk`` edge after the core domain leaves
reset, at the second ``core_clk`` edge after the pin rises.
After a fabric reset it lasts two ``fabric_clk`` edges longer than the
slave's own reset, because that synchronizer is cleared as well.

A reset asserts asynchronously, so its own domain's clock may stop while it is
low, but the other domain's clock must run for at least three of its cycles
(four in silicon, where its synchronizer can resolve late), so that its end
of the AHB handshake sees the reset and clears its toggle.
We specify 16 ``fabric_clk`` cycles (214 ns) for either reset, alone or
together, which leaves a wide margin.

Modes:

========= ============== ============ ===========================================
mode      ``test_mode``  ``scan_en``  clocks
========= ============== ============ ===========================================
func      0              0            ``core_clk``, ``fabric_clk``, BIST idle
bist      0              0            as func, with the march controllers running
shift     1              1            five staggered group clocks from ``scan_clk``
capture   1              0            ``scan_clk`` to all five groups, aligned
========= ============== ============ ===========================================

In ``test_mode`` the SRAM wrapper holds ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` low, and the DOUT capture flops take a bypass of the write data.
The synchronized resets are bypassed by the reset pins, which the tester
holds high through shift and capture and changes only while ``scan_clk`` is
stopped, so the test constraints hold both reset pins high. The group clock muxes are plain muxes, so ``test_mode`` may change only
while ``core_clk``, ``fabric_clk`` and ``scan_clk`` are low.

Scan test
---------

Scan flops are swapped in after the floorplan and stitched by location after
global placement. Each of the five groups (the top and each lane) has its own
chains, and at the top each chain also stays within one placement group, the
west region or the east strip. A chain that joined the last flops of the west
region to the first of the east strip crossed the lane column and missed
setup by 0.95 ns (run 8 in "Layout runs"), so the top's chains are now shared
out between the two groups in proportion to their flops. Chains hold at most 400 flops and are balanced within 10%. The top has
``SCAN_CHAINS_TOP`` = 27 chains and each lane ``SCAN_CHAINS_LANE`` = 10,
which gives 27 + 4 x 10 = 67 scan-in and 67 scan-out pins, on the slices of
``scan_in`` and ``scan_out`` given in the interface. The top's 10,528 flops
make 23 chains of 392 to 393 in the west region and 4 of 372 to 373 in the
east strip, and the lane's 3,721 make 10 chains of 372 to 373 (run 25). The slot
counter below runs on the pad clock and is on no chain.

Shift stagger. The five groups shift in three slots on successive
``scan_clk`` pulses. Slot A (lane 0 and lane 2) shifts on the first pulse,
slot B (lane 1 and lane 3) on the second and slot C (the top) on the third,
through clock gates in ``vpu_test_ctrl`` enabled by a slot counter that is
cleared while ``scan_en`` is low. The first pulse after ``scan_en`` rises
therefore goes to slot A, and a shift bit takes three ``scan_clk`` pulses. In
slots A and B the first lane takes the gate's output and the second lane takes
it through a delay line.

Falling edges matter as well, because the kit's flop draws about twice as
much clock energy on its falling edge as on its rising edge. Every edge of a group,
rising or falling, must therefore lie at least 2 ns from every edge of every
other group at every corner with 5% OCV, within a pulse and across to the next
pulse, with the tester's 50% duty (10 ns high). With three groups in a slot no
tap spacing works. For taps at 0, ``s`` and ``2s`` the rising edges need ``s``
of at least 2 ns plus a group's spread, about 2.5 ns, and the third group must
rise 2.5 ns before the first falls at 10 ns and fall 2.5 ns before the next
pulse at 20 ns, which needs ``s`` of at most 3.75 ns. The delay cells are 2.3
times slower at slow than at fast, so a spacing of 2.5 ns at fast is 5.8 ns at
slow.

With two groups in a slot the spacing must meet three bounds. In the
expressions below ``d`` is the kit's delay of one ``sg13g2_dlygate4sd3_1``
driving the next (rise 0.576, 0.363 and 0.249 ns, fall 0.607, 0.379 and
0.254 ns at slow, typical and fast), ``n`` the cells of the delay line, and
``r`` and ``f`` the rise and fall of a group on the gate's output, early to
late, after the pad's rising and falling edge:

* The second lane rises 2 ns after the first: ``r_early + 0.95 n d_rise -
  r_late >= 2``, tightest at fast.
* The second lane rises 2 ns before the first falls: ``10 + f_early - r_late -
  1.05 n d_rise >= 2``, tightest at slow.
* The second lane falls 2 ns before the next slot rises: ``20 + r_early(next) -
  10 - f_late - 1.05 n d_fall >= 2``, tightest at slow.

A lane on the gate's output in run 16 rose 2.94 to 3.37 ns and fell 2.81 to
3.20 ns at slow, and rose 1.31 to 1.50 ns at fast. From these figures and the
kit's delays, the smallest distance between two groups' edges in ns comes out
as:

===== ============ ============ =====================
cells fast         slow         result
===== ============ ============ =====================
9     1.94         3.98         misses at fast
10    2.17         3.34
11    2.41         2.70         chosen
12    2.65         2.06
13    2.88         1.43         misses at slow
===== ============ ============ =====================

Each delay line is therefore a chain of 11 cells (``STAGGER_CELLS``), which
leaves about 0.4 ns over the 2 ns at fast and 0.7 ns at slow. The latest group
clock, the second lane's, falls about 10.2 ns after the pad's falling edge at
the slow corner, well before ``scan_en`` may change at 20 ns. These are
estimates until the stagger check has run on a layout with three slots.

The top shifts alone. It holds 10,528 flops against a lane's 3,721, its tree
reaches from the test control at the north end of the west region across the
lane column to the store unit in the east strip, and its late flops are what
cut the first stagger to 1.90 ns (run 6). On its own pulse only the previous
slot's last falling edge comes near it, 2.7 ns before its rise at slow. The
two lanes of a slot are identical blocks whose clock pins arrive within
0.02 ns of each other, so the delay line alone sets their distance. Each
slot pairs a lane in the southern half of the column with one in the northern
half, which spreads each pulse's current over the grid taps on both edges.

In capture the delay lines and slot gates are bypassed and all groups take the
same pulse. The tester changes ``scan_en`` only after ``scan_clk`` has been
low for a full period, so that every delayed copy has fallen, and leaves one
idle period on each side of the capture pulse. The clock tree is built in
func, so the flow carries ``scan_clk`` on a trunk of repeaters to the five
group muxes and adds delay ahead of each mux's capture input until the group
means line up. In test mode the top's fabric tree also runs on the top group's
clock, and it is about 1 ns shorter than the core tree, so the flow adds delay
ahead of the fabric clock mux's test input until the two trees' means agree.

Every chain stays within its group, and in shift every flop takes its scan
input, so a path from one group's clock to another's ends on an input that is
not sampled. The shift constraints declare these paths false. The chain lists
of the floorplan check and the scan shift simulation of the final netlists
show the two conditions that this rests on. In run 14 the mean capture arrivals of the five groups are
0.08, 0.04 and 0.05 ns apart at slow, typical and fast (1.37, 0.83 and
0.52 ns on the layout of run 6, before the alignment).

The stagger check (``make check-stagger``) takes the rising and falling clock
arrivals at the flops of both levels at every corner, with the derates of the
test constraints, and reads each group's slot and delay cells from the
layout. It fails on two edges of different groups less than 2.0 ns apart, in
one pulse or across to the next, a group clock that has not fallen 20 ns
after the pad's falling edge, a group without a tester window common to the
three corners, or a capture skew above 0.5 ns. The 0.5 ns is the check's own bound, taken from
sign-off's 500 ps bound on port registers around their clock's mean with
blocks. The scan shift simulation shifts a random pattern through every chain
of the netlists, captures once and shifts out, with the SRAM enables held low.
Both are described with their bad cases and last results in "Esker-VPU checks
and benches".

Floorplan
---------

The data flow runs west to east, so the four lanes are horizontal slabs
stacked north to south, ``u_lane0`` at the south, all in R0 with their west
pins facing the top's west region. The west region holds dispatch, the
scheduler, the calendar and the load half of the aligner, with the AHB
registers and test control at its north end. The east strip holds the store
half of the aligner and the store port register. The channels between the
lanes are at most 30 um wide. They carry the store descriptors and credits
between the west region and the east strip, and the scan routing. Utilization
is set to 62% in the lanes, and to 68% for the top, counted over its west
region and east strip only, never over the channels.

The lanes take every signal layer, so a wire between the west region and the
east strip must run through a channel (or along the die's north or south edge,
where only a few scan wires go). A channel of 28 um has about 82 tracks east
to west after the global router's adjustments (half of Metal3 and 0.85 of
Metal5 are counted, and the router reported 164 tracks across two channels).
Which channel a wire takes is left to placement, and every build so far put
most of them into the channel between lanes 2 and 3. With the descriptor sent
in one cycle, 82 to 91 wires crossed the column's centre line, 58 to 80 of them
in that channel, which overflowed or nearly did. With its three beats 44 to 53
wires cross, so any one channel can carry all of them (run 22 in "Layout
runs").

The floorplan scripts compute every size from the synthesized areas, with each
flop counted as its scan twin, and the results are printed with each build.
The utilizations after placement are those of the floorplan check, with the
spare cells and without them.

Lane slab. The lane's cells and SRAMs take 585,158 um2, which at 62% needs a
core of 943,800 um2. The slab's aspect is chosen so that the die comes out at
1.3:1: the die's width is the west region, the slab and the east strip, and
its height four slabs, three channels and the two supply margins. For the
lane's area that asks for a core of about 4.0:1. In whole rows the core is
483.84 um (128 rows) tall, and 1950.24 um wide, as wide as the
specification's 978,000 um2 for the lane's die allows (62.0% full). The slab
is 1959.84 x 498.96 um.
Each SRAM is 784.48 x 64.36 um with all its signal pins on one long edge, so
two side by side take 1.58 mm with their gap. The four SRAMs sit in two rows
centred along the slab, two on its north edge in R0 and two on its south edge
in MX, so that their pins face the datapath band between them. That leaves
about 0.19 mm at each end, for the lane input stage and decode at the west end
and the store queue at the east end.

East strip. The store rotator runs 256 wires along the strip, on the vertical
layers Metal2 and Metal4 at a pitch of 0.48 um. We first gave them half of the
strip's tracks, which made the strip 122.88 um wide, and global route then
crowded the strip's vertical edges up to 179% of their adjusted capacity
(run 8, "Top route"). So the rotator's wires get 35% of the tracks, and the
strip is 256 x 0.48 / 2 / 0.35 = 175.54 um, or 175.68 um on the site grid.
Its own cells (155,648 um2 as synthesized) would need about 122 um at 68%
even with the growth below, so the wires set the strip.

West region. Each region is sized on its own cells. The height comes from the
four lanes and three channels of 28 um, rounded up to whole rows:
4 x 498.96 + 3 x 28 = 2079.84 um, or 2082.78 um. The west region's cells take
948,247 um2 as synthesized. Placement and its repair add buffers for the
fanout limit of 8 and for slew, and upsize cells for setup. On the first build
of the gated top they grew by 11.0% (run 24 in "Layout runs"), and no single
tree was behind it: ``scan_en``, the core reset and the second freeze stage
together took 26,000 um2 of 121,400. So each region is sized on its cells
times 1.11 (``PLACEMENT_GROWTH``), and 948,247 x 1.11 at 68% and that height
needs 743.52 um. The region is set at 742.08 um, which the cells of an earlier
build of this release needed, and is 68.1% full by the same estimate. The
synthesis buffers (3,497) are taken out before placement.

Channels. The lanes stand on the row grid, and the three channels come out
at 28.14, 28.14 and 27.72 um. Rows within 1 um of a lane's north or south
edge are cut (``LANE_ROW_GAP``). Their Metal1 rails would otherwise lie on
the lane edge and touch the lane's own Metal1, which the router reported as
two violations in run 8.

Die. The lane column is the slab plus a 9.6 um halo on each side,
1979.04 um. The west and east margins are 10.08 um. The north and south
margins hold one supply bus a rail (section Power grid),
4 + 2 x (29 + 4) = 70 um, or 71.82 um on the row grid. The core is
2896.80 x 2082.78 um and the die 2916.96 x 2226.42 um (1.31:1, 6.49 mm2,
within the die plan's 7 mm2).

Pins. Dispatch, load request and return, ``core_clk`` and ``core_rst_n`` are
on the west edge, the store port on the east edge, and the AHB-Lite slave,
``fabric_clk``, ``fabric_rst_n`` and the test pins on the north edge above the
west region. In each lane, the store queue pins (``st_valid``, ``st_data``,
``st_strb`` and ``st_pop``) are on the east edge and every other pin on the
west edge.

Set widths. The sizes above are set in the flow's settings (``WEST_WIDTH``,
``EAST_WIDTH`` and the lane's ``CORE_WIDTH`` and ``CORE_HEIGHT``), so that
the outline and the pins do not follow small changes of the RTL, and the
sizing is still printed. The pins keep the order and spacing along their
edges that release 1.3's lists give them. The flow moves the top's west and
east pins with the core, the north pins with the north edge and the east pins
with the east edge. The lane's pins keep their distances from the core's
south edge scaled to its height, on the Metal3 tracks and at least 0.84 um
apart.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a later change can be made
in metal alone. The layout flow places them before the first global placement,
as fixed cells with ``dont_touch`` set, so placement flows around them and
repair, the clock tree and fill leave them as they are.

Mix. A cluster holds one third, rounded up, of each cell type that release
1.3's march table change added to the routed top (154 cells in its cell list,
two tie cells included), so three clusters hold a change of that size.

=========================  ===============  ===========
Cell                       change of 1.3    cluster
=========================  ===============  ===========
``sg13g2_inv_1``           59               20
``sg13g2_a22oi_1``         18               6
``sg13g2_nand2_1``         17               6
``sg13g2_o21ai_1``         11               4
``sg13g2_nor2_1``          7                3
``sg13g2_sdfrbpq_1``       6                2
``sg13g2_nor2b_1``         6                2
``sg13g2_a21oi_1``         5                2
xor2, nor3, nand3, buf_2   3 each           1 each
nor4, buf_1, a221oi        2 each           1 each
xnor2, or2, nand3b, and3,  1 each           1 each
and2
=========================  ===============  ===========

That is 57 cells of 571.5 um2. Every input is tied through the cluster's own
tie cells, at most eight pins to a tie cell because of the library's fanout
limit (16 ``sg13g2_tielo`` for 123 pins and one ``sg13g2_tiehi`` for the flops'
resets), and every output is left open. A cluster takes 694.9 um2.

Flops. The spare flops are the design's scan flop, so a change that needs a
register gets one that can join the nearest chain by metal. They sit on no
chain, and their clock pins are tied low with their data, scan input and scan
enable, and their resets tied high. Off the chains and the tree they change
no chain length, shift test or clock tree, and they draw no clock power. A
change that uses one moves its clock pin to a leaf of the tree only while the
leaf keeps no more sinks than its fullest sibling, because the leaves of the
routed top carry 3 to 5 sinks and a buffer of drive 2 with 8 sinks breaks the
clock slew limit (191 ps against 150 ps in the 1.3 change's first build).
Otherwise the change builds a new leaf from the cluster's spare ``buf_2``, one
for about four flops. The reset and scan enable pins join their own trees in
the same way. The flop then joins the chain that passes nearest, and no chain
takes more than six spares, since the top's chains hold up to 394 flops
against the limit of 400.

Reach. A long net of a change, one that leaves its cluster, is driven by a
spare inverter or buffer. An ``inv_1`` delay grows by 5.1 ns/pF at the slow
corner, and a signal wire carries 0.173 fF/um. The complex gates are weaker
(``nand2_1`` 6.9, ``a22oi_1`` 9.1, ``o21ai_1`` 10.6 and ``nor4_1`` 18.5 ns/pF),
and a ``nor4_1`` driving 545 um would break the library's 2.5 ns transition
limit, so they drive only nets inside their cluster. The core period of 6.45 ns, less 0.2 ns of uncertainty, about
0.4 ns of setup and the 5% derate, leaves 5.57 ns for a path, and 5.13 ns after
the flop's clock-to-output delay. The deepest new cone of release 1.3's
change is 15 gates in series, at 0.23 ns each on short wires (the mix's mean
at the slow corner with 0.3 ns input slew and 10 fF load), which leaves
1.69 ns for the long nets. A path through spare cells enters a cluster, may hop to a
neighbouring cluster and leaves to a register. With three long nets each may
take 0.56 ns, or about 0.11 pF, and with the wire's own resistance that is a
net of about 560 um. So a spare within 560 um (Manhattan) of the logic that
it joins can carry a net of such a change. A path that needs a cell type
held once a cluster (such as ``nor3_1``) in three clusters hops twice, and
then its clusters are taken in the order of their places, so that no hop is
longer than the pitch (409 um at most). Worked through at the west region's
north-west corner with nets of 402, 710 and 509 um, the 1.3 change's deepest
cone arrives at 4.72 ns against the 5.57 ns allowed, because real gate delays
on short nets are nearer 0.14 ns than the 0.23 ns assumed.

Pitch. In each area the outer clusters sit 50 um inside its edges (a single
column on the area's centre line), and the grid is the coarsest for which
every point of the area has three clusters, one change's worth, within
560 um. At the west region's north-west corner the three nearest clusters are
100, 402 and 509 um away. The point that binds lies on the region's north and
south edges at x = 556 um, whose third cluster is 556 um away. In the east
strip it is 546.5 um and in the lane 538.5 um.

=====================================  ==========  =================  ========
Area                                   clusters    pitch (um)         spares
=====================================  ==========  =================  ========
Top, west region (703.68 x 2143.26)    3 x 6       301.8 x 408.7      18
Top, east strip (175.68 x 2143.26)     1 x 11      204.3              11
Lane, band between the SRAM rows       6 x 2       358.5 x 260.6      12
=====================================  ==========  =================  ========

The lane holds the same clusters in each of its four placements, since it is
one master. The budget is 2% of each level's standard-cell area in the final
layout, spares and fillers left out. In run 28 the 29 clusters take
20,153 um2, 1.65% of the top's 1.22 mm2, and the 12 of the lane 8,339 um2,
1.86% of its 0.45 mm2. Against the lane's placed area, before the tree and
hold repair, they take 1.96%. Spares are reported apart from the design's cells, never counted in
its cell estimate or as hold buffers, and the utilization is given with and
without them.

Power grid
----------

Each lane has Metal1 rails, Metal5 straps every tenth row and TopMetal1
straps that run north to south, with its supply pins on the TopMetal1 straps.
The SRAMs bring their supplies up on Metal4 pins, which the cell grid does not
reach, so Metal5 straps over each SRAM join them to the TopMetal1 straps.

At the top, TopMetal2 straps run north to south across the whole die, one a
rail in each pitch of the lanes' TopMetal1 straps. Over the lanes each
TopMetal2 strap lies on a lane strap of its rail and is joined to it by a
TopVia2 array along the lane's whole height. The west region and the east
strip have Metal1 rails and TopMetal1 straps of the lanes' width under the
TopMetal2 straps. TopMetal2 runs against its routing direction here, which
no signal uses. The via stacks from the rails up to TopMetal1 are held to two
cuts across at both levels, so that a wide strap closes no more Metal2 and
Metal4 tracks than a strap of the minimum width.

The chip grid feeds the block through five taps per rail on TopMetal2, three
along the north edge and two along the south edge. Each tap is the end of one
strap of its rail, the one nearest the middle of its share of the edge (a
third of the north edge or half of the south edge), where a chip strap lands.
The north and south margins hold one TopMetal1 bus a rail, 29 um wide with
4 um gaps, VDD nearest the die edge. Every TopMetal2
strap runs to the die edge across the buses and lands on each bus of its own
rail through a TopVia2 array as wide as the strap. The buses carry a tap's
current along its share of the edge, so every strap is fed at both ends. The
west region's and east strip's TopMetal1 straps end at the core, and the
supply pins are the TopMetal2 strap ends alone. The grid scripts find the
lanes by their master and take the pitch, the widths and the tap points from
the outline, so they follow a change of outline without edits.

The static IR drop limit is 2% of the supply at 1.25 times the power of the
chained load, vmacc.vx and store workload, the unit's heaviest draw. The
drops of the two levels add, and at the workload's power the top is held to
1.2% and each lane to 0.4% (1.2 + 0.4 = 1.6 = 2 / 1.25). The top takes the
larger share because its current comes in at five taps a rail and runs along
the edges and over the whole die height. In scan shift the limit is 2% over both
levels together, at the activity of the shift simulation. In the lane's
first whole sign-off its own drop at the workload was 0.10% (1.23 mV).

Grid sizing
~~~~~~~~~~~

The sizes below follow from the workload's power in the whole sign-off of
run 16, 346.2 mW at 1.2 V, of which the four lanes draw 247.8 mW. The kit's
technology LEF gives these values:

============ ================== ===================
layer        sheet resistance   current limit
============ ================== ===================
TopMetal1    21 mOhm/sq         15 mA/um
TopVia2      2.2 Ohm a cut      10 mA a cut
TopMetal2    14.5 mOhm/sq       16 mA/um
============ ================== ===================

Each rail carries 288.5 mA: 51.6 mA for each lane and 82.0 mA for the top's
own cells. Seen from the north and south edges, the lanes draw 0.087 mA for
each micron of the lane column's width, and the top's cells 0.110 mA for each
micron of the west region and east strip, which we take as the design value
J for the whole die.

Each edge carries about half of each strap's current, so a north tap carries
about 48 mA and a south tap about 72 mA. Nothing in the block itself carries
current sideways: the lanes' Metal5 straps (1.6 um every 37.8 um) make a sheet
of 2.4 Ohm/sq from east to west. So the chip's current enters at five points a
rail and must reach every strap end along the edge, which the edge buses do.
A bus of width b that a tap feeds in the middle of a share of length L, with
the share's current I drawn evenly along it, drops

   dV = I x L x Rs / (8 b)

to the ends of the share. The top's 1.2% is 14.4 mV. For a south tap
(I = 72 mA, L = 1458 um, half the die's width) on TopMetal1 (21 mOhm/sq), one
29 um bus drops 9.5 mV, which leaves 4.9 mV for the straps, vias and rails.
The kit asks for slits in TopMetal1 wider than 30 um, so the bus stays at
29 um. A second bus a rail would halve the bus's part, but it would need
margins of 136.08 um and, for 1.3:1, a lane still longer and flatter. Two
buses and three gaps make the margins 71.82 um.

The strap pitch P is the lanes' TopMetal1 pitch. It is the lane's core width
divided into a whole number of pitches near the kit's platform pitch of
75.6 um (75.00 um for the lane core of 1950.24 um). A TopMetal2 strap of
width w at pitch P over the die's height H takes the current J x P. Fed at
both ends, its worst drop is in the middle:

   dV = J x P x H x Rs / (8 w) = J x H x Rs / (8 f),   with f = w / P

and fed from one end alone it is four times that, J x H x Rs / (2 f).

We ask that a strap fed from one edge alone drops no more than 9.6 mV
(0.8%), and leave the rest of the top's budget (the buses, the lanes' pins
and vias, the TopMetal1 straps and rails of the west region and east strip,
and load that is not even) to the case where both edges feed it. With
J = 0.110 mA/um, H = 2226 um and Rs = 14.5 mOhm/sq, one end needs
f >= 0.19. We take f = 1/4, which gives 18.76 um straps and a TopMetal2
density of 50%, inside the kit's 25% to 70%, and well under the 30 um at
which the kit asks for slits. Fed at both ends, such a strap drops 1.8 mV
(0.15%), and fed from one end 7.1 mV (0.59%).

The lanes' TopMetal1 straps share the TopMetal2 straps' current only over the
via arrays. The lane takes 2.0 mA a strap (51.6 mA over 26 straps a rail),
which even the minimum width of 1.64 um carries. They are made P/8 wide
(9.38 um), which puts TopMetal1 at 24% of the lane, near the kit's minimum
density of 25%, and gives four columns of TopVia2 under each TopMetal2 strap,
about 1,070 cuts a strap in each lane, or 2 mOhm. The budget is thus split as
follows: the top's 14.4 mV covers the buses, the TopMetal2 straps, the vias
and the lanes' TopMetal1 straps as the top's analysis sees them, and the
lane's own 4.8 mV covers all below its TopMetal1 pins, which the lane's
analysis takes as ideal sources.

In run 39 (release 1.6), with the five taps a rail as the only sources, the
top drops 0.81% on VDD and 0.77% on VSS at the workload with the lanes
counted, the lane 0.28% and 0.21%, and both levels together 0.48% on VDD and
0.51% on VSS in scan shift.

Clock tree and routing
----------------------

The 16 SRAM clock pins come at least 0.8 ns ahead of the registers' mean at
the slow corner. The SRAM inputs need up to 1 ns of hold there, more than a
flop next to the pin gives, and the early clock covers it without delay cells
and adds the same margin to DOUT capture, which needs about 0.75 ns of it. Each
SRAM's clock is a buffer beside its clock pins, hung on the point of the tree
that brings it nearest above 0.8 ns ahead, and the SRAMs farthest from the
lane's clock pin choose first. The lane's tree starts at a buffer beside the
clock pin, whose delay adds to every register's clock, because without it no
point of the tree came early enough for the east SRAMs of the 4.0:1 lane. Signals are routed on Metal2 to Metal5 at
both levels. TopMetal1 and TopMetal2 carry only the supply grids.

Protocol models
---------------

Two Murphi models check the rules of this specification cycle by cycle at a
reduced size, and ``make model`` runs both. They model the rules, not the RTL.
Each explores every order of events that its rules allow for every program of
its menu. Writing them settled several rules that the text had left open,
among them what keeps running during a freeze, what counts as a request made,
and how a strided load is ordered against later writes.

The memory ports model holds dispatch, the load unit and its return FIFO, the
store path with its credits, frozen store stages and lane store queues, and
the TCM behind both ports. It checks that every load returns the last earlier
store to its line, that the memory ends with the last store to each line,
that store beats leave in program order, that the requested beats always fit
in the FIFO, and that every operation completes (no deadlock). It runs at
these sizes:

========================== ========= =======
item                       design    model
========================== ========= =======
lines                      unlimited 9
return FIFO                8         2
store credits              14        2
frozen store stages        about 5   1
TCM request queue          unlimited 2
dispatch queue             4         2
``LOAD_LEAD``              1 to 8    1, 2
========================== ========= =======

The programs are the two deadlock programs of the design review and every
program of 3 operations from a menu of 10 loads and stores on lines 0 to 2.

The memory ports model leaves out:

* strided accesses and their rule that they touch every line
* unaligned accesses and the priming slot, since a row is one line
* execute operations, except as a fixed delay in a chain
* the skid register and the two-cycle credit return
* resets, and changes of ``LOAD_LEAD`` while loads run
* the store descriptor and its beats, since a store's start stands for its
  hand-over
* the limits of 4 open stores and 4 posted loads, which 3 operations never
  reach

The sequencer model has a constant ``ROW_CYCLES`` for the lane width, and
``make model`` runs it at both widths. At 2 its rows are two cycles apart,
its calendar has eight phases, and it also checks that no execute row
follows another in the next cycle. The sequencer model holds the start unit, the three channels, the calendar,
the scoreboard with both bypasses, the freeze pipeline and the lane's bank
accesses, over 4 registers of 8 rows. It checks that every read sees the last
earlier write, that a bypass takes only a row that its producer offers in that
cycle and only bytes that it wrote, that writes land in order, that no bank
gets two requests and no channel two rows in one cycle, that every bank access
is booked and no booking runs past the horizon, and that every operation
completes. Its programs are six programs from the design review and every
program of 3 operations from a menu of 9.

The sequencer model leaves out:

* real data, since it only tracks which operation last wrote each 16-byte
  half row
* the SRAM output and capture flops, since a read counts at its request cycle
* the start unit's counters being read a few cycles ahead, since the model
  decides on the current state in the start step
* the registered calendar check, since the model's start unit takes 4 cycles
  per operation and puts row 0 at least 5 cycles after the start, or 13 for
  loads
* priming slots, strided stores, LMUL above 2 and operations of more than 12
  rows
* the full horizon of 96 or 160 cycles, since the model uses 48
* freezes, except in the six review programs

Each rule that the reviews replaced is kept in the models behind a switch,
and so is a credit count equal to the frozen store stages, and at 32-bit
lanes a vd write at ``U + 11``, where the result word is first whole. ``make
model`` runs each of them too and requires its counterexample. The memory
ports model counts store rows, not cycles, so its sizes cover both widths. The last run, on 4 threads:

================================================= ========== ====== ======================================
run                                               states     time   result
================================================= ========== ====== ======================================
memory ports                                      181,955    1 s    pass
sequencer                                         1,557,524  72 s   pass
sequencer, 32-bit lanes                           4,394,888  225 s  pass
memory ports, first-review line rule, load first  489        0 s    deadlock, as required
memory ports, first-review line rule, store first 154        0 s    deadlock, as required
memory ports, credits equal to frozen stages      143,755    5 s    deadlock, as required
sequencer, .vv write at ``U + 10``                213        0 s    two requests to one bank in a cycle,
                                                                    as required
sequencer, 32-bit lanes, vd write at ``U + 11``   308        0 s    two requests to one bank in a cycle,
                                                                    as required
sequencer, bypass on any register of the group    416        0 s    bypass of a row that the producer
                                                                    does not offer, as required
sequencer, strided busy for readers only          2,684      0 s    write lands out of order, as
                                                                    required
================================================= ========== ====== ======================================

Known weaknesses
----------------

Sign-off seeds faults into the RTL (mutants) and runs the testbench against
each. On the RTL of commit 3a954c0 the bench catches all 30 mutants at each
level, and 19 of the 20 in control logic at each level. The two survivors
change logic that we judge redundant, and no test is written for them:

* Top, mutant 96: ``start_fire`` inverted in ``start_fire && read_mask_c[r]``
  in the scheduler's read counter. That term records the vd read of vmacc,
  vnmsac, vmadd and vnmsub. The same operation writes vd later, and the
  landing counter of vd already holds back every later writer, so the vd read
  never holds a writer longer than the write does.
* Lane, mutant 97: ``bist_hold`` stuck at 0 in the ``GUARD_RELEASE`` state of
  ``lane_mbist``, where the hold ends. ``bist_hold`` keeps the bank enables
  low and the march table closed. Dispatch is closed while a BIST runs and
  writes of the march table are refused, so nothing can reach the lane while
  the hold would matter.

In the top's whole sign-off run of run 16 the bench catches 30 of 30 mutants
and 18 of the 20 in control logic. Mutant 96 is now caught by a check of the
hazards run, which holds that a load on the idle unit is requested as many
cycles after its dispatch as on a fresh unit, after histories that end on its
register. Mutant 102 changes ``unit_done`` in the load unit
(``vpu_lsu_load.sv``), with ``cons_active`` stuck at 1. No port can see it,
because ``cons_left`` is 0 whenever no load is consumed, and ``make
prove-mutants`` proves the load unit with and without it equal from reset
(its bad case, a mutant that ends a load without its last pop, is refuted).
Both findings were made on the RTL before the lane width.

On the frozen RTL, with the slot C check of the scan run and the ALU boundary
check of the hazards run, sign-off's mutants step catches 29 of 30 mutants and
19 of 20 in control logic at the top, and 30 of 30 and 19 of 20 in the lane.
The two survivors without a test are now answered:

* Top, mutant 10: ``cycle_odd`` stuck at 0 in the comparison that makes bit 144
  of ``odd_bits`` in the calendar. A retry in an odd cycle then moves the bit of
  the lane cycle 145 cycles ahead to the next phase row, so an operation that
  retries there books one stream cycle on the wrong phase. The hazards run now
  checks the exact start of operations after calendar collisions against a
  start model of this specification, and a load of 64 rows behind such an
  operation is requested a cycle late. Sign-off catches 30 of 30 at the top.
* Lane, mutant 96: ``bist_hold`` stuck at 0 in the ``GUARD_RELEASE`` branch of
  ``lane_mbist``, which ends the hold a cycle after the start. This
  specification leaves what reaches a lane during a march to the top (section
  Memory BIST, and the refused writes of the march table), and says nothing of
  a table write or a micro-op at the lane's own pins. ``make prove-mutants``
  proves the mutated controller equal to the RTL under the top's guarantee that
  no micro-op and no table write reaches a lane while a march runs, and
  ``check-march-guard`` checks that guarantee at the pins of every lane in every
  run of the testbench. Sign-off still counts it, 19 of 20 in control logic in
  the lane.

Moving the top's logic into ``vpu_core`` changed sign-off's draw at the top.
On the RTL of release 1.4 it catches 30 of 30 mutants and 19 of 20 in control
logic. The testbench's bist and hazards runs kill mutants 29, 97 and 105, each
of which can change an output under the rules of this specification:

* Mutant 29: a bit of the lane's BIST fail address stuck at 1, seen only after
  a failing march. The bist run makes every bank fail and reads the fail
  records.
* Mutant 97: the load's countdown in the scheduler drops from 128 to 63, so an
  operation planned after the drop takes the load bypass 64 cycles early.
* Mutant 105: dispatch closes on reads of ``BIST_CTRL`` instead of on writes.

Mutant 95 survives. It stops the memory-order compare of the third open load
from seeing a load below the store, and no store meets an open unit-stride
load there: a unit-stride load starts only when its channel holds no load
waiting for its first row, so a third or fourth open load is always strided,
and a strided load counts as touching every line. ``make check-store-wait``
checks that in every run of the testbench, with a bad case that watches the
second place, which the hazards run reaches. ``make prove-store-wait`` proves
the invariant for the scheduler and its load unit at both lane widths, so the
mutant is out of reach.

Open items
----------

Release 1.4 puts the march table push of release 1.3 into the RTL and adds
spare cells at both levels, and both levels are rebuilt from the RTL with the
outline, pins, lane places and power grid of release 1.3 (run 28 in "Layout
runs"). The weaknesses above and mutant 95, which sign-off still counts at
the top, remain.
