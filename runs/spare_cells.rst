Run 27: spare cells at both levels
==================================

Release 1.3's ECO was not metal-only, because the layout had no spare cells. Both levels now carry
clusters of spares, which the placement stage puts in as fixed, dont_touch cells with their own
tie cells (``flow/spares.tcl``, settings under "Spare cells" in each ``flow/LEVEL/settings.tcl``).
The recipe, the sites and the names are described in the integration notes, section Spare cells.
Run 27 is the build of the flow as of commit 0721d10 from synthesis to GDS and views, on the RTL
of commit 4ca2740, and ``make gds views`` on the later commits finds every stage's inputs
unchanged. The reference is a build of 4ca2740 itself in the same build folder.

.. image:: spare_cells_vpu_lane.png
   :width: 60%

.. image:: spare_cells_esker_vpu.png
   :width: 60%

Spares
------

The flow's own report (``reports/spares_3_place.rpt`` and ``spares_6_final.rpt``) and the floorplan
check give:

=============================== ============================ =================================
figure                          lane                         top
=============================== ============================ =================================
clusters                        12 (6 by 2)                  29 (3 by 6 west, 1 by 11 east)
spare cells and tie cells       684 and 204                  1,653 and 493
area                            8,339 um2                    20,153 um2
share of standard cells, placed 1.97% of 424,174 um2         1.65% of 1,218,889 um2
share of standard cells, final  1.86% of 448,736 um2         1.66% of 1,216,572 um2
utilization with spares         66.3% of the core with       west region 68.3%, east strip
(floorplan check)               the SRAMs                    43.2%
utilization without spares      65.4%                        west 67.4%, east 41.3%
farthest cell from a cluster    311 um                       353 um (channel repeaters aside)
=============================== ============================ =================================

The lane's spares come closer to the 2% budget, because it has a cluster for every 37,400 um2 of
final standard cells and the top one for every 42,000 um2.

Timing
------

Setup and hold in func without and with spares, in ns, setup at the slow corner (bist gave the
same figures) and hold over both corners from the clock tree on. Global route and route are the
judgements' figures.

========= ============ ============== ============== ============== ==============
level     stage        setup without  setup with     hold without   hold with
========= ============ ============== ============== ============== ==============
lane      placement    0.14           0.14           -0.61          -0.59
lane      clock tree   -0.01          -0.05          0.06           0.06
lane      global route 0.034          0.021          0.044          0.038
lane      route        0.072          0.018          0.060          0.053
top       placement    0.64           0.45           0.29           0.29
top       clock tree   0.39           0.49           0.07           0.08
top       global route 0.158          0.050          -0.013         0.063
top       route        0.115          0.194          0.069          0.078
========= ============ ============== ============== ============== ==============

The hold buffers rose from 625 to 974 in the lane's final netlist, from 1.09% to 1.69% of its
standard cells against a limit of 2%, and from 858 to 1,106 at the top, from 0.60% to 0.78% (``make
check-hold-buffers``, spares left out). The lane's design area rose from 639,234 to 650,692 um2 and
the top's fell from 5,131,550 to 5,126,204 um2.

Sign-off on the lane (``--only logic,layout,timing``) passed all 20 checks it ran, with setup
+0.565 ns, hold +0.090 ns and 40.29 mW, and flagged no spare. The spare flops with their clock tied
low pass the structure, crossings, equivalence, clock and constraint checks with no entry in the
configuration, so ``signoff/vpu_lane.toml`` is unchanged. At the top, sign-off's logic group
(``--only logic``) passed size, structure, equivalence, crossings and the RTL comparison (1,197 s)
with no spare flagged, so ``signoff/esker_vpu.toml`` is unchanged too. ``make equiv-vpu_lane``
proves the final netlist with its spares equal to the RTL with the equivalence script unchanged.
Flat timing in func passes with setup +0.048 ns (slow) and hold +0.078 ns (fast), the spare flops
among the 161 registers left out as carrying no path. It was not run without spares in this build
folder.

Four builds
-----------

The first build put the spares in before the first global placement, packed each cluster into seven
rows and tied the pins to the tie nets eight at a time in cell order. The top's global route then
ran over capacity at the east end of the channel between lanes 2 and 3, where 61 repair buffers had
been legalized (at most 20 in the other builds), those looked at on the ``st_data`` nets of lanes 2
and 3. A repair buffer put beside a lane stands outside the east strip's exclusive region, so
legalization takes it to the nearest rows outside the strip. By the router's count 201 nets had to
leave that channel end eastwards, across 164 tracks.

Builds with only the west clusters, only the east ones, six rows, or the cells in another order
each passed global route without overflow, so the cause is the top's sensitivity to placement
rather than any one cluster. Sign-off on that build's lane failed ``parasitics`` on one tie net,
``spare_c04_low14``, which extraction left in two pieces where it joined the A and B pins of one
spare by a short Metal2 stub. The pins are now dealt out to the tie nets in turn, so that no net
meets two pins of one cell. Only that one net was seen, and a six-row scratch build with the old
ties did not show it, so the evidence for that cause is thin.

The second build, with six rows and the new ties, routed the top, but the lane's routed setup fell
to -0.085 ns on the DOUT capture paths of its two east SRAMs: no tap of that build's clock tree lay
more than 0.626 ns ahead of the registers' mean, against a target of 0.8 ns, even with 40 taps
tried. The third build went back to seven rows and met timing at both levels, but moved 313 of the
lane's 328 pins, because the pin order is drawn from the first global placement. The spares now go
in after the pin order, ahead of the timing-driven placement, and the fourth build is the one
above: the lane's pins, outline and SRAM places equal release 1.2's, and the top's 968 pins equal
those of a placement without spares from the same floorplan.

Checks
------

The floorplan, hold-buffer, stagger, chain and view checks leave out every cell named
``spare_`` where a spare is not the design's logic, and their bad cases still fail. The new case
``spare_list_stale`` fails ``check-views-bad`` as it must. On run 27 ``check-floorplan``,
``check-hold-buffers``, ``check-stagger``, ``check-views`` and ``flat-timing-func`` pass, and
``check-chains`` passes with the lists traced again (``make chain-lists``).

Not run: the whole sign-off, DRC and LVS, sign-off at the top other than ``--only logic``, the
scan, reset and BIST simulations, ``ir-shift``, flat timing in bist, shift and capture, and the ECO
targets. ``eco-check-start`` must now fail, because the final DEFs are no longer release 1.2's
(the top's had already differed since commit 4ca2740).
