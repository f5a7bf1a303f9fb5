Top route: a wider east strip, chains by region, rows off the lane edges
=========================================================================

With the RTL that paces a load's first requests, the flow as it stood (run 7) routed the top
without overflow, but setup at global route fell to -1.21 ns, and the repair on the routes was
taken back::

    [INFO GRT-9010] 6368 gcell edges exceed the adjusted capacity by 15926 tracks; all have free tracks.
    [INFO RSZ-9930] The repair is taken back (WNS -2.743, TNS -297.1, area +1.2%): timed in full, it ended worse than it began.
    [INFO LPN-0116] The worst path runs from u_store/rotate\[0\]$_DFFE_PN0P_/CLK to u_store/st_data\[201\]$_DFFE_PP_/D, with slack -1.342.

Of the 4,896 crowded gcell edges, 3,369 lay in the east strip, all on the vertical layers and up
to 179% of the adjusted capacity. At placement the rotator paths had 0.41 ns of slack. We summed
the vertical extent of every net with a cell in the strip: 806,700 um over the 2,294 um of its
height, or about 350 tracks on average. At 122.88 um and with the layer adjustments (Metal2 0.65,
Metal4 0.15) the strip has 307. The demand is real, so the strip now gives the rotator's 256
wires 35% of its tracks in place of half, which makes it 175.68 um wide and the west region
501.12 um (82.2% full, 71.5% over both regions).

The earlier crowding of run 6 (5,045 edges up to 238%) had been horizontal, in the channel between
lane 0 and lane 1, and at both mouths of that channel. The maps show the crowded edges of run 6
and of run 9 (red for vertical, blue for horizontal, darker where fuller).

.. image:: congestion_before.png
   :width: 45%

.. image:: congestion_after.png
   :width: 45%

The wider strip (run 8) met setup at global route by 0.27 ns, but two faults showed after
detailed routing:

* Two Metal1 violations where the followpin rails of the channel rows lay on the north edges of
  lanes 0 and 2 and touched the lanes' own Metal1. Rows within 1 um of a lane edge are now cut
  (``LANE_ROW_GAP``).
* A setup miss of 0.95 ns on a scan hop from ``u_sched/u_calendar/phase_row[1][56]`` to
  ``u_store/entry[7]``, with nine ``sg13g2_buf_1`` slew buffers across the lane column. The chain
  whose band held the last flops of the west region and the first of the east strip crossed the
  die. Chains are now stitched within their placement group, each group getting chains in
  proportion to its flops (run 9: 25 chains of 372 to 390 flops at the top).

Two other changes were tried from the clock tree of run 8 and dropped. Repairing inside an
incremental global route left the nets that the repair touched on long detours (-1.61 ns), and
channel adjustments of 0.15 on Metal3 and Metal5 on top of that made it worse (-2.98 ns). A
setup margin of 0.1 ns for the repair at global route, tried on run 9, ended at -0.15 ns on lane
output paths and was dropped as well.

Runs 10 to 12 tried the lane's views from its routed layout and extracted parasitics in place of
its clock tree. Every top input changes with them, and the top's placement missed by 0.66 ns on
new paths of the load pacing (``u_sched/ldu_srow_take`` into ``u_load``). Global route ended at
-0.21 ns after its repair had reached +0.08 ns on the first route, because the second route
moved the wires of a scheduler path. A second round of setup repair on the second route, in a
trial that is kept only when the worst slack improves, took that run to +0.25 ns (run 11), and
the flow keeps that round. Run 11 then routed clean at +0.058 ns setup, but hold missed by
0.002 ns on ``scan_in[53]`` and flat timing by 0.235 ns (setup, ``scan_in[38]`` through two
``sg13g2_buf_1`` into lane 1) and 0.067 ns (hold, ``ldq_addr``). A hold margin of 0.1 ns (run 12)
made global route miss by 0.42 ns. The lane's views stay those of its clock tree, which gave the
smaller misses.

========== =============== ============== ============== ============= ============ =========
run        change          crowded edges  global route   routed setup  routed hold  DRC
========== =============== ============== ============== ============= ============ =========
7          flow as it was  4,896, 179%    -1.205 ns      not routed    not routed   --
8          strip 175.68 um 1,485, 200%    +0.271 ns      -0.950 ns     +0.044 ns    2
9          chains, rows    3,514, 200%    +0.027 ns      -0.019 ns     +0.032 ns    0
11         routed views    1,460, 175%    +0.252 ns      +0.058 ns     -0.002 ns    0
13         routed repair   3,514, 200%    +0.027 ns      +0.013 ns     +0.032 ns    0
========== =============== ============== ============== ============= ============ =========

The crowded edges are those over the adjusted capacity. The router fails a route only where
demand stays over the real capacity, which none of these runs did. It warned of up to 66 edges
without a free track (GRT-9016, run 9, in the west region), and detailed routing cleared them in
runs 8, 9 and 11.

Run 9 reached GDS with 0 router violations, no open or unrouted net and hold at +0.032 ns, and
missed setup by 0.019 ns on the recovery check of ``u_store/u_reset_sync``. Its reset comes from
the core reset synchronizer in ``u_test_ctrl`` at the north-west corner through about 40 buffers
of the west region's reset tree, down to y = 850 um and back up to the channel between lanes 2
and 3, then across to the north end of the east strip. Detailed routing lost 0.046 ns on it
against global route. The route stage now repairs on the extracted wires where the routed layout
misses setup or hold, and routes and extracts again after each round, keeping only rounds that
gain. In run 13 that resized two cells and took the path to +0.013 ns::

    route: 0 violations, 0 wiring faults, 0 unrouted, 0 supply pins without a net, setup 0.013 ns, hold 0.032 ns, judged pass

The lane's routed layout had eight supply pins without a net, those of the four SRAM clock
buffers that the clock tree script adds after the grid, and the script now connects them. The
lane pins and halos were left as they were, because the crowding at the lane edges cleared with
the strip and the chains.

Flat timing of run 13 still misses by 0.059 ns on ``scan_in[35]`` into lane 0, which stands in
``signoff/pending``. The top alone gives that path +0.234 ns. The flat view takes the mean clock
arrival over the lanes' registers as well, 0.22 ns later than over the top's own (1.947 against
1.726 ns), and the ports' budgets count from it. The remaining 0.13 ns are the lane's two hold
buffers behind its scan input, which see a 0.49 ns slew from the top's ``sg13g2_buf_2`` and which
the lane's view reads short.
