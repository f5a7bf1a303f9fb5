Hold cells of the lane from run 25 to run 28
============================================

The lane's hold repair inserted 625 cells in run 25 (release 1.2's lane, kept by release 1.3) and
1,068 in run 28 (release 1.4). The record of release 1.4, section "Figures against release 1.3",
put most of them on the D pins of ``u_ctrl``'s input registers at the west end and left the cause
open. That placement is right for the largest share in both runs, but most of the rise is
elsewhere. 369 of the 443 added cells sit on the data inputs (``A_DIN``) of the two east SRAMs,
``u_bank1`` and ``u_bank3``, on paths from ``u_writeback``. Their clock lead over the registers
came out about 0.05 ns shorter in run 28, and those pins' hold slack before repair dropped onto the
repair's margin. The ``u_ctrl`` input registers took 114 more cells (135 more in the global-route
round, 4 at detailed route and 25 fewer at the clock tree). Their clock arrival did not change
against the registers' mean. Run 28's flat timing shows that the top leaves every one of these
input paths at +0.089 ns or more without any of the lane's hold cells. So it is the lane's 0 ns
input hold budget, and not the build, that costs the 415 and 529 cells on those registers.

What was run
------------

Nothing was rebuilt, and no flow, constraint or RTL file was changed. Every session read copies or
the release builds' files (run 25 as release 1.3 kept it, final DEF sha256 004cca72, and run 28,
lane ff9cb766 and top 6a0be29c) and wrote only to a build folder of its own.

1. OpenSTA on each lane's final netlist with the route stage's slow and fast parasitics and the
   lane's func constraints, read as the flow reads them after the tree. For every cell whose name
   the hold buffer check counts (``holdN``), it walked the netlist through to the endpoints behind
   it. It also reported the worst min path at fast into each such endpoint, the clock latency of
   every register at both corners, and the worst setup path at slow into and out of the east
   SRAMs.
