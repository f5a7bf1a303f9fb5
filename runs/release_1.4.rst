Release 1.4
===========

Release 1.4 is a base-layer respin of release 1.3. The march table push that release 1.3 made as
an ECO is now part of the RTL, both levels carry spare cells for metal-only changes, and both
levels are rebuilt, closed and signed off from the RTL (run 28). The chip's integration sees no
change: the outline, pin places, pin order, lane and SRAM places, channels and power grid equal
release 1.3's at the top and release 1.2's (which release 1.3 kept) at the lane.

Changes
-------

RTL. ``eco/march_readback_rtl.patch`` was applied to rtl/ (commit 4ca2740), and rtl/ then equals
release 1.3's patched copy (``diff -r`` against the copy that ``make eco-sources`` made in release
1.3's build: no difference). The specification, interface and integration notes describe the push
as the design. No case of the sixth review or of this release's tests needed a handshake in place
of the fixed 16-cycle wait, so the wait stays. Release 1.2's AHB register module is kept as the
case ``march_readback_release_1_2``, on which the read-back runs must fail.

Testbench. Every change to tb/, with its reason:

============================================= ==================================================
change                                        reason
============================================= ==================================================
read-back checks of the bist, ahb_reset and   folded from release 1.3's test patch unchanged,
scan runs (``test_march_resets``,             so that they test the design
``test_push_window``)
``disp_ready_low`` count in the port monitor  mutant 105: dispatch must not close on reads
``check_bist_ctrl_dispatch`` in the bist run  mutant 105: four reads of ``BIST_CTRL`` close
                                              dispatch for no cycle, one write for exactly one
``check_fail_records`` in the bist run        mutant 29: a march that fails every bank, with
                                              every ``BIST_FAILn`` read back
``check_stores_beside_loads`` in the hazards  mutant 95's neighbours: stores just above, below
run                                           and inside a long load, and above two loads
``check_late_load_bypass`` in the hazards     mutant 97: an operation planned on a load whose
run                                           countdown has passed 128
``tb/store_wait_guard.sv`` (new)              the invariant behind mutant 95, bound into the
                                              scheduler by ``make check-store-wait`` only
============================================= ==================================================

No run was added, removed or made weaker, and the bench keeps its 12 runs. The directed mutant
bench of releases 1.2 and 1.3 is gone, and ``make sim-mutants`` now runs the testbench's own runs
on each mutant's patch, where each must fail. The push faults moved to ``tests/cases/push_faults``
(``make bench-push-faults``) and the read-back case to ``make bench-readback-bad``. The reference
model is unchanged.

Spare cells. 12 clusters in the lane and 29 at the top, each a third of release 1.3's change
(57 cells and 17 tie cells), placed by the placement stage as fixed, dont_touch cells with tied
inputs and open outputs (specification, section Floorplan, Spare cells; run 27, "Run 27: spare
cells at both levels"). The spare flops are scan flops off the chains, with their clocks tied low.

Frozen floorplan. The top's regions keep release 1.3's widths (the RTL would now size the west
region at 702.72 um instead of 703.68), and the pins of both levels are placed from lists written
from release 1.3's final DEFs by ``scripts/pin_places.py``, because the pin placer follows the
cells and moved release 1.3's north-edge pins on the new RTL.

Capture stage. The first build of run 28 (commit a40d55b) gave flat hold in shift and capture at
the fast corner of +0.002 ns, below release 1.3's +0.035 ns, on the scan hop from
``u_core/u_sched/u_calendar/fire_mask[2][159]`` to ``u_core/u_regs/core_read_data[9]/SCD``. The
push registers changed the chains, and that hop joins flops of different gated branches, whose
skew differs between the core clock in func and the scan clock in test mode. The func repairs
never see it, and the capture stage repaired only paths from the AHB registers and the inputs. A
first try that also repaired paths into the AHB registers moved the worst hop to the test
control's reset synchronizers (+0.004 ns). Repairing paths into the test control as well gave
+0.080 ns, limited by an input path, with 5 more hold buffers and func setup unchanged (+0.164 ns).
That form went into the flow (commit 9e89482), and run 28 was built again from it.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   9e89482 with an empty build folder. It built both levels to GDS and their views, ran the whole
   sign-off at the lane and the top, then the project's checks, equivalence of both levels'
   final netlists with the RTL among them.
2. ``signoff run --release`` at both levels in a fresh clone of the recorded commit, on the same
   build folder.
3. ``bash .ci/run`` in a fresh clone with an empty HOME.
4. ``scripts/compare_floorplan.py`` on the final DEFs against release 1.3's (below).

Make signoff exited 0 in 79 minutes. A first build of the same kind on commit a40d55b gave the same
lane (final DEF sha256 ff9cb766, SIGNOFF PASS with the same figures) and was stopped during the top's
whole run, when flat timing on the working build showed the hold margin above. The final DEFs of
run 28 are ff9cb766 (lane) and 6a0be29c (top), in the clean build and in the working build alike.

Sign-off
--------

=============== ================================================== ==========
configuration   whole run with ``--record`` (step 1)                time
=============== ================================================== ==========
vpu_lane        SIGNOFF PASS, 29 checks                            26 minutes
esker_vpu       SIGNOFF PASS, 30 checks                            41 minutes
=============== ================================================== ==========

From the top's run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  bench        17 of 17 items passed, 464 s
   PASS  lvs          10 of 10 items passed, 784 s
   PASS  slack        84 of 84 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  clocks       26 of 26 items passed, 1375 s
   PASS  gatesim      24 of 24 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  rtl          6 of 6 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2463 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record

No entry was added to either configuration for the spares. The spare flops with their clocks tied
low pass the structure, crossings, equivalence, RTL, clock and constraint checks as they are.
The mutants check at the top catches 30 of 30 and 19 of 20 in control logic (mutant 95 survives,
below).

``signoff run -j 8 --release`` in a fresh clone of commit dfc51c1, which holds the record of step 1,
on the same build folder (own ``--out`` folders): SIGNOFF PASS at the top, 31 checks with lock,
levels and record (23 of 23 figures within 2% of ``signoff.csv``), and at the lane, 30 checks.

Floorplan against release 1.3
-----------------------------

``scripts/compare_floorplan.py`` compared the final DEFs of run 28 with release 1.3's (the lane's
final DEF of release 1.2, sha256 004cca72, which release 1.3 kept, and the top's of the ECO,
4dcd7df6):

