Shift IR drop on VSS from release 1.1 to release 1.2
====================================================

The static IR drop of scan shift on VSS rose from 0.356% of the supply over both levels in release
1.1 to 0.668% in release 1.2, while VDD stayed at 0.486%. The lane's share is the same 1.60 mV in
both, so the whole rise is at the top, from 2.67 to 6.42 mV. It is not a fault of the grid or of
the sources. Release 1.2 moved about 0.2 mW of scan input switching into the north-east corner of
the west region, where every VSS rail ends 47.1 um past its last strap, and the corner's rails
carry it to that strap alone.

What ran
--------

Release 1.1 was rebuilt from commit 059da4a in a build folder of its own with ``THREADS=4``, both
levels to the filled top, and ``make ir-shift`` was run on it. The final DEFs are those of the
release (sha256 004cca72 for the lane, 05fdb6ea for the top), and the check gives the release's
figures again::

   check_ir_shift VSS: vpu_lane 1.60 mV (0.133%) + esker_vpu 2.67 mV (0.223%) = 0.356% of 1.2 V, limit 2%: pass
   check_ir_shift VSS: worst at rebuffer6730/VSS (884.8800, 408.6290) in vpu_lane and input92843/VSS (705.9640, 2150.4430) in esker_vpu

Release 1.2 was not rebuilt. Its figures come from the release build of commit 2174ea7, whose top
DEF is cdaca5de, with ``check_ir_shift.py`` run again on that build's reports::

   check_ir_shift VSS: vpu_lane 1.60 mV (0.133%) + esker_vpu 6.42 mV (0.535%) = 0.668% of 1.2 V, limit 2%: pass
   check_ir_shift VSS: worst at rebuffer6730/VSS (884.8800, 408.6290) in vpu_lane and input93635/VSS (711.7240, 2127.7630) in esker_vpu

The tap currents were summed with the function of ``tap_currents.py``. The grid was read from each
final DEF, and the nets' capacitance from the capture stage's parasitics. The shift power of each
cell was taken from the router's timer with the dump read as the analysis reads it, in a scratch
script that was not kept. Its totals equal the reports' ``power_mw`` (19.604 and 19.967 mW).

Cause
-----

In both maps the worst VSS point is a port buffer of a lane scan input just west of the north-west
corner of ``u_lane3``, at the east edge of the west region. The buffer of ``scan_in[28]`` is the
worst cell in both releases, at (706.0, 2150.4) um in release 1.1 and at (711.7, 2127.8) um in
release 1.2. The pins of the 40 lane scan inputs sit on the north edge between about x 668 um and
x 712 um, and their buffers stand next to them.

The grid there did not change. The straps follow the lanes' own straps, so the whole pattern moved
5.76 um east with the wider die and kept its place against the lane column. The west region's
Metal1 rails end at its east edge (708.00 um, then 713.76 um), 47.10 um past the last VSS strap of
the region (660.90, then 666.66 um). The next VSS strap lies over the lane column, where no rail of
the region reaches, so the corner's VSS rails are fed from the west end alone. The nearest VDD
strap is only 9.25 um from the edge, so VDD rose there only to 1.95 mV, below its worst pin at the
die's north-west corner. Every VSS rail of the corner has its via stack on the strap, and that
strap is fed at the north edge by the tap square at (666.66, 2156.48) um, 28 um from the worst
point. In both releases that square carries the most current of all the north VSS squares, 1.13 mA
in release 1.1 and 1.21 mA in release 1.2. The taps feed what the top draws on both rails, and the
sign-off sources equal each build's grid taps (``power_sources.py --check``), so neither the new
die nor the new sources plays any part. The shift analysis reads the grid's taps directly in any
case.

What changed is the load on those rails. Release 1.2 added a buffer at each lane scan input pin.
After it, placement's repair upsized the port buffers instead of splitting their wires (30 of the
40 were ``sg13g2_buf_16`` after placement, against none in release 1.1), and 28 of the 40 port
buffers now drive the whole wire to the buffer at the lane pin. In release 1.1 each port buffer's
net ended at a slew, repair or hold buffer along the way, so its switching power was drawn out in
the channels and along the column edge. That is the warm line at x 706 um and in the channel
between ``u_lane1`` and ``u_lane2`` on the release 1.1 VSS map, which is fainter on the release 1.2
map. The port buffers' nets now hold 11,701 fF where they held 4,382 fF, and the buffers draw
0.324 mW in shift instead of 0.119 mW, nearly all of it switching. They also stand in five rows of
rails (y 2117 to 2151 um) where they stood in ten (y 2075 to 2151 um). The cells on the corner's
worst rail now draw 0.085 mW along its 47 um stub, and the drop rises along it from 0.36 mV at the
strap to 6.42 mV at its east end (pins of that rail in the solver's voltage file, in V)::

   input93666,VSS,Metal1,666.1970,2128.4420,0.000352
   input93665,VSS,Metal1,678.6770,2127.8370,0.002887
   input93646,VSS,Metal1,698.3570,2128.4420,0.005902
   input93635,VSS,Metal1,711.7240,2127.7630,0.006419

The top as a whole draws only 0.36 mW more in shift (19.60 to 19.97 mW), so the power has moved
more than it has grown.

We take this as an expected consequence of release 1.2's layout, not a fault. No connection is
broken or missing, and the sources are right. It is a real local hot spot, but its load is the
switching of 40 scan input wires at the shift rate, which the design fixes. A static drop scales
with its current, so the sum would reach the limit of 2% only at about three and a half times the
corner's present current. Scan inputs do not toggle at the workload, where the top's VSS drop fell
from 0.23% to 0.20% in the whole sign-off runs of the two releases.

Results
-------

============================================ =========================== ===========================
figure                                       release 1.1 (059da4a)       release 1.2 (2174ea7)
============================================ =========================== ===========================
shift drop over both levels, VDD / VSS       0.486% / 0.356%             0.486% / 0.668%
top's worst VSS pin                          2.67 mV at input92843       6.42 mV at input93635
                                             (706.0, 2150.4)             (711.7, 2127.8)
top's worst VDD pin                          2.95 mV at (11.0, 2146.9)   2.94 mV at (11.0, 2146.9)
worst VDD pin in the corner                  0.52 mV                     1.95 mV
region's east edge, last VSS strap           708.00, 660.90 um           713.76, 666.66 um
VSS rail past its last strap                 47.10 um                    47.10 um
lane scan input port buffers, final          34 buf_4, 6 buf_1           17 buf_8, 20 buf_4,
                                                                         1 buf_2, 2 buf_1
their nets, in all                           4,382 fF, none to a lane    11,701 fF, 28 to the lane
                                             pin                         pin buffer
their shift power                            0.119 mW                    0.324 mW
power on the worst VSS rail of the corner    0.030 mW                    0.085 mW
north VSS tap at the corner's strap          1.13 mA                     1.21 mA
top's own shift power, total with lanes      19.60 mW, 51.97 mW          19.97 mW, 52.31 mW
============================================ =========================== ===========================

What was not checked
--------------------

We did not find out why placement's repair upsized the port buffers in release 1.2 instead of
buffering their wires, beyond the new buffer at each lane pin. Release 1.2 and the ECO of release
1.3 were not rebuilt or run again, and the ECO's 0.667% was not traced, although its scan inputs
are release 1.2's. The solver's resistance of the Metal1 rails was not checked against the kit's
values, and no dynamic or transient drop was looked at. Nothing was changed in the design or the
flow, and no fix was tried.
