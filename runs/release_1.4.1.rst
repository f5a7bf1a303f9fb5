Release 1.4.1
=============

Release 1.4.1 keeps the layouts of release 1.4 and changes the testbench, its tests, documents and
records. The random run of release 1.4's bench failed in the simulator at seeds 8, 12, 14 and 18,
because its copies of the store beat were two-state and an unstrobed byte that the store unit
leaves unknown read as changed. The bench now keeps those copies, the TCM contents and the load
return data in four states, its clock periods and reset length are plusargs, and the random run
has been swept over 200 seeds on the RTL at 32-bit lanes, 50 at 64-bit lanes and 10 on each
level's final netlist. rtl/, the constraints, the flow and the reference model are unchanged, and
the rebuild from a clean checkout gave the same final DEFs as run 28 (run 29).

Changes
-------

Testbench. Every change to tb/, with its reason:

=================================================== ===============================================
change                                              reason
=================================================== ===============================================
``previous_ldq_addr``, ``previous_st_addr``,        a byte held at X must compare equal to itself,
``previous_st_data`` and ``previous_st_strb`` are   and one that changes or turns X must not
``logic`` (port monitor), compared with ``!==``
``tcm_memory`` (package) and the data of a load     an unknown byte written under a strobe stays
return (TCM model) are ``logic``, and the memory    unknown for later loads and for the memory
compare uses ``!==``                                compare at the end of a run
``+fabric_period_ns`` and ``+scan_period_ns``, and  the bench runs at other clock periods without
the register access check returns to the run's      an edit, as ``+period_ns`` already allowed for
fabric period                                       the core clock
the reset length follows ``+fabric_period_ns``, or  the resets, ahb_reset and bist runs count fabric
``+reset_ns`` sets it                               edges from a reset of 16 fabric cycles
the run line prints the three periods and the       a log tells at which periods it ran
reset length
=================================================== ===============================================

No run was added, removed or made weaker, the bench keeps its 12 runs and their defaults, and
sign-off's runs (random seeds 1 and 2 among them) are those of release 1.4. Every place where a
two-state variable of the bench, its package, the TCM model or the reference model takes a design
output or another four-state value was read, and is listed with its line numbers in the test notes
(section Payload checks in four states):

=============================================== =================================================
variable, and what it takes                     done
=============================================== =================================================
copies of ``ldq_addr``, ``st_addr``,            four-state, compared with ``!==``
``st_data``, ``st_strb`` for the hold checks
``tcm_memory``, the strobed bytes of            four-state, memory compare with ``!==``
``st_data``
data of a load return, driven on ``ldr_data``   four-state
``previous_ldq_wait``, ``previous_st_wait``,    left: each takes a case equality, never X
``disp_ready_low``, ``error_first``,
``error_response``, ``chained``
``core_reset_held``, ``previous_live``,         left: they follow the bench's own reset, 0 or 1
``cycles_since_reset``
keys of ``request_cycles``, ``beat_cycles``     left: the address was compared with ``!==`` in
(``ldq_addr``, ``st_addr``)                     the same cycle, and the arrays only time lines
``read_data`` of the AHB tasks and its copies   left: a read with any unknown bit is an error
(``ahb_hrdata``)                                at the edge that samples it
the reference model's ``memory`` (from          left, since the model does not change: an
``tcm_memory``)                                 unknown byte fails its store beat check first
the model's ``expected_lines``,                 left: the model's own results
``expected_beats``
=============================================== =================================================

Interface. The section Store port of the interface notes now says what the unstrobed bytes of a
beat carry and that the whole beat, unstrobed bytes included, holds while ``st_valid`` is high and
``st_ready`` low.

Tests. The cause, the bad case and the sweeps are in "Testbench in four states"
(``bench_four_state.rst``):

* ``make bench-store-hold-bad``: two patches of the store unit's port register change every
  unstrobed byte of a stalled beat, one by inverting it and one by setting it to X. The random run
  at seed 1 fails on each at cycle 1525 with the hold miss as its first error. In CI.
