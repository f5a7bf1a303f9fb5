Run 22: the crossing between the west region and the east strip
================================================================

The lanes take every signal layer, so each wire between the top's west region and its east strip
runs through one of the three 28 um channels between the lanes, or along the die's north or
south edge. Run 20 (``chains_34.rst``) had found that with 34 top chains nearly all of them went
through the channel between lanes 2 and 3 and global route overflowed. Run 22 took the causes
apart with builds that change one thing each, and then built the fix. Every build ran
``make grt-esker_vpu`` from synthesis on, with its own lane, and stopped at global route.

``make channels`` counts the nets in each channel from the global router's guides. A long wire
is cut by repair buffers into several nets, so the column "at centre" gives the nets whose guide
crosses the lane column's centre line, which is the number of wires side by side there. A
channel has about 82 tracks east to west after the router's adjustments (the router reported 164
tracks across the two channels around lane 2).

Causes
------

In the netlist of run 21 about 90 signals cross between the regions: the store descriptor from
``u_sched`` to ``u_store`` (80 wires, registered at both ends), the two returns ``st_op_done``
and ``st_credit_return``, and a few resets, test signals and clocks. Global placement decides
which channel each takes, by where it puts the two ends.

=================================== ============ ========== ======================= ============
build                               top / lane   west       wires at centre,        global route
                                    chains       region um  channels S to N, north
=================================== ============ ========== ======================= ============
run 21 (release 1.0)                25 / 12      693.60     27, 1, 58, 0            no overflow
E1: west region x 1.10              25 / 12      763.20     5, 3, 71, 3             overflow in the
                                                                                    first route
E2: new chain counts                27 / 10      695.04     2, 2, 80, 7             no overflow
run 20: 34 chains                   34 / 12      695.52     not counted (343 nets   1,404 places
                                                            in the third channel)
=================================== ============ ========== ======================= ============

Each change moved the crossing into the third channel, in E1 and E2 as in run 20. In E1 the
first route reported::

    [WARNING GRT-1285] 283 nets must cross the edge of the area from (784.8, 1101.6) to
    (2671.2, 1641.6) um, but at these settings the router counts 164 tracks across it

and only the repair's second route came out clean. E2 routed with 80 wires in a channel of
about 82 tracks. So neither the region's width nor the chain count is the cause. Both change
the placement, and any placement that puts the descriptor into one channel is at the edge of
what that channel carries.

The record of run 20 put the move down to the timing-driven placement after stitching. That is
wrong: the chains are stitched after the last global placement, and only repair and
legalization follow. What differs between its builds before stitching is the netlist (18 more
scan ports and their port buffers) and the order of the north pins, and global placement then
chose another channel.

Fix
---

The store descriptor now crosses in three beats of 27 bits on consecutive cycles (specification,
section Store unit, and the fourth design review, U1 to U7). The crossing is then 44 to 53 wires
in all, and any one channel can carry all of them. The builds below have the new RTL.

=================================== ============ ========== ======================= ============
build                               top / lane   west       wires at centre,        global route
                                    chains       region um  channels S to N, north
=================================== ============ ========== ======================= ============
beats, 27 chains                    27 / 10      696.48     2, 5, 43, 3             no overflow
beats, 34 chains                    34 / 12      696.96     3, 2, 42, 0             no overflow
beats, 27 chains, synthesis         27 / 10      697.92     7, 6, 30, 1             no overflow
buffers out before placement
=================================== ============ ========== ======================= ============

Placement still favours the third channel, but at most 43 wires run side by side in it, about
half its tracks, and the 34-chain netlist of run 20 now routes too. The slack after global route
was +0.18, +0.31 and +0.40 ns, against -0.03 ns in run 21.

Chains
------

With 27 chains at the top and 10 in each lane every chain holds 372 to 393 flops (top 23 chains
of 392 to 393 in the west region and 4 of 372 to 373 in the east strip, lanes 372 to 373), at
most 400 and within 10% of each other. The floorplan check's chain items pass in E2 and in every
build with the beats. The design has 67 scan ports where it had 73.

West region
-----------

The west region is sized at 68% on its synthesized cells, each flop counted as its scan twin, and
the floorplan check allows 5 points of growth to placement. Every build read more:

=========================================================== ==================
build                                                       west region after
                                                            placement
=========================================================== ==================
run 21 (release 1.0)                                        74.8%
E2: new chain counts                                        75.0%
beats, 27 chains                                            74.6%
beats, 27 chains, synthesis buffers out before placement    73.6%
the same, setup margin of placement's repair 0 / 0.05 ns    73.5% / 73.6%
the same, area recovery in placement's setup repair         73.4%
the same, area priced higher in placement's setup repair    73.7%
beats, 27 chains, synthesis at high effort                  74.3%
E1: region 1.10 times wider (not sized at 68%)              68.4%
=========================================================== ==================

In the build with the synthesis buffers out, placement's design repair added 10,544 buffers in
2,807 nets (1.7% of the design area): 625 nets over the cell library's fanout limit of 8, 980
long wires, 325 slew and 187 load limits. The largest trees are those of ``scan_en`` (1,727
buffers), the second freeze stage (950) and the core reset (743). Setup repair then upsized 15,405
cells for another 1.4%, from a worst slack of -1.76 ns after global placement. Synthesis does not
buffer for the fanout limit: given ``set_max_fanout 8`` on the design, it raised the limit and
wrote the same netlist.

The synthesis buffers, 4,484 of them, were chosen before the cells had places. They still count
when the regions are sized, and are taken out before placement, which gained a point and left
global route 0.2 ns better. The other settings gained 0.2 points at most or lost, and they were
not kept. The region therefore stays open at 73.6%, listed in ``signoff/pending``, and the
release goes on with it.
