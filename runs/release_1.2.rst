Release 1.2
===========

Release 1.2 gates the clocks of the top's own logic. That logic is now the module ``vpu_core``,
synthesized apart with its clock ports as clocks, so synthesis turns 8,416 of its 10,520 register
bits into 1,075 clock gates (``top_clock_gates.rst``). The top's regions are sized on their cells
and on the area that placement adds, which closes the floorplan check that release 1.1 left open.
The RTL is frozen at commit c662442 (``rtl_freeze.rst``), and the testbench and reference model
are those of release 1.1. Its layouts are those of run 25 ("Layout runs"). Both levels give
SIGNOFF PASS and every project check passes, so ``make signoff`` exits 0 and the design is signed
off as a whole.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   b58e34e with an empty build folder. It built both levels to GDS and was stopped during the
   top's whole run, because CI on a later commit found the top's sign-off supply sources stale
   (``check-power-sources``: the die is 5.76 um wider than in release 1.1). Commit 2174ea7 writes
   them from the new power grid's taps and changes nothing else.
2. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   2174ea7 on the same build folder, in 77 minutes. The stages are keyed on the contents of their
   inputs, so the top's layout stages found their inputs unchanged from placement on, and the
   lane was built again from synthesis (its keys had been written by a run with another build
   path). Both whole runs end in SIGNOFF PASS, and every project check passes, so make exits 0.
   Their figures are in ``signoff.csv`` (commit a49b0c3).
3. ``signoff run -j 8 --release`` at the lane and then at the top, in a fresh clone of commit
   a49b0c3 on the same build folder. That commit adds to 2174ea7 the recorded figures, the layout
   pictures, the IR maps and documents. No design, constraint or flow file differs, so the
   layouts are those of step 2.
4. ``bash .ci/run`` in fresh clones with an empty HOME.

The final DEFs of step 2 are those of step 1 and of the working build of run 24 (sha256 004cca72
for the lane, unchanged since release 1.1, and cdaca5de for the top).

Sign-off
--------

=========== ======================================= =======================================
level       whole run with ``--record`` (step 2)     release run (step 3)
=========== ======================================= =======================================
vpu_lane    SIGNOFF PASS, 29 checks, 25 minutes      SIGNOFF PASS, 30 checks, 8 minutes 
esker_vpu   SIGNOFF PASS, 30 checks, 44 minutes      SIGNOFF PASS, 31 checks, 26 minutes
=========== ======================================= =======================================

From the top's run with ``--record``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 733 s
   PASS  slack        84 of 84 items passed, 739 s
   PASS  lvs          10 of 10 items passed, 927 s
   PASS  power        5 of 5 items passed, 1166 s
   PASS  clocks       26 of 26 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  mutants      2 of 2 items passed, 1844 s
   PASS  drc          3 of 3 items passed, 2613 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record

From the lane's::

   PASS  slack        84 of 84 items passed, 187 s
   PASS  lvs          10 of 10 items passed, 292 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the release runs::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 290 s
   PASS  drc          3 of 3 items passed, 391 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  mutants      2 of 2 items passed, 1517 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS esker_vpu: 31 passed; not applicable: frozen, rebuilt, faults

The record checks find every figure of step 2 again.

At the top the mutants step catches 29 of 30 mutants and 17 of 20 in control logic. Moving the
top's logic into ``vpu_core`` changed the draw, and its survivors 29, 95, 97 and 105 can each
change an output. The testbench was held for this release, so a directed bench of the project's
own kills each of them (``make sim-mutants``), and sign-off still counts them. The lane's
survivor is 96, proved invisible under the top's guarantee.

Project checks
--------------

======================== ===================================================== ========
check                    result                                                 state
======================== ===================================================== ========
check-power-sources      the configuration's sources equal the grid's taps     pass
check-floorplan          lane 11 of 11, top 15 of 15: west region 66.9%, east  pass
                         strip 41.4%, chains 372 to 393 flops within 10%
flat-timing              every mode at slow and fast, in OpenSTA: setup        pass
                         +0.149 ns, hold +0.035 ns (shift and capture, fast)
check-stagger            smallest gap 2.33 ns at fast, capture skew 0.16 ns,   pass
                         ``scan_en`` at every ``SCE`` pin 12.66 ns or more
                         before the capture pulse
check-hold-buffers       lane 1.09%, top 0.83% of cell area                    pass
sims                     scan shift of both levels, reset on RTL and netlist,  pass
                         BIST on the netlists