=========== ============================== =========================================
item        lane                           top
=========== ============================== =========================================
outline     equal                          equal (die 2821.44 x 2165.94 um)
rows        equal (170)                    equal (1,117)
tracks      equal                          equal
macros      4 SRAMs, equal                 4 lanes, equal
regions     none in either                 equal (west region, east strip)
blockages   none in either                 equal (the lane column)
pins        equal (326 signal pins)        equal (966 signal pins, 2 supply pins)
power grid  equal                          equal
=========== ============================== =========================================

Pins placed from the release's lists are FIXED where the pin placer left them PLACED, and the
comparison takes both as placed. ``make compare-floorplan-bad`` shows the comparison failing on a
moved pin and a flipped macro.

Project checks
--------------

======================== ============================================================ =====
check                    result on run 28                                             state
======================== ============================================================ =====
equiv                    both levels' final netlists proved equal to the RTL          pass
check-power-sources      the configuration's sources equal the grid's taps            pass
check-floorplan          lane 14 of 14, top 18 of 18; west region 68.0% with spares   pass
                         (67.2% without), spares 1.96% of the lane's placed cells
flat-timing              every mode at slow and fast: setup +0.164 ns, hold +0.080 ns pass
check-stagger            smallest gap 2.27 ns at fast, capture skew 0.16 ns           pass
check-hold-buffers       lane 1.82%, top 0.98%, spares left out                       pass
sims                     scan shift of both levels, reset on RTL and synthesis, BIST  pass
                         on the netlists
ir-shift                 VDD 0.576%, VSS 0.424% over both levels                      pass
check-views              14 views a level, 888 and 2,146 spare and tie cells listed   pass
check-chains             27 top and 10 lane chains as listed in ``chains/``           pass
======================== ============================================================ =====

Figures against release 1.3
---------------------------

=============================== ====================== ====================== ================================
figure                          release 1.3            release 1.4 (run 28)   cause where it fell
=============================== ====================== ====================== ================================
setup, lane                     +0.565 ns              +0.535 ns              below
setup, top                      +0.144 ns              +0.152 ns
hold, lane                      +0.093 ns              +0.112 ns
hold, top                       +0.071 ns              +0.058 ns              below
flat timing                     +0.149 ns, +0.035 ns   +0.164 ns, +0.080 ns
stagger, smallest gap           2.33 ns                2.27 ns                below
capture skew                    0.16 ns                0.16 ns
IR drop, workload               lane 0.20%, top 0.29%  lane 0.20%, top 0.25%
                                and 0.20%              and 0.17%
IR drop, scan shift             VDD 0.49%, VSS 0.67%   VDD 0.58%, VSS 0.42%   below
hold buffers                    1.09%, 0.83%           1.82%, 0.98%           below
power at the workload           227.4 mW               228.6 mW               spares and hold buffers
mutants at the top              29 of 30, 17 of 20     30 of 30, 19 of 20
=============================== ====================== ====================== ================================

Setup, lane. The worst path is now an input, ``ld_data[31]`` to ``u_ctrl/load_data[31]``
(+0.535 ns): the pin on the west edge, a flop 820 um east, five buffers and 1.25 ns of data path
against the port budget of 4.0 ns. In release 1.3 the worst was an output, ``st_data[51]``
(+0.565 ns, now +0.585 ns), and the same input class stood at +0.735 ns (``ld_data[7]``). The flop
sits at the same place in both releases. Its clock arrives 0.12 ns before the port budget's
reference register, and the rebuilt tree of the lane and the path's buffering account for the
rest, which we did not split further. No fix was tried, because any change to the lane means a new
build and sign-off of both levels.

