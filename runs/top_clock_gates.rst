Run 24: clock gates for the top's own logic
==========================================

Release 1.1 had no clock gate in the top's own logic, and its west region was 73.6% full after
placement, where the floorplan check accepts 73%. "Run 17: clock gating" found the reason for the
first: synthesis gates no register whose clock comes out of a cell, and every top register was
clocked from the test controller's group clock multiplexers. This run moves the top's logic into
``vpu_core``, which takes its clocks through ports from those multiplexers, and synthesizes it
apart with its clock ports as clocks (section Clock gating of the specification). The builds were
made in the working build folder on commits c662442 to b58e34e, and the figures of the table come
from the release 1.2 build of commit 2174ea7 (run 25), whose final DEFs equal the working build's.

Gates
-----

Synthesis of ``vpu_core`` gives 1,075 gates of ``sg13g2_slgcp_1`` for 8,416 of its 10,520 register
bits::

    Note: [SEQ-011] module vpu_core: 1075 clock gates for 8416 bits, of which 311 keep a
    multiplexer; no gate for 2040 bits in small sets and 0 with a late or untimed enable

The constraints of this synthesis time every input, the resets and ``test_mode`` too, so no
enable counts as untimed. The AHB registers, which got no gate in either trial of run 17, now get
52. With the reset ports under the top's old exceptions (a delay bound and no hold check) in place
of input delays, a trial synthesis gave the AHB registers 11 gates and the store unit 51 instead
of 189, so the reset exceptions held back most of them: an enable behind a clear that is neither
timed nor a reset keeps its multiplexer. We did not find why the trials of run 17 gave the AHB
registers none at all, and at 64-bit lanes they get 11 ("Trial synthesis and the lane width").
The top's reset exceptions now end at the synchronizers' flops.

The scan step ties all 1,075 test enables to ``scan_en``, and the clock tree builder built a tree
behind every gate (``cts: 0 clock gates without a tree took a buffer``). The scan shift bench first
gave 3,034 capture misses on the top, because it looked for a flop's gate through clock buffers
only, and the top's gated branches have inverters. It follows inverters now.

Floorplan
---------

The regions are now sized on their synthesized cells times the area that placement was measured
to add (``make placement-growth``, new). On the first build of this run the west region's cells
grew from 923,314 um2 as sized to 1,025,170 um2 after placement, and the region was 74.4% full.
Of the 121,400 um2 of new cells, the three largest trees are small: ``scan_en`` 11,906 um2,
the core reset 7,620 um2 and the second freeze stage 6,666 um2. The rest is spread over about 4,300
nets: buffers for the kit's fanout limit of 8 and for slew, and setup repair. Each tree is at the
least count of buffers that a fanout of 8 allows, so there is no single cause to mend, and the
regions are sized with a factor of 1.11 (``PLACEMENT_GROWTH``). The west region is now 66.9% full.

Routing and sign-off
--------------------

Three misses came up on the routed top and were fixed in the capture stage and at placement:

- The capture-stage hold repair downsized a buffer on the 348 fF wire from ``scan_in[40]`` to
  lane 1 to ``sg13g2_buf_1``, which broke the capacitance limit and missed func setup by 0.31 ns.
  Every cell now keeps its size in that repair.
- The repair then put a delay cell at the far end of the 2 mm wire from ``scan_in[33]`` to lane 0,
  driving 220 fF, 1.89 ns at slow, and setup missed by 0.30 ns. A buffer at each lane scan input
  keeps the delay cells on the short net into the pin. The top's registers are now clocked about
  0.4 ns later than in release 1.1 (mean 2.75 ns at slow in func), one gate level deeper, which is
  what took the margin of these paths.
- Hold from the AHB inputs and between the AHB registers' two trees read +0.001 ns in shift and
  capture in sign-off and -0.006 ns in flat timing. The capture-stage repair now takes those paths
  too. They have a whole core period of crossing bound or 6 ns of port budget in func.

Results
-------

Before is release 1.1 (run 23), after is release 1.2 (run 25), both from ``make signoff`` in a
fresh clone. Sign-off's figures are from the whole runs, the rest from the project's checks.
Cells by unit are those of synthesis (scan flops not yet swapped in).

======================================== ======================== ========================
figure                                   before (run 23)          after (run 25)
======================================== ======================== ========================
``vpu_chain_sched`` cells                22,631                   17,594
``vpu_bank_calendar`` cells              15,034                   14,812
``vpu_lsu_load`` cells                   17,716                   10,688
``vpu_lsu_store`` cells                  9,383                    6,786
``vpu_ahb_regs`` cells                   2,048                    1,864
``vpu_dispatch_queue`` cells             1,694                    829
top's own logic, sign-off's count        68,639                   52,686
whole design, sign-off's logic cells     129,996                  114,922
top gates and gated bits                 none                     1,075 and 8,416 bits
lane gates and gated bits                426 and 3,382 bits       426 and 3,382 bits
top standard-cell area, final            1,291,866 um2            1,194,770 um2
west region after placement              73.6%                    66.9%
east strip after placement               45.7%                    41.4%
placed west cells, all new buffers       131,433 um2              125,025 um2
``scan_en`` tree, west                   1,441 cells, 11,091 um2  1,615 cells, 11,906 um2
second freeze stage tree, west           1,035 cells, 9,335 um2   759 cells, 6,666 um2
core reset tree, west                    741 cells, 6,675 um2     899 cells, 7,620 um2
top setup, hold (every mode and corner)  +0.256, +0.054 ns        +0.144, +0.071 ns
lane setup, hold                         +0.565, +0.093 ns        +0.565, +0.093 ns
flat setup, hold                         +0.256, +0.037 ns        +0.149, +0.035 ns
top clock latency, skew (sign-off)       3.67, 0.21 ns            3.19, 0.32 ns
smallest stagger gap                     2.23 ns (fast)           2.33 ns (fast)
capture skew of the group means          0.07 ns                  0.16 ns
hold buffers, lane and top               1.09%, 0.42%             1.09%, 0.83%
power at the workload                    265.1 mW                 227.2 mW
  of it sequential                       69.9 mW                  34.5 mW
  clock network                          21.4 mW                  20.2 mW
  combinational                          12.8 mW                  11.5 mW
  the four lanes                         161.0 mW                 161.0 mW
power in scan shift                      52.0 mW                  52.3 mW
IR drop at the workload, top             VDD 0.31%, VSS 0.23%     VDD 0.29%, VSS 0.20%
IR drop in shift, both levels            VDD 0.49%, VSS 0.36%     VDD 0.49%, VSS 0.67%
die                                      2815.68 x 2165.94 um     2821.44 x 2165.94 um
                                         (6.10 mm2, 1.30:1)       (6.11 mm2, 1.30:1)
======================================== ======================== ========================

The unit's power at the workload falls by 37.9 mW (14%), all of it in the top's own logic, which
goes from 104.1 to 66.3 mW (36%). Most of that is the sequential cells' internal power: a gated
register is no longer clocked in the cycles that it holds. In scan shift every gate is open, so
the shift power stays as it was. The top's clock tree is shallower before the gates and deeper
behind them, so its latency falls and its skew at the registers grows. The setup margin of the
top falls from +0.256 to +0.144 ns, on a path of the load unit's return buffer.

Not run
-------

No measurement of power by unit was made, so the drop in power is given by group (clock,
sequential, combinational) as sign-off reports it. The lanes were not rebuilt, and their figures
are those of release 1.1. The scan shift IR drop on VSS rose from 0.36% to 0.67% of the supply,
with its worst point at a port buffer on the north edge next to the lane column; we did not look
further, as it is a third of the limit.
