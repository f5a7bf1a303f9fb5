Release 1.3
===========

Release 1.3 makes the march table read back what the lanes run. A core reset now sets the AHB
registers' copy of the table to March C-, and the core side writes the same table to the four
lanes before it answers an AHB request, so a read of any table word returns the word that the
lanes will run at the next BIST start (specification, section Memory BIST). The block was signed
off as release 1.2, so the change is an ECO on its routed top (``eco_march_readback.rst``). The
RTL, the testbench, the reference model and the scripts that build release 1.2 are unchanged, and
the RTL and test changes are patches in ``eco/`` that make applies to a copy. The lanes are not
touched. The hand-off views of the top come from the ECO's database.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   65817db with an empty build folder, in 128 minutes. It built both levels of release 1.2 to GDS
   and their views, synthesized the patched RTL and built the ECO on the routed top, then ran the
   whole sign-off at the lane, at release 1.2's top and at the ECO's top, the project's checks on
   release 1.2's layouts, the check that those are release 1.2's (``eco-check-start``),
   the equivalence check of the ECO's netlist against the patched RTL (``eco-equiv``) and the
   project's checks on the ECO's layout (``eco-checks``). Every part passed and make exited 0. The
   figures are in ``signoff.csv`` (rows ``esker_vpu_eco``; the rows of the lane and the top did
   not change).
2. ``bash .ci/run`` in a fresh clone with an empty HOME (below).

The rebuilt final DEFs are release 1.2's: sha256 004cca72 for the lane and cdaca5de for the top.
The ECO's final DEF is 4dcd7df6 in this build and in the working build. Commits after 65817db
change the documents, the run records and CI's first step, which now makes the patched sources
before the ECO's quick sign-off run.

Sign-off
--------

=============== ================================================ ==========
configuration   whole run with ``--record`` (step 1)              time
=============== ================================================ ==========
vpu_lane        SIGNOFF PASS, 29 checks                          25 minutes
esker_vpu       SIGNOFF PASS, 30 checks (release 1.2's top)       44 minutes
esker_vpu_eco   SIGNOFF PASS, 31 checks (the ECO, frozen table)   42 minutes
=============== ================================================ ==========

From the ECO's run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 244 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 11 changes
   PASS  bench        17 of 17 items passed, 391 s
   PASS  slack        84 of 84 items passed, 456 s
   PASS  equiv        6 of 6 items passed, 623 s
   PASS  lvs          10 of 10 items passed, 788 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  clocks       26 of 26 items passed, 1373 s
   PASS  gatesim      24 of 24 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1882 s
   PASS  rtl          6 of 6 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS esker_vpu_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's configuration includes the top's limits unchanged and adds a ``[frozen]`` table whose
start is release 1.2's final DEF, keeping ports, pins, pin order, outline, placement and the
clock tree, with the AHB registers (``u_core.u_regs``) as its one exception, and goals on the
cells added (154, at most 160), removed (47, at most 116) and resized (0) and the nets rerouted
(488, at most 645). No ``--release`` run was made for this release. The lane's and release 1.2's
top's layouts are those of release 1.2 bit for bit, whose release runs passed, and the ECO's
configuration has its figures recorded in ``signoff.csv`` for the next one.

Project checks
--------------

======================== ===================================================== ========
check                    result on the ECO's layout (release 1.2's alike)       state
======================== ===================================================== ========
eco-check-start          release 1.2's final DEFs rebuilt bit for bit           pass
eco-equiv                the ECO's netlist proved equal to the patched RTL     pass
eco-check-power-sources  the configuration's sources equal the grid's taps     pass
eco-check-floorplan      15 of 15: west region 67.5% after routing, east 40.3%, pass
                         chains 372 to 399 flops within 10%
eco-flat-timing          every mode at slow and fast: setup +0.149 ns, hold    pass
                         +0.035 ns (shift and capture, fast)
eco-check-stagger        smallest gap 2.33 ns at fast, capture skew 0.16 ns    pass
eco-check-hold-buffers   lane 1.09%, top 0.83% of cell area                    pass
eco-sims                 scan shift of both levels, reset on the patched RTL   pass
                         and synthesis, BIST on the netlists
eco-ir-shift             VDD 0.488%, VSS 0.667% over both levels               pass
eco-check-chains         the ECO's list in ``chains/esker_vpu_eco.txt``        pass
eco-views, check-views   13 views a level from the ECO's database, 0 faults    pass
======================== ===================================================== ========

The same checks on release 1.2's layouts all pass with release 1.2's figures.

Figures against the targets
---------------------------

=========================================== =================================== ==================================
target                                      specification                       release 1.3
=========================================== =================================== ==================================
march table read back after any reset       what the lanes run                  bench bist, ahb_reset and scan
                                                                                runs, RTL and ECO netlist
throughput, chained load, vmacc.vx, store   31.9 int8 MACs a cycle per 64 bits  32.0 per 64 bits (16.0 at 32-bit
                                                                                lanes)
chain latency                               15 cycles at most                   13
setup, every mode and corner                0 ns or better                      lane +0.565 ns, top +0.144 ns
hold, every mode and corner                 0 ns or better                      lane +0.093 ns, top +0.071 ns
flat timing, every mode                     0 ns or better                      +0.149 ns, +0.035 ns
DRC, LVS, antennas                          clean                               clean at both levels
static IR drop, workload                    0.8% a level                        lane 0.20%, top 0.29%
static IR drop, scan shift                  2% over both levels                 0.49% VDD, 0.67% VSS
shift stagger                               2 ns between edges of groups        2.33 ns at fast
capture alignment                           0.5 ns                              0.16 ns
hold buffers                                2% of cell area                     1.09%, 0.83%
chains                                      400 flops, 10% balance              372 to 399 flops
=========================================== =================================== ==================================

Power at the workload is 227.4 mW (227.2 mW in release 1.2).

CI
--

``bash .ci/run`` in a fresh clone of commit 983a7c9 with an empty HOME: 48 steps passed, none open,
none failed, in 28 minutes (1,689 s of steps) against the aim of 30. The ECO added ``eco-check-start``
(4 s), ``eco`` (36 s), ``eco-equiv`` (15 s), ``eco-views`` with its check, ``eco-bench-bad`` and
``eco-bench-faults``, and its quick sign-off run on the patched RTL (451 s). Release 1.2's top is
rebuilt bit for bit, so its function checks run without mutants and coverage, which now run on the
patched RTL, and the layout checks that read a top (flat timing, stagger, hold buffers, sims,
IR drop in shift, chains) run on the ECO's layout. The slowest steps::

   ci: signoff-quick-esker_vpu_eco passed (451 s)
   ci: eco-flat-timing passed (181 s)
   ci: early-esker_vpu passed (134 s)
   ci: signoff-quick-vpu_lane passed (131 s)
   ci: eco-ir-shift passed (128 s)
   ci: gds-esker_vpu passed (114 s)
   48 passed, 0 open, 0 failed
