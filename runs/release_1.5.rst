Release 1.5
===========

Release 1.5 mends four faults of release 1.4.1's RTL, measures two figures the way the
requirements state them, and lays both levels out again. A unit-stride access that wraps past
the top of the address space is now ordered against every line. A store that writes its load's
own lines trails the load's pops instead of waiting for its last request. A stored result leaves
the lane one cycle sooner at 32-bit lanes, so an unaligned chain whose store spills a beat takes
15 cycles. A reset of one clock domain no longer splits an AHB access in the other. Both IR
analyses of the top now take the chip's five taps a rail as their only sources, which needed
TopMetal1 buses in wider north and south margins. The chain latency figure is the worst over
load and store offsets and in-place chains.

Runs 30 to 32 are recorded here: the supply bus trials (run 30), the first builds of the new RTL
(run 31) and the release build from a clean checkout (run 32).

Memory order across the top of the address space
------------------------------------------------

A unit-stride access ends at line ``(rs1 + bytes - 1) >> 5``, which wraps below its first line
when the access crosses address 0. Both range tests of the scheduler compared the two ends as an
ordinary interval, so a wrapped access overlapped nothing. It now counts as touching every line,
as a strided one does (``every_line`` in the decoded operation, ``load_every`` for a posted
load). These were the only two line-range compares in the RTL. The testbench checks the order rule
line by line at the ports and runs the cases below at the end of its hazards run, at TCM latency 2
and ``LOAD_LEAD`` 5, dispatched back to back. Its random run now wraps 8% of its unit-stride
accesses, and the reference model lists the lines of a wrapping access modulo 2^32.

========================================== ================================================ ======
case                                       release 1.4.1                                    1.5
========================================== ================================================ ======
A: vse8.v from 0xfffffff0, vle8.v from     load request to line 00000000 accepted with 2    pass
0x10, vse8.v to 0x2000 (vl 64, m1)         beats of the earlier store left; store beat to
                                           00002000 byte 0 is 3e, expected f3
B: vle8.v from 0xfffffe00, vse8.v to       store beat to line 000001c0 accepted before the  pass
0x1c0, vse8.v to 0x3000 (vl 1024, m4)      request for it of the earlier load; wrong bytes
                                           at 0x33c0
short form: vle8.v from 0xffffffe0 and     the per-line order error, with ``ldq_ready``     pass
0xffffffd0, vse8.v to 0x10, ``ldq_ready``  high one cycle in 8 to 13 and 7 to 13
high one cycle in 6 to 13
random run, seeds 3 to 50                  11 of 48 seeds fail on the order check           48 pass
========================================== ================================================ ======

The short form from 0xfffffff0 passes on release 1.4.1 as well, because it breaks only the old
rule that a store waits for every request of the load, not the per-line rule that the interface
now states.

Stores over their own load's lines
----------------------------------

A store waited in the start unit until every earlier load that shares a line with it had made all
its requests, and the start unit takes one operation at a time. Order needs only that the load's
request for a line is accepted before the store's beat for that line. A load row pops its line
only after the request was accepted, since the lanes freeze on an empty return FIFO, and a store
beat leaves only after the rows holding its bytes were read, so a store keeps order when its rows
trail the load's pops on the calendar. The derivation is in the specification (section Memory
order). The start unit now records the lane cycle of each started load's first pop and passes a
store when ``t_s - t_l >= R (s_lo - l_lo + u)`` holds for every earlier overlapping unit-stride
load that is still requesting. Strided and wrapping accesses keep the old wait. With the AHB changes below, ``vpu_core`` grows
from 52,575 to 53,240 cells at synthesis (10,621 registers, 95 more). ``tb/store_wait_guard.sv`` checks the per-line
rule at the ports in every run, and ``make check-store-order-bad`` holds the new start condition
at 1 and must see it fire in the hazards and shared_lines runs.

