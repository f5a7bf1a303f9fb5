Release 1.1
===========

Release 1.1 sends the store descriptor across the lane column in three beats, so that any one
channel carries the whole crossing between the west region and the east strip, and stitches 27
scan chains at the top and 10 in each lane, so that every chain holds at most 400 flops within
10% of every other. The RTL is frozen at commit 6fbf855 (``rtl_freeze.rst``). Its layouts are
those of run 23 ("Layout runs"), built from a fresh clone. Both levels give SIGNOFF PASS. The
design is not signed off as a whole, because the top's floorplan check fails on the west region
(73.6% after placement against 73% allowed), so ``make signoff`` exits with an error.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   b912307 with an empty build folder, in 83 minutes: synthesis, layout and views of both
   levels, the whole sign-off runs at the lane and then the top with ``--record``, and the
   project's checks. Both whole runs end in SIGNOFF PASS, and their figures are in
   ``signoff.csv`` (commit 63d228d). The make ends with an error from the top's floorplan check,
   the only project check that fails.
2. ``signoff run -j 8 --release`` at the lane and then at the top, in a fresh clone of commit
   63d228d on the same build folder. That commit adds to b912307 the recorded figures, the
   layout pictures and documents. No design, constraint or flow file differs, so the layouts are
   those of step 1.
3. ``bash .ci/run`` in fresh clones of commits b912307 and 248afa8 with an empty HOME.

The clean-checkout build gives the same final DEFs as the last build of the crossing branch, from
which the chain lists were written (sha256 004cca72 for the lane, 05fdb6ea for the top).

Sign-off
--------

=========== ======================================= =======================================
level       whole run with ``--record`` (step 1)     release run (step 2)
=========== ======================================= =======================================
vpu_lane    SIGNOFF PASS, 29 checks, 25 minutes      SIGNOFF PASS, 30 checks, 8 minutes
esker_vpu   SIGNOFF PASS, 30 checks, 41 minutes      SIGNOFF PASS, 31 checks, 28 minutes
=========== ======================================= =======================================

From the top's run with ``--record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 494 s
   PASS  slack        84 of 84 items passed, 506 s
   PASS  lvs          10 of 10 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 2460 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record

From the lane's::

   PASS  slack        84 of 84 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 611 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the release runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 123 s
   PASS  drc          3 of 3 items passed, 460 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS esker_vpu: 31 passed; not applicable: frozen, rebuilt, faults

The record checks find every figure of step 1 again. The release runs' survivors are top 103 and
lane 96, both in control logic; top mutant 10, which survived release 1.0, is caught by the
hazards run.

Project checks
--------------

======================== ===================================================== ========
check                    result                                                 state
======================== ===================================================== ========
check-power-sources      the configuration's sources equal the grid's taps     pass
check-floorplan          lane 11 of 11; top 14 of 15: west region 73.6%;       open
                         chains 372 to 393 flops, within 10%, pass
flat-timing              every mode at slow and fast, in OpenSTA: setup        pass
                         +0.256 ns, hold +0.037 ns (capture, fast)
check-stagger            smallest gap 2.23 ns at fast, capture skew 0.07 ns    pass
check-hold-buffers       lane 1.09%, top 0.42% of cell area                    pass
sims                     scan shift of both levels, reset on RTL and netlist,  pass
                         BIST on the netlists
ir-shift                 VDD 0.486%, VSS 0.356% over both levels, taps 43.31   pass
                         mA a rail against 43.31 mA drawn
check-views              13 views a level, 0 faults                            pass
======================== ===================================================== ========

Figures against the targets
---------------------------

=========================================== =================================== ==================================
target                                      specification                       release 1.1
=========================================== =================================== ==================================
throughput, chained load, vmacc.vx, store   31.9 int8 MACs a cycle per 64 bits  32.0 per 64 bits (16.0 at 32-bit
                                                                                lanes)
chain latency                               15 cycles at most                   13 (12 at 64-bit lanes)
setup, every mode and corner                0 ns or better                      lane +0.565 ns, top +0.256 ns
hold, every mode and corner                 0 ns or better                      lane +0.093 ns, top +0.054 ns
flat timing, every mode                     0 ns or better                      +0.256 ns, +0.037 ns
DRC, LVS, antennas                          clean                               clean at both levels
static IR drop, workload                    0.8% a level                        lane 0.20%, top 0.31%
static IR drop, scan shift                  2% over both levels                 0.49% VDD, 0.36% VSS
shift stagger                               2 ns between edges of groups        2.23 ns at fast
capture alignment                           0.5 ns                              0.07 ns
hold buffers                                2% of cell area                     1.09%, 0.42%
chains                                      400 flops, 10% balance              372 to 393 flops
utilization                                 62% lane, 68% each top region       lane 65.5%, west 73.6% (open),
                                                                                east 45.7%
channels                                    30 um at most                       28.1 um
die                                         7 mm2, about 1.3:1                  6.10 mm2, 1.30:1
cells                                       about 132,000                       129,996 over both levels
                                                                                (sign-off's count)
coverage, RTL                               90% of lines and branches           top 99.8% and 99.1%, lane 99.7%
                                                                                and 98.1%
mutants                                     85% of 30, 70% of 20 in control     100% and 95% at both levels
=========================================== =================================== ==================================

The top draws 265.1 mW at the workload (262.9 mW in release 1.0), and its wires are 4.40 m long
where they were 5.01 m, mostly because the descriptor's wires no longer cross the die.

CI
--

``bash .ci/run`` (``make ci THREADS=8``) in fresh clones of commit b912307 and of commit 248afa8
(the record, pictures and documents added) with an empty HOME passed in 35 minutes each: 37 steps passed, one open as ``signoff/pending`` lists
(``check-floorplan-esker_vpu``), none failed. The flat timing steps now take about four minutes
of it.

Open items
----------

* The top's west region is 73.6% full after placement, against 68% with 5 points for repair.
  Placement buffers for the cell library's fanout limit of 8 and upsizes cells for setup, 6.6
  points over a region sized on its synthesized cells. Three attempts in run 22
  (``crossing.rst``) gained at most a point, and the row stays in ``signoff/pending``.
* Sign-off still counts two survivors in control logic: the BIST guard release (lane 96), proved
  invisible under the top's guarantee, and the load unit's ``unit_done`` (top 103), proved
  invisible, both by ``make prove-mutants``.
* The top's own logic has no clock gates, and chains at LMUL 1 run at about 53% of a row a cycle
  (integration notes, Known weaknesses).
* With disjoint buffers the chain took 16 cycles at ``LOAD_LEAD`` 8 on 32-bit lanes (15 at 64-bit
  lanes), over the bound of 15, in a probe of the design review. The bound holds at the reset
  value of 5, which the workload run measures, and the specification does not say at which
  values of ``LOAD_LEAD`` it must hold. Chains whose store writes the load's own lines wait for
  memory order and take 25 cycles at 32-bit lanes (``shared_lines`` run); the specification
  gives no bound for them.