2. The router on copies of each run's ``4_cts.odb`` and ``5_1_grt.odb``, with the flow's
   libraries, constraints and hooks. Timing was read as each stage saw it (placement estimate at
   the clock tree, and a new global route with the stage's layer adjustments at global route).
   Min slack of every endpoint was written with and without the stage's own hold cells, which were
   taken out with ``remove_buffers``. On the clock-tree copies, the SRAM clock arrivals were read
   and the stage's ``repair_timing -hold -hold_margin 0.05`` was run again. It inserted 395 and 686
   cells against the stage's 425 and 688, on the same endpoint groups. Endpoint counts under the
   margin come from these copies, so they differ by a few from the stage logs (153 against 158,
   204 against 206).
3. The set-up part of ``scripts/flat_timing.tcl`` (constraints, reference registers, both
   levels' parasitics) on run 28's capture-stage top and routed lanes, in func at fast, writing to
   our own folder. For each of the 171 ``u_ctrl`` endpoints with lane hold cells and a lane
   input as their start, it reported the worst hold path in each of the four lanes. It also took
   the data arrival at the lane's port buffer and each lane's mean register clock arrival.
   Paths were found for 169 of them (676 paths). The two ``lane_id_q`` registers have none in
   func, because their inputs are tied at the top.

The scripts were scratch files in the build folder and were not kept. "Without hold cells"
means the slack of the same worst path minus the delay of the hold cells on it. That path was not
timed again after taking the cells out.

Where the cells are
-------------------

Each cell is counted at the endpoint behind it in the final netlist. 31 cells in run 25 and 51 in
run 28 feed more than one endpoint and are counted apart. "West" is x below 200 um. The west cells
lie between x 5 and 200 um in both runs.

============================================= ============== ============== ===================
endpoint group                                run 25         run 28         stage that added
============================================= ============== ============== ===================
``u_ctrl`` registers fed from lane inputs     415 (330 west) 529 (424 west) clock tree, then
                                                                            global route
SRAM ``A_DIN`` of ``u_bank1`` and ``u_bank3`` 86             455            clock tree, then
                                                                            global route
store outputs (``st_data``, ``st_strb``)      65             0              global route
other endpoints, and cells before several     59             84
total                                         625            1,068
============================================= ============== ============== ===================

By stage, the cells were inserted at placement, clock tree, global route and detailed route in
these numbers: 25, 425, 175 and 0 in run 25, and 12, 688, 364 and 4 in run 28. The ``u_ctrl`` group
took 334 and 309 at the clock tree and 81 and 216 at global route. The SRAM data inputs took 71
and 343 at the clock tree and 15 and 112 at global route. By start point, run 28's cells sit
behind lane inputs (541) and ``u_writeback`` registers (455), against 423 and 86 in run 25.

Cause: the east SRAMs' data inputs
----------------------------------

The clock-tree stage hangs each SRAM's clock on the tap of the tree that brings it nearest to
``SRAM_CLOCK_EARLY`` (0.8 ns) ahead of the registers' mean at the slow corner. That lead also covers
the SRAM inputs' hold. The stage's own lines for the east SRAMs were, in run 25::

   cts: u_bank1/u_sram/u_macro clock at 0.697 ns, 0.850 ns ahead of the registers' mean of 1.547 ns
   cts: u_bank3/u_sram/u_macro clock at 0.711 ns, 0.836 ns ahead of the registers' mean of 1.547 ns

and in run 28::

   cts: u_bank1/u_sram/u_macro clock at 0.595 ns, 0.785 ns ahead of the registers' mean of 1.380 ns
   cts: u_bank3/u_sram/u_macro clock at 0.597 ns, 0.783 ns ahead of the registers' mean of 1.380 ns

For the east SRAMs, run 25's taps happened to land above the target and run 28's just below it.
At the fast corner the lead fell from 0.396 and 0.385 ns to 0.339 and 0.337 ns. The SRAM's hold
time at fast is about 0.36 ns, and the ``A_DIN`` paths from ``u_writeback`` are short (clock to Q,
an AOI and an OAI).
Before the repair, in the router's timing at the clock-tree stage, the median hold slack of
``u_bank3``'s 64 data pins went from 0.094 to 0.043 ns and ``u_bank1``'s from 0.139 to 0.082 ns.
The worst was ``u_bank3`` ``A_DIN[27]``, from ``u_writeback/load_bypass[27]``:

=========================================== ======== ========
at the fast corner, before repair           run 25   run 28
=========================================== ======== ========
launch clock at ``load_bypass[27]``          0.756    0.650
SRAM clock at ``A_CLK``                      0.432    0.386
SRAM hold time                               0.380    0.357
uncertainty less reconvergence credit        0.042    0.044
data at ``A_DIN[27]``                        0.912    0.777
hold slack                                   +0.059   -0.009
=========================================== ======== ========

Run again on the copies, the repair treated 33 data pins of ``u_bank3`` in run 25 and 103 pins
of both banks in run 28. In the final netlists most of these pins carry 2 cells in run 25 and 3 to
5 in run 28. The repair also took pins whose slack before repair was up to about 0.11 ns, above the
0.05 ns margin. We did not find out why, but the rule was the same in both runs. The global-route
round then added 112 cells on these pins in run 28, against 15 in run 25.

The shorter lead comes with a rebuilt tree. At the slow corner the tree's latency was 1.299 to
1.375 ns in run 25 and 1.157 to 1.246 ns in run 28, with the mean at 1.547 and 1.380 ns, a root
buffer of ``sg13g2_buf_16`` in place of ``sg13g2_buf_8``, and path depths of 6 to 7 in place of 7.
The registers' mean came 0.09 ns earlier at fast, but the SRAM clocks, which branch off near the
root, came only 0.03 to 0.04 ns earlier. The tree was built on a different placement. The spare
clusters change it, and so do the pins, which are placed from release 1.3's list already at the
floorplan, so that the first global placement differs before any spare goes in. We did not
separate the two.

Cause: the ``u_ctrl`` input registers
-------------------------------------

Every lane input has a hold budget of ``-min 0.0`` against the register nearest the lane's mean
clock arrival (``at_mean_arrival``), at every corner. From a west pin, the path to ``u_ctrl``'s
input register is a port buffer of about 0.03 ns. Without hold cells these registers therefore
stand at about 0 ns of slack in the lane's own timing, and the repair pads every one of them to
the 0.05 ns margin. Before the clock-tree repair, 141 of the 200 input registers were under the
margin in run 25 and 148 in run 28. The median was +0.013 and +0.023 ns, and +0.006 and +0.009 ns
for the 125 and 128 west ones. The clock-tree stage then gave this group 334 and 309 cells. That
round costs the same in both runs.

Their clock did not move against the mean. At fast, on the routed lane, the west input registers
averaged 0.656 ns against a mean of 0.657 ns in run 25, and 0.625 against 0.626 ns in run 28. In
the router's clock-tree timing they stood +0.006 and +0.005 ns from the mean. In the paths that we
looked at, the tree reaches them through seven levels in both runs. Two spare clusters stand at the
west end (``c00`` and ``c01`` at x 54.8 um), but no change in the clock arrival of these registers
could be traced to them.

The rise came at global route. After the clock-tree repair, 51 of run 28's input registers lay
within 0.01 ns above the margin, against 36 in run 25. The global route then found the short nets
at the west pins shorter than the placement estimate had them. For ``u_ctrl/ld0_word[2]`` in run 28,
the load of the port buffer fell from 0.036 to 0.020 pF, and the hold cell behind it from 0.043 to
0.031 ns, so the slack went from 0.054 to 0.038 ns. The west registers' median slack moved by
-0.014 ns in run 28 and by 0.000 ns in run 25. 40 of 128 fell back under the margin, against 1 of
125, and the second round added 216 cells against 81.

What the top really gives
-------------------------

Run 28's flat timing, in func at the fast corner with both levels' parasitics, counts the
``u_ctrl`` input paths from the top's registers. Each lane's registers have a mean clock arrival
of 1.04 to 1.10 ns there. The figures below span the four lanes. "Data after the lane's mean" is
the data arrival at the lane's port buffer less that lane's mean, which is what the lane's
``-min`` budget stands for.

=========================== ===== ================ ==================== ======================
lane inputs                 paths data after the   hold slack, smallest hold slack without the
                                  lane's mean, min                      lane's hold cells, min
                                                                        (median)
=========================== ===== ================ ==================== ======================
``iss_*``                   416   +0.079           +0.278               +0.155 (+0.383)
other ``cfg_*``, ``freeze`` 92    +0.075           +0.263               +0.138 (+0.351)
``cfg_bist_backgrounds``    28    +0.038           +0.207               +0.089 (+0.380)
``ld_data``                 116   +0.018           +0.256               +0.116 (+0.298)
``scan_in`` (func)          24    +0.449           +0.675               +0.536 (+0.609)
=========================== ===== ================ ==================== ======================

None of the 676 paths would miss hold, or even the 0.05 ns margin, without the lane's hold cells.
The smallest is +0.089 ns into lane 3's ``u_ctrl/bist_backgrounds[2]`` from
``u_core/u_regs/backgrounds[2]``. The data arrive later than the 0 ns budget assumes, by 0.075 ns
or more on the issue and table ports. The flat timer also credits the common clock path, which
the lane's own timing does not do for a reference register. The load return pins give the least.
The top's ``u_core/u_load/ld_data[56]`` register sits at lane 0's west edge, and its Q reaches the
lane 0.018 ns after the lane's mean. Those paths still keep +0.116 ns or more without hold cells,
because inside the lane they run east to registers 0.2 to 1.2 mm from the pins (the one that we
looked at passes two rebuffer inverters).

Fix for the next build
----------------------

1. Input hold budget from the top's real arrival. Set the lane's ``-min`` input delay by group
   under the port budgets of the lane's mission port constraints. The issue ports (``iss_*``),
   ``cfg_table_*``, ``cfg_bist_start`` and ``freeze`` take 0.07 ns (run 28's flat minimum is
   +0.075 ns over four lanes). ``ld_data``, ``cfg_bist_backgrounds`` and the other inputs keep
   0 ns. The west registers stood at +0.009 ns median
   before the clock-tree repair. With 0.07 ns more they would stand near +0.08 ns, above the
   margin even after the 0.014 ns that run 28 lost at global route. Most of run 28's 413 cells on
   those ports should then not be inserted. This is an estimate, because no build was made with
   the budget. The budget then depends on the top's placement, so the flat hold check in every
   mode must still pass on the next build.
2. SRAM clock lead never under the target. Hang each SRAM clock on the nearest tap that is at
   least ``SRAM_CLOCK_EARLY`` ahead, or raise the target to 0.85 ns. Run 25, with leads of 0.836
   and 0.850 ns, needed 86 cells on the east SRAMs' data pins where run 28 needed 455. A larger
   lead also adds to the SRAM output capture, which was the router's worst setup path at the
   clock-tree stage in run 28. OpenSTA gives the SRAM input setup of run 28 at slow +1.51 ns or
   more, so 0.05 ns is affordable there, but the router's own setup view of those pins was not
   checked.
3. The spare clusters stay where they are. Nothing found here ties the rise to them.

What was not traced
-------------------

* No build was made with either fix. The expected effects above come from these reports only.
* We did not find out why the router's hold repair takes SRAM data pins whose slack before repair
  is above its margin, or why run 28's west nets lost more at global route than run 25's.
* The store outputs (``st_data``, ``st_strb``) took 65 cells at global route in run 25 and none in
  run 28. We did not follow this.
* We did not separate the share of the spare cells in the new placement and tree from that of the
  pins placed from release 1.3's list.
* Flat timing was looked at for run 28 only, in func at the fast corner, and only on the endpoints
  that have lane hold cells. The bist, shift and capture modes, the slow corner and run 25's flat
  timing were not.
* Slack without hold cells is the reported path slack minus the cells' delay, not a new timing
  run without them.