=================================== ========================== ==================================
in-place chain, 32-bit lanes,       release 1.4.1              1.5
``LOAD_LEAD`` 5
=================================== ========================== ==================================
worst row at LMUL 1, 2, 4, 8        25, 41, 73, 137 cycles     at most 15 (the bench's figure)
16 triples, int8 MACs a cycle       11.13 (m2), 14.42 (m8)     16.00 at m2 and m8
=================================== ========================== ==================================

A chain whose store starts on the load's last line still waits for the load's last request (23
and 135 cycles at LMUL 1 and 8 on 32-bit lanes). The order rule makes that wait, so the bound of
15 cycles cannot hold for such chains. The bench prints them, and they are outside the figure.

Unaligned chains whose store spills a beat
------------------------------------------

At 32-bit lanes the lane store queue took a stored result in U+11, when the high half had reached
the result register. It now takes it in U+10, the low half from the result register and the high
half from that register's input, which is a select between the MAC and ALU output flops
(``store_word`` in ``lane_writeback.sv``). The scheduler's store lag is 7 at both widths. The
aligned chain takes 12 cycles at both widths (13 at 32-bit lanes before), and the worst over every
load and store offset, counted for each store beat from the last load beat that holds one of its
bytes, is 15 at 32-bit lanes (16 before, at 19,840 of 131,072 chains of a sweep outside the
bench) and 14 at 64-bit lanes. The figure meets the bound with no cycle to spare.

AHB handshake across the two resets
-----------------------------------

Each end of the handshake was cleared asynchronously by both resets, while the registers that an
access writes were cleared by their own domain's reset alone. A reset of the other domain that
asserted near the edge at which a write was taken could reach some of those registers and not
others. Now each end is cleared asynchronously only by its own reset. It sees the other domain's
reset through a two-stage synchronizer that its own reset clears, and takes it as a synchronous
clear of its toggles. The core side copies the request into ``core_word``, ``core_write`` and
``core_data`` as the toggle arrives, every write strobe comes from these copies and from
``access_take``, and the payloads have no reset. A toggle cleared by a reset can pass its
synchronizer one edge before the reset does, so the core side checks ``fabric_up`` once more when
it makes the access, and the fabric side checks ``core_up`` in a new state ``BUS_ANSWER``. After a
core reset the core-domain registers answer ERROR up to the second ``fabric_clk`` edge instead of
the fourth. The test controller's two cross-domain reset synchronizers are gone.

No simulation shows the split, because every flop sees one value at an edge. Sign-off's crossings
check shows it once its entries claim no more than their reasons cover: each reset pin is listed
only to its own domain's synchronizers, the synchronized resets have entries of their own, and
the request payload is qualified only into the core-side copies.

=============================================== ==================================================
crossings check                                 result
=============================================== ==================================================
release 1.4.1's netlist, release 1.4.1's        pass, 11 of 11
entries
release 1.4.1's netlist, the narrowed entries   fail, 9 of 14: 3,633 crossings with no entry,
                                                ``core_rst_n`` to
                                                ``u_test_ctrl.u_core_reset_fabric_sync`` on
                                                ``fabric_clk``, ``fabric_rst_n`` to
                                                ``u_test_ctrl.u_fabric_reset_core_sync`` on
                                                ``core_clk``, ``request_data[3]`` to
                                                ``start_hold[2]``, in func and bist
release 1.5 (run 32), the narrowed entries      pass, 14 of 14
=============================================== ==================================================

The check does not judge reset-domain crossings or data stability, by its own list. On release
1.4.1 it sees the fault through the two cross-domain reset synchronizers and the payload that
reached ``start_hold``, not through the response payload that a core reset cleared under the fabric
side's capture (case 3 of the fault), whose entry names the same registers before and after. The
second checks (``access_take`` and ``BUS_ANSWER``) rest on the one-edge argument above: an
emulation with one more stage on ``core_up`` and ``fabric_up`` made them act (18 accesses dropped,
one answer turned into ERROR), but no run of the bench fails without them.

Supply taps and edge buses
--------------------------

The top's configuration had fed each rail at both ends of every TopMetal2 strap (72 points on
VDD, 74 on VSS), with the five taps only as labels. Taking the five taps a rail alone, the grid
of release 1.4 dropped 3.31% on VDD and 3.65% on VSS with only the top's own 66.7 mW counted: it
has no conductor from east to west except the lanes' Metal5 straps and the cell rails. The grid
now has TopMetal1 buses in the north and south margins, every strap lands on its rail's buses,
and each tap is one strap end. The trials of run 30 were judged with sign-off's power and IR
checks on copies of the configuration whose sources were the five taps, with each lane counted
at 40.47 mW:

