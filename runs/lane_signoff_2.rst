Lane sign-off on the resized design (run 19)
============================================

The lane of run 19 (32-bit datapath, inferred clock gates, north-south TopMetal1 straps of
9.56 um, slab at an aspect of 3.8) was built by ``make ci`` on commit 72eb774 and judged by one
whole ``signoff run`` (``-j 6``, 26 minutes). It ended in SIGNOFF FAIL with 27 checks passed
and two failed:

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": iss_ex_wr_late
   FAIL  record       6 of 18 items passed
           fail bench_lane_width: 32, recorded as 64 (within 1.28)
           fail synth_cells: 17849, recorded as 36336 (within 727)
   SIGNOFF FAIL vpu_lane (not signed off): 27 passed; failed: structure, record

The late-write flag of the execute micro-op tells a 64-bit lane to write vd at ``U + 12``
instead of ``U + 10``. At 32 bits every form writes at ``U + 12`` (design review T1), so the
lane no longer reads the flag, while the top still drives it for either width. The lane's
sign-off configuration now allows the unread input with that reason. The record check compared
the run with the figures of the 64-bit lane of the first freeze in ``signoff.csv``, which a
resized design cannot match. The next whole run writes its own figures with ``--record``.

Every other check passed, among them DRC, LVS, antenna, slack (84 of 84 items), IR drop,
gate-level simulation, coverage and mutants:

=============================== ====================== ======================
figure                          first freeze (64-bit)  run 19 (32-bit)
=============================== ====================== ======================
cells at synthesis              36,336                 17,849
die                             2379.36 x 551.88 um    1902.24 x 514.08 um
setup slack, worst (func, slow) +0.475 ns              +0.481 ns
hold slack, worst (func, fast)  +0.053 ns              +0.064 ns
static IR drop, workload        0.09%                  0.18%
power at the workload           61.95 mW               39.52 mW
lines and branches covered      --                     99.7%, 98.1%
control mutants caught          --                     90% (18 of 20)
=============================== ====================== ======================

The two surviving control mutants are 95 (``u_alu.freeze`` stuck at 0 in ``lane_alu``) and 96
(``bist_hold`` stuck at 0 in the BIST guard release). Neither has a test yet.

A second whole run on the same layout (``-j 8 --record``, 23 minutes), with the unread input
allowed, ended in SIGNOFF PASS with 28 checks passed and wrote the lane's figures of the
resized design to ``signoff.csv``.

::

   PASS  slack        84 of 84 items passed, 433 s
   PASS  drc          3 of 3 items passed, 1346 s
   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