* ``make bench-seeds`` (and ``-netlist``, ``-lane-netlist``) runs the random run over a range of
  seeds in parallel and fails on any seed that fails, listing it. ``make bench-seeds-ci`` runs
  seeds 3 to 50 on the RTL at 32-bit lanes, in CI.

=========================================== ========== ======== ========
random run, simulator, four states, from X  seeds      passed   failed
=========================================== ========== ======== ========
RTL, 32-bit lanes                           1 to 200   200      0
RTL, 64-bit lanes                           1 to 50    50       0
top final netlist with lane final netlist   1 to 10    10       0
lane final netlist in the RTL of the top    1 to 10    10       0
=========================================== ========== ======== ========

Before the change, seeds 1 to 20 at 32-bit lanes gave 16 passed and 4 failed (8, 12, 14, 18). No
seed failed after it, so the sweep found no fault of the design. The netlists are run 28's, which
run 29 reproduced bit for bit.

Mutant 95. ``make prove-store-wait`` now proves the invariant behind the top's one surviving
mutant: in every state that the scheduler and its load unit reach from reset, no unit-stride load
is open in the third or fourth place of the memory-order table when a store moves into the start
unit. ``load_wait`` is only taken into the start unit when a store moves, so the mutant cannot
change any output. The model keeps the control of the load path and cuts the plan checks, the
calendar, the scoreboard, the line compares, the store's wait and descriptor, the store credits
and the start's lane cycle into free inputs. Its one assumption is the memory's contract of the
interface notes (section Load ports). The invariant is proved with 54 supporting invariants, every
assertion over the first four cycles from reset and then the induction step of each assertion in
a solver call of its own, which assumes all of them in the cycle before. It takes about 3 minutes
at 32-bit lanes and 3.5 at 64. ``make prove-store-wait-bad`` watches the second place, which the
hazards run reaches, and must fail: a trace from reset reaches it at step 15, and the step of that
property fails. The earlier attempts (one induction with every invariant in one solver call, and
property-directed reachability) reached no verdict, and are listed in the case
``mutant_store_below_load``. Sign-off's own count still shows 95 as a survivor (19 of 20 in
control), since its proof of the mutant runs on the whole design and gives up after about a
minute.

Hold cells of the lane. "Hold cells of the lane from run 25 to run 28"
(``lane_hold_buffers.rst``) traces the rise from 625 to 1,068 cells on the two builds' databases and
reports, without a rebuild. 369 of the 443 added cells sit on the data inputs of the two east
SRAMs, whose clock tap came out 0.785 ns ahead of the registers' mean at the slow corner (0.836 to
0.850 ns in run 25, against a target of 0.8 ns), which left 0.05 ns less lead at the fast corner.
The ``u_ctrl`` input registers needed the same number of cells at the clock tree in both runs, and
lost more of their slack at global route in run 28. They need cells at all only because every lane
input is budgeted at 0 ns of hold, while run 28's flat timing shows the top's data reaching them
0.075 ns or more after the lane's mean clock on the issue and table ports. The fixes for the next
layout build are an input hold budget by port group and an SRAM clock tap never under its target.
No layout, constraint or flow file changed in this release.

CI. Three steps join ``make ci``: ``bench-store-hold-bad``, ``bench-seeds-ci``, and the store-wait
proof with its bad case, which run one after the other beside the main list from its start, on
three cores, and are counted after it.

Timing views. The sign-off tool's notes on closing now warn that a partition's timing view written
with several corners loaded gets the slow delays in its fast view. The lane's views are written one
corner a session (``flow/views.tcl`` from ``make views``), and run 29's fast view carries fast
delays: its cell_rise values span 0.209 to 1.407 ns, against 0.390 to 3.199 ns in the slow view.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
   4b202eb (the four-state bench) with an empty build folder (run 29). It built both levels to GDS
   and their views, ran the whole sign-off at the lane and the top, then the project's checks,
   equivalence of both levels' final netlists with the RTL among them. It exited 0 in 73 minutes.
   The record left ``runs/signoff.csv`` unchanged: every figure equals run 28's.
