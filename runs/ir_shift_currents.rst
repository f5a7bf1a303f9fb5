Tap currents in scan shift
==========================

The shift analysis (``make ir-shift``) feeds the top at its five supply taps a rail, as a square
source on each strap end that a tap feeds (72 for VDD and 74 for VSS, on TopMetal2 and as wide as
the straps), and ``make tap-currents`` adds up what each tap carries from the solver's current
files. In the release 1.0 build the taps fed 22.0 mA a rail, where the shift power of 52.185 mW
draws 43.5 mA at 1.2 V, and the integration notes listed the gap as a weakness of unknown cause.
The currents now add up, and ``make ir-shift`` fails when they do not.

What ran
--------

``make -j4 ir-shift THREADS=1 SIM_THREADS=1`` on a copy of the release build folder, whose
layouts and views are those of commit 8c5c058 (the final DEFs of run 21), with the scripts of
commit 89c41ee. The copy held no shift dumps, so both scan benches ran again, and both passed.
The before figures are summed from the release build's own ``ir_shift`` files with the scripts
of 11b0168, and the after figures from the new run with those of 89c41ee. The tap sums come from
the function of ``scripts/tap_currents.py``, because the copy holds no whole sign-off run for the
table's workload column (see below).

Cause
-----

Most of the gap was in the reading, not in the solver. The solver holds every node inside a tap's
square at the tap's voltage, nodes on the square's edge included, and a tap feeds what the wire
pieces across the edge carry. ``tap_currents.py`` compared coordinates with the edge in floating
point, with no allowance. On the north taps the south edge lies at y 2147.02 um, exactly on a row
of strap nodes, and the comparison put those nodes outside. The pieces it then saw crossing the
edge join two source nodes and carry nothing, while the strap current leaving the square was
counted nowhere::

   TopMetal2,88.8300,2139.4800,TopMetal2,88.8300,2147.0200,9.032e-04
   TopMetal2,88.8300,2147.0200,TopMetal2,88.8300,2147.0400,0.000e+00

So the north taps showed only the TopVia2 currents inside their squares, 0.555 mA on VDD and
0.447 mA on VSS. On the south taps the edge at y 18.92 um happened to fall inside, and those
figures were right. The workload column was not affected, because sign-off's solver lays its own
nodes and puts none on a square's edge (on the first VDD strap, for example, they lie at y
2141.37 and 2147.25 um), so the test finds the same crossing pieces either way.

The other 0.14 mA was missing from the solver's load. The top's timer puts the switching power
of the top's nets that the lanes' outputs drive (0.169 mW over the four lanes) on the lane
instances, and ``set_pdnsim_inst_power`` replaced it with each lane's own run's power instead of
adding to it. The solver drew 52.016 mW (``Total power : 5.20e-02 W`` in the log) against the
report's ``total_mw 52.185``.

Fix
---

* ``tap_currents.py`` takes a node within one database unit of the square as inside, as the
  analysis's own node test already did (commit 7b6005e).
* Each lane draws its own run's power plus the switching power that the top's timer gives its
  instance (commit 9fc59ad). The report now lists both, for example ``block u_lane0 7.892
  outputs 0.057``.
* ``scripts/ir_shift.tcl`` sums each rail's tap currents into the report (``feed VDD 43.488 mA
  from 72 taps``), and ``check_ir_shift.py`` fails a rail whose taps differ from ``total_mw``
  over the supply by more than 0.1% (commit 89c41ee). The bad case ``ir_shift_short_taps`` holds
  the release build's reports with the old tap sums, and ``make ir-shift-short-taps`` passes only
  when the check fails both rails on the taps alone. With the first fix alone, the taps read
  43.346 mA and the check failed them at -0.325%.

Results
-------

From the new run::

   check_ir_shift VDD: vpu_lane 1.98 mV (0.165%) + esker_vpu 2.57 mV (0.214%) = 0.379% of 1.2 V, limit 2%: pass
   check_ir_shift VSS: vpu_lane 2.30 mV (0.192%) + esker_vpu 3.62 mV (0.302%) = 0.493% of 1.2 V, limit 2%: pass
   check_ir_shift VDD taps: 72 taps of esker_vpu feed 43.488 mA, 52.185 mW draws 43.488 mA at 1.2 V, +0.001%, tolerance 0.1%: pass
   check_ir_shift VSS taps: 74 taps of esker_vpu feed 43.488 mA, 52.185 mW draws 43.488 mA at 1.2 V, +0.001%, tolerance 0.1%: pass
   check_ir_shift: PASS

and from the bad case::

   check_ir_shift VDD taps: 72 taps of esker_vpu feed 22.043 mA, 52.185 mW draws 43.488 mA at 1.2 V, -49.312%, tolerance 0.1%: FAIL
   check_ir_shift VSS taps: 74 taps of esker_vpu feed 21.935 mA, 52.185 mW draws 43.488 mA at 1.2 V, -49.560%, tolerance 0.1%: FAIL
   check_ir_shift: FAIL
   ir-shift-short-taps: the short tap currents failed the check on both rails, as they must

``make ir-shift-bad`` still fails the heavy case on VDD alone, with its taps passing.

============================== ========================== ==========================
figure                         before, release 1.0        after
============================== ========================== ==========================
power in the solver            52.016 mW                  52.185 mW
taps, VDD / VSS                22.043 / 21.935 mA         43.488 / 43.488 mA
north taps, VDD / VSS          0.555 / 0.447 mA           21.921 / 21.921 mA
south taps, VDD / VSS          21.488 / 21.489 mA         21.567 / 21.567 mA
top drop, VDD / VSS            0.214% / 0.302%            0.214% / 0.302%
both levels, VDD / VSS         0.379% / 0.493%            0.379% / 0.493%
============================== ========================== ==========================

Tap by tap, in mA:

==== ======= ====== ======= =====
rail tap     straps before  after
==== ======= ====== ======= =====
VDD  north 1 12     0.48    8.80
VDD  north 2 12     0.00    6.44
VDD  north 3 12     0.08    6.68
VDD  south 1 18     11.67   11.69
VDD  south 2 18     9.82    9.87
VSS  north 1 12     0.39    8.80
VSS  north 2 13     0.00    6.97
VSS  north 3 12     0.06    6.15
VSS  south 1 18     11.67   11.69
VSS  south 2 19     9.82    9.87
==== ======= ====== ======= =====

The north and south taps now share the shift current almost equally, as the straps run from
edge to edge. The integration notes' old table had added its straps after rounding each to
0.1 mA, so it read up to 0.5 mA lower than the before column here.

The extra 0.169 mW moves no pin of the top by more than 1 uV, and the lane reports did not
change. A shift map of the top drawn again from the new run differs from
``ir_release_1.0_esker_vpu_shift.png`` in no pixel (``compare -metric AE`` gives 0), so the maps
were not drawn again.

What was not checked
--------------------

The workload column of the tap table is the release build's, from its whole sign-off run, which
the copy does not hold, so ``make tap-currents`` did not run whole. A partial sign-off run of the
top's ``ir`` check on the copy counted the lanes at 0 W, because the lane's own run was missing,
and drew 105 mW. Its figures are not the workload's. On its current files the old and the new
square tests give the same sums (87.34 mA a rail), which supports the claim above that the
workload column stands.

Each lane run loads the lane's outputs with the SDC's 20 fF, and the top now also counts the
switching of the real nets behind them, so a small part of the 0.169 mW is counted twice. It errs
high and is left as it is.