================================================= =================== ================ ==========
grid (run 30 trials, then the release)            top drop, VDD       top drop, VSS    die height
================================================= =================== ================ ==========
release 1.4's grid, five taps, lanes not counted  3.31%               3.65%            2165.94
one 30 um bus a rail, 4 um from the edge          0.802%              0.754%           2294.46
one 29 um bus a rail, 22 um from the edge         0.931%              0.822%           2294.46
north one and south two 29 um buses a rail        0.798%              0.711%           2351.16
two 29 um buses a rail at each edge               0.70%               0.65%            2415.42
release 1.5 (run 32), as the last row             0.761%              0.684%           2415.42
================================================= =================== ================ ==========

The release build differs from the last trial in the scheduler's RTL, whose placement moves the
worst point to another cell of the east strip (0.761% against 0.70%). The first trial's router
found 1,422 violations, because the region's TopMetal1 straps ran to
the die edge across the buses, and its second 46, because their ends were supply pins. Both now
end at the core, and the supply pins are the TopMetal2 strap ends alone. A tap that does not land
on a bus of its rail costs more than a narrower bus (third row). The kit asks for slits in
TopMetal1 wider than 30 um, so each bus is 29 um wide and the second bus doubles the width. The
margins grow from 11.34 to 136.08 um, the die from 2165.94 to 2415.42 um in height (6.81 mm2),
and the outline from 1.30:1 to 1.17:1, against the planned 1.3:1. The pins keep their places
along their edges, the core and the west and east pins move 124.74 um north and the north pins
249.48 um.

The lane's outline had followed its cell area, which the new RTL changed by one site, so its
pins fell outside it at global route. The lane now keeps release 1.3's core size
(``CORE_WIDTH``, ``CORE_HEIGHT``).

Chain latency figure
--------------------

The bench's ``chain_latency_cycles`` was one isolated chain with aligned, disjoint buffers. It is
now the worst over isolated chains at every load and store offset within a line (1,024 pairs, at
LMUL 2 with a length at which stores spill a beat) and over chains whose store writes the load's
own lines at LMUL 1, 2, 4 and 8, at ``LOAD_LEAD`` = L + 3, counted for each store beat from the
last load beat that holds one of its bytes. It is measured in the shared_lines run, so that the
workload run, which gives sign-off its activity for power and IR, stays as it was. On release
1.4.1 the run fails with 137 cycles in place at LMUL 8 and 16 over the offsets (465 of 1,024
chains above 15). In release 1.5 it is 15 at 32-bit lanes and 14 at 64-bit lanes, and the
in-place rate is 32.0 int8 MACs a cycle per 64 bits of lane width at LMUL 2 and 8.

Scan chains
-----------

The first build of the new RTL (run 31) put 10,732 flops on the top's 27 chains, 23 of 401 to 402
in the west region, over the limit of 400. Chains never cross from the west region to the east
strip, and the pins fix their number. The scheduler's copy of each posted load's first line (108
flops) duplicated bits of the load's address, since a load that touches every line now counts as
overlapping any store before the compare. Without it the top has 10,625 scan flops in chains of
372 to 398.

Sign-off
--------

