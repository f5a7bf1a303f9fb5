Release 1.6
===========

Release 1.6 mends the order of a store that starts a few lines above its load, widens the chain
latency figure to cover such chains, and gives the top its planned 1.3:1 outline back. Both levels
are laid out again. Runs 33 to 39 are recorded here: the first outline trial with release 1.5's
RTL (run 33), the new RTL in that outline (run 34), the reshaped lane and its SRAM clocks (runs 35
to 37), the lane narrowed to its die area limit (run 38) and the release build from a clean
checkout (run 39).

Stores a few lines above their load
-----------------------------------

A store after a unit-stride load from some of its lines may send its beat for a line only after
the load's request for that line has been accepted. Release 1.5 held that rule in the start check
of the store, which trailed the load's pops by ``t_s - t_l >= R (s_lo - l_lo + u)``. A pop comes
``LOAD_LEAD`` cycles and the return FIFO's wait after its request, so the check held the store
back by several rows more than the requests needed, and from two lines up it also lost the result
bypass and read vd from the banks six cycles later.

A bound in lane cycles taken from the request times would not hold while the TCM stalls
requests, because the lanes freeze only at the pop. So the rule now lives at the store port. Every
line request of a unit-stride load has a number, the store unit counts the accepted ones, and a
unit-stride store carries in its descriptor's stride field the numbers that its beats wait for
(``first`` and ``last`` of the youngest earlier load that shares its lines; beat ``j`` waits for
``min(first + j, last)``). A waiting beat sits in the port register with ``st_valid`` low, and
the accept of the current cycle reaches the ``st_valid`` flop through a few gates, so the beat
leaves in the cycle after the acceptance. The start check now only keeps the hold from
deadlocking: ``t_s - t_l >= R (s_lo - l_lo + u - 14)``, derived in the specification's section
Memory order from the 14 store credits and the request lead. Any older load that shares a line
with the store is waited for in full, as after a strided load.

The chain of the run record's case (``vle8.v v8, (a)``, ``vmacc.vx``, ``vse8.v v16, (a + 32k)``,
TCM latency 2, ``LOAD_LEAD`` 5, both ports always ready), worst store beat from the load beat's
acceptance to ``st_valid``, at LMUL 1 to 8:

===== ======= ================= ========= ===============
lanes k       release 1.5       1.6       the rule allows
===== ======= ================= ========= ===============
32    0 to 1  12                12        12
32    2 to 4  18                12        12
32    5, 6    19, 21            12        12
32    7       23 (m1), 26       13        13
32    8       26                15        15
32    9 to 12 27 to 34          17 to 23  17 to 23
64    4 to 7  16                12        12
64    8 to 13 20 to 24          12        12
64    14-16   23 to 28          13 to 15  13 to 15
===== ======= ================= ========= ===============

These figures were measured with a start bound of 13 lines on the RTL, with a copy of the
testbench outside the repository, before the committed test below existed. The same chains ran with
random stalls on ``ldq_ready``, ``ldr_valid`` and ``st_ready`` (15% and 40%, at both widths, k up
to 20), and with the store 0 to 70 lines above its load at ``LOAD_LEAD`` 1, 2, 5 and 8, with and
without 30% stalls, with the testbench's port check of the order rule on: no order error and no
deadlock. With the gate taken out, the port check fires. At ``LOAD_LEAD`` 1 a start bound of 17
lines deadlocked and 16 did not, against the derived 16, and at ``LOAD_LEAD`` 5 20 lines passed
and 24 deadlocked. These sweeps are not in the repository.

At 64-bit lanes the committed test then found chains 16 lines above their load, with the store off
a line boundary, at 16 and 17 cycles. The start bound's ``u`` term cost them the bypass by one
cycle: the rows reached the store unit one cycle after the request of the first beat's line was
accepted. The bound is now 14 lines, which keeps 2 lines of the derived margin at ``LOAD_LEAD`` 1;
the 32-bit results did not change (a store above two loads in the hazards run starts 2 cycles
earlier, and the review run takes 6,337 cycles instead of 6,354). A bound of 15 was tried on the
way and changed nothing that 14 does not.

The top gains 109 flops (51 in the west region, 58 in the east strip). In a synthesis of the core
alone the path from ``ldq_ready`` to the ``st_valid`` flop is four gates (0.72 ns) with 2.72 ns
of slack before the wire across the die.

Chain latency figure
--------------------

