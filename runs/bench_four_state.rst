Testbench in four states
========================

Release 1.4's testbench failed the random run at seeds 8, 12, 14 and 18 in the simulator, with "a
store beat changed before it was taken", while sign-off's bench step passed it in Verilator. The
port monitor kept last cycle's store beat in two-state variables to check that a waiting beat
holds. The store unit leaves some unstrobed bytes unknown, so the copy read 0 where the port
still showed X, and the check fired on a beat that had not moved. At seed 8 the first store after
power-up starts at byte 24 of line ``6d20`` with strobes ``0f000000``, and bytes 0 to 23 of its
first beat come from the store unit's merge register, which has no reset. A probe of the port,
which the bench does not keep, printed the beat and the store unit's mask of those bytes::

    PROBE cycle 1273 ready 0 addr 00006d20 strb 0f000000 low_mask 00ffffff skid 0 data 70233cef1b99b480xxxx
    ERROR at 8215.7 ns, cycle 1274: a store beat changed before it was taken

Seeds 12, 14 and 18 fail the same way, each at the first store after power-up, which is unaligned
(lines ``3320``, ``01c0`` and ``6ae0``, with the bytes below bytes 28, 3 and 23 unknown).

The RTL holds the whole beat while stalled (the port register of ``vpu_lsu_store.sv`` loads only
when the port takes a beat or has none), so the fault was the bench's. The copies are now
four-state and compared with ``!==``, as the checks of the port values themselves already were.
The test notes (section Payload checks in four states) list every place where a two-state
variable of the bench or the model takes a design output, and the interface (section Store port)
now says what the unstrobed bytes carry and that they hold with the beat.

The same release adds the fabric and scan clock periods and the reset length as plusargs, a bad
case for the hold check, and the random run over ranges of seeds on the RTL and on the final
netlists.

Changes to tb/
--------------

=================================================== ===============================================
change                                              reason
=================================================== ===============================================
``previous_ldq_addr``, ``previous_st_addr``,        a byte held at X must compare equal to itself,
``previous_st_data`` and ``previous_st_strb`` are   and one that changes or turns X must not
``logic`` (port monitor)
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

No run was added, removed or made weaker, and the bench keeps its 12 runs and its defaults. The
reference model is unchanged, as it takes no design output.

Before and after
----------------

The random run at 32-bit lanes in the simulator, with ``make bench-seeds SEED_FIRST=1
SEED_LAST=20 BENCH_WIDTH=32`` on commit 5627744 (before) and on this branch (after):

===== ============================================================== ==================
seed  before                                                         after
===== ============================================================== ==================
8     FAIL, first at cycle 1274, "a store beat changed before it     PASS, 17,516 cycles
      was taken"
12    FAIL, first at cycle 2148, the same                            PASS, 35,362 cycles
14    FAIL, first at cycle 1415, the same                            PASS, 24,778 cycles
18    FAIL, first at cycle 689, the same                             PASS, 17,886 cycles
1-20  16 passed, 4 failed                                            20 passed
===== ============================================================== ==================

The before run is also the bad input on which ``bench-seeds`` was seen to fail. It listed the four
seeds with their first errors and exited 1.

Bad case
--------

``make bench-store-hold-bad`` (section Bad cases of the test notes) runs the random run at seed 1
on two patches of the store unit's port register, which change every unstrobed byte of a stalled
beat, by inverting it or by setting it to X. Both fail at cycle 1525 with the hold check's miss
as the first of 20 errors::

    unstrobed_inverted: ERROR at 9834.6 ns, cycle 1525: a store beat changed before it was taken
    unstrobed_unknown: ERROR at 9834.6 ns, cycle 1525: a store beat changed before it was taken

On a patch that only changes a comment of the same file the random run passes, and the target
fails as it must. The review, models and hazards runs pass with either patch, because their stalled beats have every
byte strobed or their unstrobed bytes at X. The random run is the one that stalls beats whose
unstrobed bytes are known.

Clock periods
-------------

All 12 runs pass at the default periods at both lane widths, and at 32-bit lanes with
``+period_ns=5.0 +fabric_period_ns=11.0 +scan_period_ns=16.0``, which gives resets of 176.6 ns.
The resets, ahb_reset and bist runs also pass at a 5.0 ns core clock alone. With the fabric clock
at 11.0 ns and the resets held at 214 ns they failed, on a write right after a reset that was not
answered OKAY and on accesses answered ERROR after the core domain had left reset, which is why
the reset length now follows the fabric period.

Seed sweeps
-----------

In the simulator in four states, from X, with 4 runs of 2 threads side by side. The netlists are
those of release 1.4 (run 28) at both levels, with the kit's cell and SRAM models without timing.

========================================== ========== ======== ======== ==========
design                                     seeds      passed   failed   time
========================================== ========== ======== ======== ==========
RTL, 32-bit lanes                          1 to 200   200      0        100 s
RTL, 64-bit lanes                          1 to 50    50       0        32 s
top final netlist with lane final netlist  1 to 10    10       0        226 s
lane final netlist in the RTL of the top   1 to 10    10       0        60 s
========================================== ========== ======== ======== ==========

Both netlist forms ran from X, without the simulator's random start, and each of seeds 1 to 10
took as many cycles on both netlists as on the RTL (21,069 at seed 1, 38,724 at seed 7). One run
on the top's netlist took about 60 s and 1.6 GB, one on the lane's netlist in the RTL top about
22 s and 1.0 GB. No seed failed, so no fault of the design was found.

CI
--

Two steps join ``make ci``: ``bench-store-hold-bad`` (about 3 s) and ``bench-seeds-ci``, the random
run at seeds 3 to 50 on the RTL at 32-bit lanes (48 passed in 28 s). Sign-off's own seeds 1 and 2
stay as they are in the design description.

Checks after the changes
------------------------

All with ``BUILD`` at this branch's build folder, in the simulator:

========================== ====================================================================
target                     result
========================== ====================================================================
``bench-width``            12 of 12 runs pass at 64-bit lanes (12 s)
``bench-readback-bad``     both runs fail on release 1.2's registers on a read-back miss
``bench-push-faults``      each of the four faults fails the bench
``sim-mutants``            each of the four mutants fails its run on its check
``check-store-wait``       12 passed, 0 failed, every run at 32-bit lanes with the guard bound
``check-store-wait-bad``   the guard from place 1 fires in the hazards run
``sim-bist-rtl``           pass
``check-march-guard``      12 passed, 0 failed
``bench-store-hold-bad``   both patches fail on the hold check
========================== ====================================================================

Sign-off's bench step in Verilator, ``signoff run signoff/LEVEL.toml --only lock,design,bench -j
4``, ended SIGNOFF PARTIAL with design and bench passing at both levels (17 of 17 bench items at
the top, 14 of 14 at the lane). The lock was not judged in those runs; it is judged in the release
build's whole runs (release 1.4.1). Its clock items read 6.45 ns for ``core_clk``, 13.3 and 13.33 ns for ``fabric_clk`` and 20.0 ns
for ``scan_clk``, as before. The 12 runs took 11.5 s together at the top and 8.0 s at the lane,
against the budget of 40 s.

Not run or open
---------------

* The AHB read data stays two-state in the bench. Every read is checked for unknown bits when it is
  sampled, which is an error of its own, so the copies cannot hide an X.
* Verilator has no X, so sign-off's bench step sees neither a held X nor a byte that turns X. The
  four-state checks run only in the simulator's targets (``bench-width``, the bench cases and
  ``bench-seeds-ci``).
* The netlist forms run at 32-bit lanes only, the width at which the lanes are hardened.
* The times above were taken while another large job ran on the machine.