Hold, top. The worst path is an input of the load return, ``ldr_data[191]`` to
``u_core/u_load/fifo[3][191]`` at the fast corner (+0.058 ns), of the same class as release 1.3's
``ldr_data[72]`` (+0.071 ns). The flow repairs hold to a margin of 0.05 ns in its own timing, and
which input of the 256 lands nearest that margin after routing varies from build to build. A
larger margin for the top (``HOLD_MARGIN``) would raise it, and was not tried in this release for
the same reason as above.

Stagger. The smallest gap is between lane 0's late rising edge and lane 2's early one at the fast
corner. Lane 2 takes the same lane and 11 delay cells, and its early edge stayed at 3.83 ns, but the
lane's latest flop now sees the clock at 1.56 ns instead of 1.50 ns, since the lane's tree was
built again around the spare clusters (spread 0.20 ns at fast, 0.18 ns before).

Shift IR drop. VSS fell from 0.67% to 0.42%. VDD rose from 0.49% to 0.58%, all of it in the lane
(0.24% to 0.37%), whose worst pin moved to the input buffer of ``cfg_table_addr[0]`` (``input6967``),
now placed at the west end of its row, where the Metal1 rail is fed from one side only. It is one
spot on the map (``ir_release_1.4_vpu_lane_shift.png``), and the sum is well inside the 2% limit.
The cause of release 1.2's rise on VSS is given in "Shift IR drop on VSS from release 1.1 to 1.2"
(``shift_ir_vss.rst``): an expected consequence of the lane scan input buffers of the top, not a
fault, and no fix was made.

Hold buffers. The lane's hold cells rose from 625 to 1,068, most of them on the D pins of
``u_ctrl``'s input registers at the lane's west end (x from 40 to 190 um), the paths from the lane's
west pins, whose hold is budgeted at 0 ns against the top's registers. We did not trace why the
spare build needs more of them there. The share stays under the 2% limit. (Corrected by the
trace in "Hold cells of the lane from run 25 to run 28": the largest group stays on those
registers, but 369 of the 443 added cells sit on the data inputs of the east SRAMs, whose clock
lead came out about 0.05 ns shorter at the fast corner.)

Power. 228.6 mW against 227.4 mW: the lanes draw 0.22 mW more each (spares' leakage and the added
hold cells) and the top 0.35 mW more.

Mutants
-------

Sign-off's draw on the RTL of release 1.4 is release 1.3's patched draw. The testbench now kills
top mutants 29, 97 and 105 in its bist and hazards runs. Mutant 95 stops the memory-order compare of
the third open load alone (the loop is unrolled, and the draw mutates only that place). No store
ever meets an open unit-stride load in that place, so it is shown out of reach by the argument in
``tests/cases/mutant_store_below_load`` and by ``make check-store-wait``, which binds that
invariant into the scheduler in every run of the testbench and has a bad case. A bounded check of
the invariant from reset holds to depth 23 and fails from the second place, as it must, but no
unbounded proof was reached, so 95 remains a listed survivor. The lane's draw is unchanged (30 of
30, 19 of 20, survivor 96 proved invisible by ``make prove-mutants``).

CI
--

``bash .ci/run`` in a fresh clone of commit ee22c08 with an empty HOME: 44 steps passed, none open,
none failed, in 27 minutes against the aim of 30. CI no longer rebuilds release 1.2 or the ECO. It
builds release 1.4 at both levels, runs sign-off's lock, design, bench, mutants and coverage at both
(the top's with mutants and coverage again, now that its RTL is the release's), equivalence of both
levels, and every project check with its bad cases, the new ones among them
(``compare-floorplan-bad``, ``check-store-wait`` and its bad case, ``bench-readback-bad``,
``bench-push-faults``, ``sim-bist-rtl`` and its stuck-cell case). The slowest steps::

   ci: signoff-quick-esker_vpu passed (398 s)
   ci: flat-timing passed (177 s)
   ci: signoff-quick-vpu_lane passed (172 s)
   ci: ir-shift passed (136 s)
   ci: gds-esker_vpu passed (135 s)
   ci: early-esker_vpu passed (124 s)
   44 passed, 0 open, 0 failed

Not run or open
---------------

* Mutant 95 is not proved invisible (above).
* The lane's setup and the top's hold margins fell below release 1.3's figures, with causes above
  and no fix tried in this release.
* The testbench fails on four random seeds in the simulator (8, 12, 14 and 18 of the random run)
  with "a store beat changed before it was taken", where unstrobed store bytes are unknown and the
  bench's copy of the data is two-state. The seeds that sign-off and CI run pass. The bench was not
  changed for it, since this release changes tb/ only to fold the read-back tests and to kill
  mutants.
* ``bench-width`` at 64-bit lanes ran only in CI (12 of 12 runs, 32.0 MACs a cycle per 64 bits,
  chain latency 12 cycles).
* The ECO stage's mapping of a change onto spare cells has not been written.