2. ``signoff run -j 8 --release`` at both levels in a fresh clone of commit d415db8, on the same
   build folder (own ``--out`` folders).
3. ``bash .ci/run`` in a fresh clone with an empty HOME.
4. The seed sweeps, the bad case, the proof and the hold trace above, each on the commit that
   added it, before it joined main. The netlist sweeps ran on run 28's netlists, which run 29
   reproduced, and CI ran the bad case, seeds 3 to 50 and the proof again on commit 5ebf02a.

The final DEFs of run 29 equal run 28's::

   ff9cb766b00aa8d22d399765b47eda7a0a7c1789ab99f9deb9b29a43aa5232f2  build/vpu_lane/6_final.def
   6a0be29c2666f3fefe20f18ce981e2b59c82ee49a72c94f74b864845133eb1da  build/esker_vpu/6_final.def

Sign-off
--------

=============== ================================================== ==========
configuration   whole run with ``--record`` (step 1)                time
=============== ================================================== ==========
vpu_lane        SIGNOFF PASS, 29 checks                            22 minutes
esker_vpu       SIGNOFF PASS, 30 checks                            40 minutes
=============== ================================================== ==========

From the top's run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  bench        17 of 17 items passed, 348 s
   PASS  slack        84 of 84 items passed, 416 s
   PASS  lvs          10 of 10 items passed, 895 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1785 s
   PASS  rtl          6 of 6 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS esker_vpu: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run -j 8 --release`` in a fresh clone of commit d415db8, on the same build folder (own
``--out`` folders): SIGNOFF PASS at the top, 31 checks with lock, levels and record (23 of 23
figures within 2% of ``signoff.csv``), in 25 minutes, and at the lane, 30 checks with lock and
record (19 of 19), in 10 minutes.
The top's run ended::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS esker_vpu: 31 passed; not applicable: frozen, rebuilt, faults

CI
--

``bash .ci/run`` in a fresh clone of commit 5ebf02a with an empty HOME: 48 steps passed, none
open, none failed, in 28 minutes against the aim of 30. Its final DEFs are run 28's (ff9cb766 and
6a0be29c). The new steps and the slowest::

   ci: signoff-quick-esker_vpu passed (382 s)
   ci: flat-timing passed (184 s)
   ci: bench-store-hold-bad passed (2 s)
   ci: bench-seeds-ci passed (24 s)
   ci: prove-store-wait passed (179 s, beside the main list)
   ci: prove-store-wait-bad passed (70 s, beside the main list)
   48 passed, 0 open, 0 failed

Project checks
--------------

Every project check of ``make signoff`` passed on run 29 with run 28's figures: equivalence of
both levels' final netlists with the RTL, the power sources, the floorplan (lane 14 of 14, top 18
of 18), flat timing in every mode at slow and fast (setup +0.164 ns, hold +0.080 ns), the stagger
(2.27 ns, capture skew 0.16 ns), hold buffers (lane 1.82%, top 0.98%), the scan, reset and BIST
simulations on the netlists, shift IR drop (VDD 0.576%, VSS 0.424%), the views and the chain
lists.

Not run or open
---------------

* Sign-off's mutants check still counts top mutant 95 as a survivor. The project's proof of the
  invariant puts it out of reach, but the proof is of the RTL of the scheduler and its load unit,
  with the cuts above, not of the mutant on the whole design.
* The lane's setup and the top's hold margins stay below release 1.3's (release 1.4's record), and
  the lane's hold cells stay at 1.82%. The fixes of the hold trace wait for the next layout build.
* Sign-off's bench step runs in Verilator, which has no X, so it sees neither a held unknown nor a
  byte that turns unknown. Only the simulator's targets check that (``bench-width``, the bench
  cases, ``bench-seeds-ci``).
* The AHB read data stays two-state in the bench, since every read is checked for unknown bits when
  it is sampled.
* The netlist sweeps ran at 32-bit lanes only, the width at which the lanes are hardened.
* The ECO stage's mapping of a change onto spare cells is still not written.