Sign-off's goal on ``bench_chain_latency_cycles`` (at most 15) was the worst over the offset
chains and in-place chains, and release 1.5's bench printed a chain whose store starts above its
load and left it out. The shared_lines run now also measures chains whose store starts k whole
lines above its load, at LMUL 1 to 8 and ``LOAD_LEAD`` = L + 3, with the load and store offsets 0,
1 and 31 (all 1,024 pairs in ``make bench-chain-offsets``, in CI). For each store beat the bench
takes the order rule's allowance from the chain's own handshakes: the cycle after the load's
request for the beat's line was accepted, or the same beat's latency in the same chain with its
store on lines of its own, whichever is later, and never earlier than the cycle after the beat
before it, because the port carries one beat a cycle. A chain counts in the figure when every beat
is allowed 15 cycles or fewer; the others are listed and left out. k runs one beyond the last that
can count, 0 to 10 at 32-bit lanes and 0 to 18 at 64-bit lanes. The run also prints the aligned
chains at VLMAX for k = 0 to 9 and runs them twice under random TCM stalls, with the port check of
the order rule and the memory compare watching.

==================== =============== ===============
RTL                  32-bit lanes    64-bit lanes
==================== =============== ===============
release 1.5          29              not run
bound of 13 lines    15              17
bound of 14 lines    15              16
and the port's one   15              15
beat a cycle in the
allowance
==================== =============== ===============

The last step is a change of the bench's measure, not of the RTL. At 64-bit lanes three chains of
sign-off's offset pairs at each of LMUL 4 and 8 (k = 16, load and store offsets 0/1, 0/31, 1/31) send
every beat up to the load's last line 15 cycles after its load beat, the cycle after its line's
request, and the spilled beat, which counts from the same load beat as the beat before it, one
cycle later. The port cannot send it sooner, so the rule with the port's order allows it 16, and
these chains now leave the figure. No chain at 32-bit lanes is left out for this. ``make
bench-chain-bad`` runs the shared_lines run on release 1.5's RTL and passes only when it fails the
table and the figure at every LMUL.

Outline
-------

The requirements ask for an outline of about 1.3:1, long side west to east, within 7 mm2, with
the top's IR drop within 1.2% and each lane's within 0.4% at the workload, both analyses of the
top fed from the five taps a rail alone. Release 1.5 had two 29 um TopMetal1 buses a rail in
136.08 um north and south margins and a die of 2821.44 x 2415.42 um, 1.17:1.

==== ======================================== ============= ================ ==================
run  outline                                  die, um       top IR at the    result
                                                            workload
==== ======================================== ============= ================ ==================
33   one bus a rail, 71.82 um margins, west   2973.12 x     VDD 0.865%,      west region 57.4%
     region 855.36 um, release 1.5 RTL        2286.90       VSS 0.798%       full
34   as run 33, release 1.6 RTL               2973.12 x     VDD 0.885%,      timing and layout
                                              2286.90       VSS 0.813%       checks pass
35   lane core 1952.16 x 483.84 um, west      2918.88 x     not run          lane DOUT capture
     region 742.08 um                         2226.42                        -0.058 ns
36   as run 35, SRAM tap rules                2918.88 x     not run          lane DOUT capture
                                              2226.42                        -0.036 ns
37   as run 36, lane clock root buffer        2918.88 x     not run          lane's sign-off: die
                                              2226.42                        978,840 um2
38   lane core 1950.24 um wide                2916.96 x     see run 39       pass
                                              2226.42
==== ======================================== ============= ================ ==================

One bus a rail meets the top's 1.2% (run 33), which brings the margins to 71.82 um and the die to
2286.90 um in height. Runs 33 and 34 then gave the extra width to the west region, which the
floorplan check failed at 57.4% full against the specification's 68% for the top's own logic. The
lanes' aspect is what the plan chose for the die's 1.3:1, so it was chosen again with the bus
margins: a core of the lane's area at about 4.0:1, 483.84 um (128 rows) tall, and the west region
at its sized width.

The wider lane moved its east SRAMs farther from the lane's clock pin, and no point of the tree
came early enough for them. In run 35 they were clocked 0.64 ns ahead of the registers against
0.8 ns, and their DOUT capture missed by 0.058 ns. Taking the tap nearest above the target, trying
the clock pin's own net and letting the farthest SRAMs choose first gave 0.66 to 0.75 ns and a
miss of 0.036 ns (run 36). A buffer at the root of the lane's tree, whose delay adds to every
register's clock but not to an SRAM hung on an early point, gave 0.97 to 1.06 ns, and the routed
lane met setup by 0.024 ns in the flow's own timing (run 37). The lane's insertion delay grew from
about 1.35 to 1.55 ns with it.

