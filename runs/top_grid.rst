Power grid with north-south TopMetal2 straps (run 18)
======================================================

The whole sign-off of run 16 left the top's static IR drop at the workload
open: 1.37% on VDD and 1.57% on VSS against 0.8%, with the lanes' 248 mW
counted (``top_signoff_2.rst``). The taps are on the north and south edges,
the lanes fill the die's height, and the top's TopMetal2 straps ran east to
west. Over the lanes the north-south current had only the lanes' own 2.2 um
TopMetal1 stripes, which stop inside each lane.

Run 17 turns the top's TopMetal2 straps north to south, one a rail in each
pitch of the lanes' TopMetal1 straps, and lays each over a lane strap with a
TopVia2 array along the lane. The lane's TopMetal1 straps are now an eighth
of a 76.44 um pitch wide (9.56 um), and the TopMetal2 straps a quarter
(19.10 um). Each tap spans its share of its edge and feeds every strap end of
its rail there, 78 points for VDD and 80 for VSS. The sizes are derived in
"Esker-VPU specification", section Power grid.

What ran
--------

Both levels were rebuilt from the power grid on with ``THREADS=4``. The lane
went to GDS and its views with ``make views-vpu_lane``, and was judged with
``signoff run --only power,ir --out build/signoff/vpu_lane`` and
``--only grid,drc,lvs --out build/signoff/vpu_lane_decks``.

The top synthesis follows the lane's slow view, so the new lane gave a new top
netlist. On that netlist global route overflowed at the south-west corner of
lane 3 in 2,453 places, and in 2,068 places with the grid of run 16, where
run 16 had none. Detailed routing forced past the judgement ended with 394
shorts. On the top netlist of run 16, with the new lane's views and the new
grid, global route had no overflow and detailed routing no violation. That
layout (``build/expG``) was judged with ``signoff run -D build=build/expG
--only power,ir,grid,routing`` and measured in scan shift with ``make ir-shift
BUILD=build/expG``.

The top's check counts a lane with the power of the lane's own whole run on
the same GDS. No whole run of the new lane was made, so the lanes were
counted through ``macro_mw.vpu_lane = 61.632`` (the lane's own power run
above) in a copy of the configuration, ``build/expG/esker_vpu_lanes.toml``,
which gave 343.3 mW in all and 246.5 mW in the lanes. Without it the check
counts 96.7 mW and reads 0.386% and 0.340%, so the lanes now add almost
nothing to the worst drop.

Results
-------

::

   PASS  ir           2 of 2 items passed
           drop/VDD: 0.38658 % (at most 0.8), 4.64 mV at input62073 (11.98, 1807.33)
           drop/VSS: 0.34033 % (at most 0.8), 4.08 mV at _1231_ (10.67, 2030.11)
   check_ir_shift VDD: vpu_lane 1.90 mV (0.159%) + esker_vpu 4.78 mV (0.398%) = 0.557% of 1.2 V, limit 2%: pass
   check_ir_shift VSS: vpu_lane 2.19 mV (0.182%) + esker_vpu 4.17 mV (0.348%) = 0.530% of 1.2 V, limit 2%: pass

============================== ====================== ======================
figure                         run 16                 run 18
============================== ====================== ======================
top drop, workload, VDD / VSS  1.37% / 1.57%          0.387% / 0.340%
lane drop, workload            0.088% / 0.094%        0.189% / 0.185%
both levels, scan shift        0.73% / 0.71%          0.557% / 0.530%
power at the workload, top     346.2 mW               343.3 mW
lane power at the workload     61.95 mW               61.63 mW
lane grid, DRC, LVS            pass                   pass
top grid, routing              pass                   pass (run 16 netlist)
lane setup / hold after route  +0.20 / +0.03 ns       +0.175 / +0.065 ns
top setup / hold after route   +0.31 / +0.08 ns       +0.473 / +0.062 ns
============================== ====================== ======================

The solver's TopMetal2 currents show the taps as designed: the north taps
carry 53, 47 and 44 mA and the south taps 71 and 65 mA on VDD.

The worst places at the top are port buffers on the die's west edge. The
first straps stand 72 um (VSS) and 110 um (VDD) from the west core edge, and
those cells are fed over their Metal1 rails. A grid with a strap within half a
pitch of that edge overflowed global route in 16,087 places and was not kept.

The lane's drop rose from 0.09% to 0.19% because its via stacks from the rails
to TopMetal1 are held to two cuts across, so that the wider straps close no
more Metal2 and Metal4 tracks. At the top the same narrow stacks stood off the
routing tracks and global route overflowed in 20,000 places, so the top keeps
stacks as wide as its 2.2 um TopMetal1 straps.

What did not run
----------------

No whole sign-off ran at either level. The top's DRC, LVS and antenna checks,
and the lane's timing checks, did not run on run 18. The kit's density deck
did not run. By the drawn widths TopMetal2 covers 51% of the top, and the
lanes' TopMetal1 covers 24% of the lane, just under the kit's minimum of 25%,
which fill must make up. The top's flow on a netlist synthesized against the
new lane's views does not yet route, as said above.
