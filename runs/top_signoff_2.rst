Whole sign-off runs of run 16
=============================

Both levels were built with ``make THREADS=8 gds`` and judged with
``signoff run -j 8 --record``, the lane first. The lane of run 16 is the lane of run 15, which is
built identically from the frozen RTL.

Lane
----

The lane's run on commit 81e5408 ends in SIGNOFF PASS with 28 checks passed and six not
applicable (frozen, rebuilt, levels, goals, faults, and record, whose figures it wrote first).

=========================== =================
figure                      lane
=========================== =================
setup slack, slow           +0.475 ns
hold slack, fast            +0.053 ns
static IR drop, workload    0.09% (1.13 mV)
power at the workload       61.95 mW
DRC, LVS                    clean
lines and branches covered  99.6% and 98.0%
mutants caught              100% and 95%
synthesized cells           36,336
=========================== =================

Top
---

A first run on the layout of commit 67970b7 failed slack and IR drop and passed the other 28
checks, DRC and LVS among them:

::

   FAIL  slack        80 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.10298 ns (at least 0), u_lane2/st_data[5] to u_store/st_data[221]$_DFFE_PP_/D
           fail hold/capture/fast_1p32V_m40C: -0.065343 ns (at least 0), scan_in[40] to u_lane1/scan_in[3]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.3721 % (at most 0.8), 16.5 mV at clkbuf_0__0950_ (528.46, 1163.74)
           fail drop/VSS: 1.5712 % (at most 0.8), 18.9 mV at rebuffer83450 (2878.92, 1145.72)

The flow had read that setup path at +0.147 ns, and the clock-tree stage had left the hold path
0.1 ns in hand before routing. Commit 9056b92 keeps 0.3 ns of setup in the repair on routed
wires and adds a stage that repairs hold in capture on the routed paths from the scan inputs.
The second run, on commit 81034cc (run 16), passes slack:

::

   PASS  slack        84 of 84 items passed, 448 s
   PASS  lvs          10 of 10 items passed, 728 s
   PASS  gatesim      22 of 22 items passed, 914 s
   OPEN  ir           0 of 2 items passed, 935 s
           fail drop/VDD: 1.3721 % (at most 0.8), 16.5 mV at clkbuf_0__0950_ (528.46, 1163.74)
           fail drop/VSS: 1.5711 % (at most 0.8), 18.9 mV at rebuffer83450 (2878.92, 1145.72)
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN esker_vpu (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record

The run took 36 minutes at ``-j 8``, DRC most of it.

=========================== ====================== ======================
figure                      first run (67970b7)    run 16 (81034cc)
=========================== ====================== ======================
setup slack, slow           -0.103 ns              +0.009 ns
hold slack, fast            -0.065 ns              +0.057 ns
port skew                   not kept               0.130 ns
static IR drop, workload    1.37% / 1.57%          1.37% / 1.57%
power at the workload       346 mW                 346 mW
DRC, LVS                    clean                  clean
lines and branches covered  not kept               99.9% and 99.2%
mutants caught              not kept               100% and 90%
synthesized cells, top      59,674                 59,674
=========================== ====================== ======================

The setup slack of +0.009 ns is on the store rotator's paths from the lanes' store data, which
the flow reads at +0.31 ns after its repair on routed wires, so that margin is what it takes here.

IR drop
-------

The drop at the workload counts each lane with the power of its own whole run, 61.95 mW, so the
top carries 346 mW, of which the lanes draw 248 mW. The top's grid takes 25 um TopMetal2 straps
and 15 um TopMetal1 straps over the west region and the east strip, which took the drop from
5.27% and 5.67% on the grid of run 14 to 1.37% and 1.57% on the same basis. Runs of the IR check
alone had shown 0.55%, because they counted no power in the lanes.

The taps are on the north and south edges and the lanes fill the die's height. Over a lane the
top may not use TopMetal1, so current flows north and south only in the lane's own 2.2 um
TopMetal1 stripes, which stop 7 um inside each lane. The worst points are at both ends of the
channel between lanes 1 and 2, half way between the north and south taps. A solver estimate on a
copy of the lane's LEF with 20 um stripes, and with TopMetal2 bridges joining each lane's stripes
to the next lane's across the channels, gave 0.66% on VDD and 0.67% on VSS. Without the bridges
it gave 0.89% and 1.02%. Closing the drop therefore needs the lane's grid widened and its whole
sign-off run again, which this run does not include. The item is open in ``signoff/pending``.

Scan shift draws 91.6 mW at the top (the top's own 29.4 mW and about 15.5 mW a lane), and its
drop over both levels is 0.73% on VDD and 0.71% on VSS (``make ir-shift``), under the 2% limit.
