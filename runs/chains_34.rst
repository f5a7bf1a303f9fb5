Run 20: 34 chains at the top and a wider west region
=====================================================

Run 19 left two project checks open at the top. The floorplan check read the west region 74.8%
full after placement (68% with 5 points for repair allowed) and chains of 310 to 431 flops,
against 400 and a balance of 10%. The stagger check read a capture skew of 0.52 ns at the slow
corner. Run 20 tried to close the first with the RTL parameter ``SCAN_CHAINS_TOP`` at 34
instead of 25 (chains of about 310 flops, matching the lanes' 12 chains of 310 to 311) and the
west region sized on its cells times 1.10, the growth from synthesis to placement in run 19.
Every build below started from the same lane (run 19) and stopped at global route, judged on the
router's overflow. Each was made with ``make gds-esker_vpu THREADS=8``.

Global route
------------

The wires between the west region and the east strip (mostly the store descriptor from
``u_sched`` to ``u_store``, about 120 signals) must cross the lane column through its three
channels of 28 um. Global placement decides which channel by where it puts the two ends, and in
run 19 they were shared between two of them.

=========================================== ================ =================== ============
build                                       west region um   nets in channels    overflow
                                                             (south to north)
=========================================== ================ =================== ============
run 19 (25 chains)                          693.60           85, 2, 201          none
34 chains, region x 1.10                    765.12           0, 8, 276           1,765 places
34 chains, region as run 19                 695.52           0, 0, 343           1,404 places
=========================================== ================ =================== ============

The router's warning in the second build reads::

    [WARNING GRT-1285] 379 nets must cross the edge of the area from (792.0, 1101.6) to
    (2678.4, 1641.6) um, but at these settings the router counts 164 tracks across it

The third build changes only the chain count, and every crossing wire moved into the channel
between lanes 2 and 3. This record first put that down to the timing-driven placement pulling the
flops along the new chain nets, which cannot be: the chains are stitched after the last global
placement, and only repair and legalization follow. The builds differ before stitching in their
netlist (18 more scan ports and their port buffers) and in the order of the north pins, and
global placement then chose another channel. Run 22 (``crossing.rst``) takes the causes apart.

Channel assignment
------------------

On the second build we tried to share the crossing nets out among the channels by a script in
placement. The 98 crossing nets were sorted by the height of their ends and cut into three parts
of 33, 33 and 32 from the south, with buffers of ``sg13g2_buf_4`` placed for each net.

============================================== ================= ============= ================
buffers                                        nets in channels  overflow      placed setup ns
============================================== ================= ============= ================
both mouths, left to the repairs               not routed        --            -1.10
both mouths, legalized and fixed               43, 37, 39        530 places    -0.13
both mouths, 20 to 65 um behind the lane edge  61, 38, 50        1,778 places  not read
one inside each channel, evenly spaced         not counted       9,681 places  not read
============================================== ================= ============= ================

The repairs moved free mouth buffers back onto the straight line across the lanes, which left
the path from ``u_store`` to ``scan_out[26]`` at -1.10 ns. Fixed at the mouths, the channels
themselves were clear, but the west mouth of the channel between lanes 2 and 3 overflowed where
the micro-op issue bus runs north and south to the four lanes' west pins (52 nets in the
guides over the west end of lane 2, 24 of them ``ex_issue``). Moving the west mouths back from
the lane edge made that worse, and single buffers inside the channels much worse.

Decision
--------

The chain count went back to 25 and the west region to its size on the synthesized cells, so the
RTL stays as frozen at 99671e1 and the top's placement is that of run 19 (the placed DEF is the
same file). The floorplan check's west-region and chain items stay open, listed in
signoff/pending with these figures. The capture skew was mended separately, in run 21.