ir-shift                 VDD 0.486%, VSS 0.668% over both levels, taps 43.59   pass
                         mA a rail against 43.59 mA drawn
check-views              13 views a level, 0 faults                            pass
======================== ===================================================== ========

Figures against the targets
---------------------------

=========================================== =================================== ==================================
target                                      specification                       release 1.2
=========================================== =================================== ==================================
throughput, chained load, vmacc.vx, store   31.9 int8 MACs a cycle per 64 bits  32.0 per 64 bits (16.0 at 32-bit
                                                                                lanes)
chain latency                               15 cycles at most                   13 (12 at 64-bit lanes)
setup, every mode and corner                0 ns or better                      lane +0.565 ns, top +0.144 ns
hold, every mode and corner                 0 ns or better                      lane +0.093 ns, top +0.071 ns
flat timing, every mode                     0 ns or better                      +0.149 ns, +0.035 ns
DRC, LVS, antennas                          clean                               clean at both levels
static IR drop, workload                    0.8% a level                        lane 0.20%, top 0.29%
static IR drop, scan shift                  2% over both levels                 0.49% VDD, 0.67% VSS
shift stagger                               2 ns between edges of groups        2.33 ns at fast
capture alignment                           0.5 ns                              0.16 ns
hold buffers                                2% of cell area                     1.09%, 0.83%
chains                                      400 flops, 10% balance              372 to 393 flops
utilization                                 62% lane, 68% each top region       lane 65.5%, west 66.9%, east
                                                                                41.4%
channels                                    30 um at most                       28.1 um
die                                         7 mm2, about 1.3:1                  6.11 mm2, 1.30:1
cells                                       about 132,000                       123,942 at synthesis; 114,922
                                                                                logic cells by sign-off's count
coverage, RTL                               90% of lines and branches           top 99.8% and 99.1%, lane 99.7%
                                                                                and 98.1%
mutants                                     85% of 30, 70% of 20 in control     top 96.7% and 85%, lane 100% and
                                                                                95%
=========================================== =================================== ==================================

The unit draws 227.2 mW at the workload, 37.9 mW less than release 1.1's 265.1 mW. The lanes draw
the same 161.0 mW, and the top's own logic goes from 104.1 to 66.3 mW, mostly in its sequential
cells (69.9 to 34.5 mW), whose registers are no longer clocked while they hold. Scan shift, in
which every gate is open, draws 52.3 mW (52.0 mW in release 1.1). The top's wires are 4.34 m long.

CI
--

``bash .ci/run`` (``make ci THREADS=8``) in a fresh clone of commit a49b0c3 with an empty HOME
passed: 40 steps passed, none open, none failed, in 33 minutes while the release runs of step 3
shared the machine. CI prints the time of each step now. Two steps were changed to take repeated
work out: ``sims`` writes the shift dumps that ``ir-shift`` used to make by running both scan
benches again, and the shift IR analyses of the lane alone and of the four lanes in the unit run
side by side. Three steps are new: ``check-stagger-scan-en-bad``, ``sim-mutants`` and the
check of ``scan_en`` inside ``check-stagger``. The same run in a fresh clone of commit a86dba5 (the record and
documents added), with the machine to itself, passed again, 40 of 40, in 32 minutes. A run of
commit a55ba19, which already held these changes, took 23 minutes while the release build's
sign-off shared the machine, so the host's speed moves CI by more than the steps that were taken
out. CI is near its aim of 30 minutes but not within it every time. The longest steps are
sign-off's own function checks of the top (7.8 minutes in the last run) and of the lane (3.5),
the early sign-off of the top (2.6), the top's layout (2.5) and the shift IR drop (3.1).

Open items
----------

* Sign-off counts four survivors at the top (29, 95, 97, 105) and one in the lane (96). The top's
  four change outputs and are killed by ``make sim-mutants``; the lane's is proved invisible by
  ``make prove-mutants`` under the top's guarantee, which ``check-march-guard`` checks.
* Known weaknesses, unchanged: chains at LMUL 1 run at about 53% of a row a cycle; with disjoint
  buffers the chain takes 16 cycles at ``LOAD_LEAD`` 8 on 32-bit lanes; chains whose store writes
  the load's own lines take 25 cycles at 32-bit lanes, with no bound given.
* The scan shift IR drop on VSS rose from 0.36% to 0.67% of the supply, with its worst point at a
  port buffer on the north edge next to the lane column. It was not looked into further.

No limit of the specification was found to misstate the requirements, and no item is open for a
fault of the sign-off tool.
