Placement: a second repair on legal places
==========================================

With timing-driven global placement and one round of ``repair_design`` and setup repair before
legalization, the top met setup by 0.20 ns on the repair's own places and missed it by 0.19 ns
after ``detailed_placement``. The legalizer had moved 688 cells by more than 100 um, up to
1,275 um. Most were repair buffers that had been put over the lanes or into the channel between
lane 2 and lane 3, where the rows were already full, and that went to the west region's edge.
Four ``load_slew`` buffers that the placer had made members of the east strip lay in a channel
and were pulled 1,270 um into the strip.

The worst path then ran from ``u_test_ctrl/u_core_reset_sync/u_sync/q`` across the die to the
reset pin of the new store-side synchronizer ``u_store/u_reset_sync``::

    -0.185 u_test_ctrl/u_core_reset_sync/u_sync/q$_DFF_PN0_ u_store/u_reset_sync/u_sync/metastable$_DFF_PN0_
    -0.074 scan_in[0]                                        u_store/address_step[5]$_DFFE_PP_

We now run ``repair_design``, setup repair, region membership and ``detailed_placement`` once,
and setup repair, membership and ``detailed_placement`` a second time on the legal places. The
second round wins the legalization loss back, and its legalization moves no cell. The first
legalization still moves cells far (up to 2,461 um in run 3).

========== ======================== ========================
level      one round (WNS, TNS)     two rounds (WNS, TNS)
========== ======================== ========================
vpu_lane   0.03 ns, 0.00 ns         0.05 ns, 0.00 ns
esker_vpu  -0.19 ns, -0.48 ns       0.54 ns, 0.00 ns
========== ======================== ========================

The rebuffer chains that setup repair can leave are removed only where setup still fails, and
only in a trial that is kept if the worst slack improves. In the first round of the top the
trial took the reset path from -0.31 ns to 0.27 ns. In the lane no chain of eight was found.
Removing every rebuffer cell that drives another one, as first tried, removed 1,004 buffers of
ordinary fanout trees and cost 3.2 ns before the next repair, so that rule was dropped.

Two rounds left the top at 73.1% over the west region and east strip (west 76.1%, east 60.6%),
above the 73% bound of the floorplan check, with one remapped cell (``u_store/remap23440``) in a
channel. Timing-driven placement had buffered nets on its own and added 16% of area
(``repair_design delta area: 133450 um^2``). The top now lets the placer only weight nets
(``GPL_KEEP_RESIZE`` 0), and every top cell outside the store half belongs to an inclusive west
region, so that legalization takes logic that repair moved into a channel back to the west.
In run 6 the check passed at 72.1% (west 74.8%, east 61.0%) with no logic in the channels, and
placed setup was 0.31 ns. Pulling new logic of the store half into the east strip by its name,
tried on the way, made the top miss by 5.8 ns and was dropped.