Run 32 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 8d99de8 with an empty build folder. It gave SIGNOFF PASS at the lane (29 checks) and the
top (30), every project check passed, and it exited 0 in 97 minutes. The final DEFs are sha256
72e880de for the lane and d18f3584 for the top, the same files as the second build of run 31.
The record is ``runs/signoff.csv``. From the reports::

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.761 % (at most 0.8), 9.13 mV at output95083 (2807.49, 623.867)
           drop/VSS: 0.684 % (at most 0.8), 8.21 mV at u_core/u_store/_08647_ (2763.36, 612.066)
   PASS  goals        3 of 3 items passed
           bench_chain_latency_cycles 15 (at most 15)
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_ir_shift VDD: vpu_lane 2.10 mV (0.175%) + esker_vpu 3.88 mV (0.324%) = 0.499% of 1.2 V
   check_ir_shift VSS: vpu_lane 2.31 mV (0.193%) + esker_vpu 4.63 mV (0.386%) = 0.579% of 1.2 V
   check_ir_shift VDD taps: 5 taps of esker_vpu feed 43.555 mA, 52.268 mW draws 43.557 mA at 1.2 V

================================== ========================= =========================
figure                             release 1.4 (run 28)      release 1.5 (run 32)
================================== ========================= =========================
lane setup, hold                   +0.535, +0.112 ns         +0.508, +0.073 ns
top setup, hold                    +0.152, +0.058 ns         +0.141, +0.022 ns
flat setup, hold                   +0.164, +0.080 ns         +0.166, +0.049 ns
IR drop, workload, lane            0.20%, 0.17%              0.20%, 0.24%
IR drop, workload, top             0.25%, 0.17% (every       0.76%, 0.68% (five taps
                                   strap end a source)       a rail)
IR drop, shift, both levels        0.58%, 0.42%              0.50%, 0.58%
stagger at fast, capture skew      2.27 ns, 0.16 ns          2.18 ns, 0.22 ns
hold buffers, lane and top         1.82%, 0.98%              0.80%, 0.88%
power at the workload              228.6 mW                  226.6 mW
cells at synthesis                 123,901                   124,650
top scan chains                    372 to 394 flops          372 to 398 flops
die                                2821.44 x 2165.94 um      2821.44 x 2415.42 um
================================== ========================= =========================

The top's hold margin fell to +0.022 ns, at the fast corner in shift and capture, on a scan hop
from ``u_core/u_regs/request_data[12]`` into ``u_core/u_regs/core_data[9]``, the new core-side copy
of the AHB payload, where the capture stage's own repair reads +0.100 ns. The lane's fell to
+0.073 ns. Both still meet sign-off's 0 ns, and neither was traced further.

At the workload the three north taps feed about four fifths of each rail's current (159.2 of
188.9 mA on VDD), where the two south taps had fed more than half in run 28. In shift the two
edges share it more evenly. Why the solver sends so little through the south taps was looked into
(a south tap alone feeds the whole die with a uniform offset, and taller source squares changed
the drop by 0.1 mV) but not found.
The random run passed seeds 1 to 10 on the top's final netlist with the lanes' and seeds 1 to 10
with the lane's final netlist in the RTL top, in the simulator from X (``make bench-seeds-netlist``,
``make bench-seeds-lane-netlist``, on the second build of run 31, whose DEFs are run 32's).

CI (``bash .ci/run`` with an empty HOME) on a fresh clone of commit 9c823ef: 50 passed, 0 open,
0 failed, in 43 minutes, over its aim of 30, while the lane's ``--release`` run used four cores
beside it. Its slowest steps were sign-off's quick set at the top (558 s) and at the lane (356 s),
the store-wait proof beside the main list (338 s), flat timing (302 s) and the shift IR drop
(233 s). The new steps ``check-store-order-bad`` and ``bench-order-bad`` take 1 and 5 s.

``signoff run --release`` in a clone of commit 0887def on run 32's build: the lane gave SIGNOFF
PASS with 30 checks, the record 19 of 19 among them. The top gave SIGNOFF PASS with 31 checks, the record 25 of 25 among them.

Not run or not checked
----------------------

* The response side of the AHB fault is not seen by the crossings check, and the second checks of
  the handshake are not exercised by any simulation (section AHB handshake above).
* The store-wait proof still proves the old invariant, which holds; the new start condition is
  checked in simulation only.
* The offset sweep of the chain figure runs one length at LMUL 2; other lengths and LMULs were swept
  once outside the bench (131,072 chains at 32-bit lanes, worst 15).
* The test notes cite line numbers of the bench and RTL in several tables; some date from earlier
  releases and were not brought up to date.
