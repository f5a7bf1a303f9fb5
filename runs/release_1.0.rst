Release 1.0
===========

Release 1.0 is the resized design: 32-bit lanes, clock gates inferred by synthesis, three shift
slots, the north-south supply grid, and the RTL frozen at commit 99671e1. Its layouts are those
of run 21 ("Layout runs"), built again from a fresh clone.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit 8c5c058 with an empty
   build folder: synthesis, layout and views of both levels, then the project's checks. The two
   whole sign-off runs in it stopped at once, because ``--release`` and ``--record`` were given
   together, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the
   record; write it in a run of your own``). The project's checks ran to the end.
2. ``signoff run -j 8 --record`` at the lane and then at the top, in the same clone and build
   folder (commit 8c5c058). Both end in SIGNOFF PASS, and their figures are in ``signoff.csv``
   (commit cf7568b).
3. ``signoff run -j 8 --release`` at the lane and then at the top, in a fresh clone of commit
   cf7568b on the same build folder. That commit adds to 8c5c058 the recorded figures, two
   testbench checks (the slot C gate, and the ALU's freeze at operation boundaries), the chain
   lists' slot column and documents. No design, constraint or flow file differs, so the
   layouts are those of step 1.
4. ``make bench-width`` (64-bit lanes) and a partial sign-off run of bench, gate-level
   simulation and mutants at the top, on commit cb2c1c5 with the new testbench checks.

The clean-checkout build gives the same final DEFs as run 21 at both levels (sha256 0882ec44 for
the lane, 2212a663 for the top).

Sign-off
--------

=========== ======================================= =======================================
level       whole run with ``--record`` (step 2)     release run (step 3)
=========== ======================================= =======================================
vpu_lane    SIGNOFF PASS, 27 checks, 25 minutes      SIGNOFF PASS, 29 checks, 9 minutes
esker_vpu   SIGNOFF PASS, 29 checks, 48 minutes      SIGNOFF PASS, 31 checks, 27 minutes
=========== ======================================= =======================================

From the top's run with ``--record``::

   PASS  electrical   37 of 37 items passed, 480 s
   PASS  slack        84 of 84 items passed, 490 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  lvs          10 of 10 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2684 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS esker_vpu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

From the lane's::

   PASS  slack        84 of 84 items passed, 306 s
   PASS  ir           2 of 2 items passed, 605 s
   PASS  drc          3 of 3 items passed, 1487 s
   SIGNOFF PASS vpu_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

From the top's release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 558 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS esker_vpu: 31 passed; not applicable: frozen, rebuilt, faults

and from the lane's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 517 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The lock check was not applicable in the runs of step 2, whose clone had no copy of the
specification's lock beside it. The release runs compare it, and their record check finds every
figure of step 2 again. The release runs' survivors are top 10 and 103 and lane 96.

Project checks
--------------

Every project check of ``make signoff`` in step 1 passed except the floorplan check of the top,
which is open in ``signoff/pending``:

======================== ===================================================== ========
check                    result                                                 state
======================== ===================================================== ========
check-power-sources      the configuration's sources equal the grid's taps     pass
check-floorplan          lane 11 of 11; top 12 of 15: west region 74.8%,       open
                         37 chains of 310 to 431 flops (at most 400, 10%)
flat-timing              setup +0.454 ns, hold +0.182 ns (func and bist)       pass
check-stagger            smallest gap 2.38 ns at fast, capture skew 0.10 ns    pass
check-hold-buffers       lane 0.87%, top 0.30% of cell area                    pass
sims                     scan shift of both levels, reset on RTL and netlist,  pass
                         BIST on the netlists
ir-shift                 VDD 0.379%, VSS 0.493% over both levels               pass
check-views              13 views a level, 0 faults                            pass
======================== ===================================================== ========

Figures against the targets
---------------------------

=========================================== =================================== ==================================
target                                      specification                       release 1.0
=========================================== =================================== ==================================
throughput, chained load, vmacc.vx, store   31.9 int8 MACs a cycle per 64 bits  32.0 per 64 bits (16.0 at 32-bit
                                                                                lanes)
chain latency                               15 cycles at most                   13
setup, every mode and corner                0 ns or better                      lane +0.481 ns, top +0.184 ns
hold, every mode and corner                 0 ns or better                      lane +0.064 ns, top +0.039 ns
flat timing                                 0 ns or better                      +0.454 ns, +0.182 ns (func, bist)
DRC, LVS, antennas                          clean                               clean at both levels
static IR drop, workload                    0.8% a level                        lane 0.18%, top 0.34%
static IR drop, scan shift                  2% over both levels                 0.38% VDD, 0.49% VSS
shift stagger                               2 ns between edges of groups        2.38 ns at fast
capture alignment                           0.5 ns                              0.10 ns at slow
hold buffers                                2% of cell area                     0.87%, 0.30%
chains                                      400 flops, 10% balance              top up to 431 (open)
utilization                                 62% lane, 68% each top region       lane 65.4%, west 74.8% (open),
                                                                                east 47.6%
die                                         7 mm2, about 1.3:1                  6.09 mm2, 1.30:1
cells                                       about 132,000                       129,961 over both levels
                                                                                (sign-off's count)
coverage, RTL                               90% of lines and branches           top 99.8% and 99.1%, lane 99.7%
                                                                                and 98.1%
control mutants                             70% of 20                           95% at both levels (release runs;
                                                                                90% before the new checks)
=========================================== =================================== ==================================

CI
--

``bash .ci/run`` (``make ci THREADS=8``) in a fresh clone of commit d433c30 with an empty HOME
passed in 31 minutes: 32 steps passed, one open as ``signoff/pending`` lists
(``check-floorplan-esker_vpu``), none failed. Its layouts are built from scratch at 8 threads,
the same flow as the release build. Commit d433c30 differs from cf7568b only in documents.

Open items
----------

* The top's floorplan check: the west region is 74.8% full after placement (68% + 5 allowed),
  and the top's 25 chains hold up to 431 flops (400 allowed, 10% balance with the lanes' 310).
  Run 20 (``chains_34.rst``) tried 34 chains and a wider region, and global route overflowed in
  every build.
* Surviving mutants: calendar ``cycle_odd`` stuck at 0 (top 10) and the BIST guard release
  (lane 96) have no test; the load unit's ``unit_done`` (top 103) is proved invisible by ``make
  prove-mutants``.
* The top's own logic has no clock gates, flat timing runs in func and bist only, chains at LMUL 1
  run at about 53% of a row a cycle, and the shift analysis's tap currents fall short of the
  shift power (integration notes, Known weaknesses).