A whole sign-off of run 37's lane passed every check but the specification's goal on the lane's
die, 978,840 um2 against 978,000. The core is now 1950.24 um wide, the widest that keeps the die
within it (977,882 um2, 62.0% full), and the die 2916.96 x 2226.42 um, 1.31:1 and 6.49 mm2
(run 38: lane routed +0.056 ns, top +0.162 ns in the flow's timing, SRAMs 0.82 to 0.94 ns ahead).

The lane's pins keep their order along their edges, with their distances from the core's south
edge scaled to the new height on the Metal3 tracks. The top's pins keep release 1.3's places,
moved with the core, the north edge and the east edge.

Release build
-------------

Run 39 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 7aecd94 with an empty build folder. It exited 0 in 109 minutes. Its final DEFs equal run
38's (lane 4b53c009, top 06572de3). ``signoff run --release`` on that build, from a clone of commit
34052c0 that holds the run's record, passed at the lane (30 checks, the record 19 of 19) and the top
(31 checks, the record 25 of 25). CI (``bash .ci/run``, empty HOME) on a fresh clone of 34052c0
passed 53 steps, none open and none failed, in 49 minutes beside those runs.

::

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record
   goals bench_chain_latency_cycles 15 (at most 15)
   goals die_area_um2 6.4944e+06 (at most 7e+06)
   ir drop/VDD 0.8145 % (at most 1.2), 9.77 mV at output79859 (2905.41, 672.672)
   ir drop/VSS 0.76667 % (at most 1.2), 9.2 mV at clkbuf_2_0__f_u_core_u_store__00154_ (2899.16, 676.317)
   check_ir_shift VDD: vpu_lane 2.63 mV (0.219%) + esker_vpu 3.12 mV (0.260%) = 0.479% of 1.2 V, limit 2%: pass
   check_ir_shift VSS: vpu_lane 2.85 mV (0.238%) + esker_vpu 3.28 mV (0.273%) = 0.511% of 1.2 V, limit 2%: pass

======================================== ===================== =====================
figure                                   release 1.5 (run 32)  release 1.6 (run 39)
======================================== ===================== =====================
die                                      2821.44 x 2415.42 um, 2916.96 x 2226.42 um,
                                         6.81 mm2, 1.17:1      6.49 mm2, 1.31:1
lane die                                 1902.24 x 514.08 um   1959.84 x 498.96 um
lane setup, hold                         +0.508, +0.073 ns     +0.557, +0.054 ns
top setup, hold                          +0.141, +0.022 ns     +0.117, +0.032 ns
flat setup, hold                         +0.166, +0.049 ns     +0.162, +0.068 ns
IR at the workload, lane (limit)         0.20%, 0.24% (0.8%)   0.28%, 0.21% (0.4%)
IR at the workload, top (limit)          0.761%, 0.684% (0.8%) 0.815%, 0.767% (1.2%)
IR in shift, both levels                 0.50%, 0.58%          0.48%, 0.51%
shift stagger at fast                    2.18 ns               2.21 ns
capture alignment of the groups          0.22 ns               0.47 ns (slow)
hold buffers, lane and top               0.80%, 0.88%          1.89%, 0.93%
power at the workload                    226.6 mW              229.2 mW
cells at synthesis                       124,650               126,579
chain latency figure                     15 (offsets, in       15 (and stores above
                                         place)                their load)
mutants, top                             100%, 100%            100%, 100%
======================================== ===================== =====================

The top's worst setup path is in the load unit (``fifo_read`` to ``ld_data``), and its worst
hold path runs from the load unit's ``ld_data`` into lane 0 in capture. The lane's root buffer
clocks the lanes' registers about 0.2 ns later than before, which moves the capture alignment of
the scan groups at the slow corner to 0.47 ns, the top's registers' mean 3.16 ns after the pad
edge and the lanes' 3.58 to 3.64 ns. The lane's hold buffers grew to 1.89% of its cell area. Neither
was traced further.

What was not run or is weak
---------------------------

- The random run on release 1.6's final netlists (``make bench-seeds-netlist``) was not run; sign-off
  ran its gate-level simulations (gatesim, 22 items at the lane and 24 at the top) and passed.
- The deadlock sweeps of the start bound and the stall sweeps up to 70 lines were run outside the
  repository. The committed stall rounds cover the aligned chains up to 9 lines above their load.
- The store-wait proof covers the scheduler's old invariant, not the gate or the start bound.
- The memory ports protocol model still models order as a start check on the pops, and was not
  run.
- The sweep over all offset pairs at 64-bit lanes was run only before the port's one beat a cycle
  entered the allowance.
- A store that shares lines with two or more earlier loads waits for all but the youngest in full;
  its cost was not measured.
- ``bench-width`` at 64 bits and the new bench targets run in CI, not in sign-off.
