RTL freeze
==========

The RTL was frozen first at commit 5384cbf, for the first full pass. The freeze was reopened for
the sizing of the design and closed again at commit 99671e1, reopened for release 1.1 and closed
at commit 6fbf855, and reopened once more for release 1.2, for the clock gates of the top's own
logic. The RTL is now frozen at commit c662442. No file in ``rtl/`` or ``rtl/lane/`` has changed
since, and the design descriptions (``designs/*.json``) list the same files.

Changes for release 1.2
-----------------------

============ ================================================ =========================================
commit       change                                           reason
============ ================================================ =========================================
c662442      the top's own logic (dispatch queue, scheduler,  "Run 17: clock gating": synthesis gates
             load and store units, AHB registers) moves       no register whose clock leaves a cell,
             into a new module ``vpu_core``, which takes its  so the top had no gate and about 17,800
             clocks and resets through ports from the test    cells of hold multiplexers, and the
             controller's group clock multiplexers            floorplan check failed on the west
                                                              region at 73.6% after placement
============ ================================================ =========================================

No unit's logic changed. The flow synthesizes ``vpu_core`` apart, with its clock ports as clocks,
and joins its netlist with the top's. The change was reviewed before its layout ("Fifth review" in
the design review record). The testbench and the reference model were held unchanged for this
release.

Changes for release 1.1
-----------------------

============ ================================================ =========================================
commit       change                                           reason
============ ================================================ =========================================
16164e0      store descriptor across the lane column in       run 22 (``crossing.rst``): the 80 wires of
             three beats of 27 bits, shifted into the store   the one-cycle descriptor went through one
             unit's entry register                            channel of about 82 tracks, 58 to 80 side
                                                              by side, and overflowed or nearly did
093b74a      beats sent as soon as the store is in the start  design review U1: a store behind the
             unit, the start waits for the last beat and the  memory-order wait started two cycles later
             memory-order wait                                with the beats sent after the wait
6fbf855      27 scan chains at the top and 10 a lane          floorplan check: chains of up to 431 flops
                                                              against 400, not within 10% of the lanes'
============ ================================================ =========================================

The change was reviewed before its freeze ("Fourth review" in the design review record), and the
testbench gained the ``shared_lines`` run and resets across the beats in the ``resets`` run.

Changes for the sizing
----------------------

Every change between the first two freezes, with the report that called for it:

============ ================================================ =========================================
commit       change                                           reason
============ ================================================ =========================================
6aac0fb      lane datapath at ``LANE_WIDTH``: at 32 bits the  first synthesis 55% over the cell
             operand register, ALU, MAC and result register   estimate with 32-bit lanes not
             take the low and the high half of a row on       implemented (``trial_synthesis.rst``)
             consecutive cycles, banks stay 64 bits
6b9cbbb      scheduler, calendar and load requests at 32      same, and the design review's T1 (bank
             bits: a row every second cycle, bank phases mod  phases of one operation meet mod 8)
             8, a 160-cycle horizon, vd written at U+12
eb8b4f4      primed unit-stride loads start a cycle later at  bench at 32 bits: the load hand-over
             32 bits                                          came too close to its first pop
86418bf      three shift slots of at most two groups, 11      design review T5: falling edges within
             delay cells a tap                                2 ns of rising edges with three groups
                                                              in a slot
0c7778b      lanes instantiated without a parameter override  a hardened block takes no override in
                                                              sign-off, and the lane's mutant bench
                                                              did not build
99671e1      ``LANE_WIDTH`` set to 32                         counts with clock gating: 139,815 cells
                                                              at 32 against 167,219 at 64, nearer
                                                              132,000 (``trial_synthesis.rst``)
============ ================================================ =========================================

Clock gating came with no RTL change. Synthesis infers the gates from the registers' enables
(``clock_gating.rst``), and the scan step ties their test enables to ``scan_en``.

The changes before the first freeze were the stagger taps of twelve delay cells (ae72c0a), the
load hand-over ten cycles before its first pop (bdc4db5), and the store unit's own reset
synchronizer (5384cbf).

Outlines
--------

The outlines follow from the utilization targets (62% in the lanes, 68% in each of the top's
west region and east strip) and the synthesis of the frozen RTL, as in the specification's
floorplan. They are read from the floorplan logs of run 23, the build of release 1.1. The lane's
outline is that of the freeze at 99671e1, which the lane's limits now hold as a goal (die area at
most 978,000 um2).

=========== ============================ ============================
level       die (width x height, um)     core (width x height, um)
=========== ============================ ============================
vpu_lane    1902.24 x 514.08             1892.64 x 498.96
esker_vpu   2815.68 x 2165.94            2795.52 x 2143.26
=========== ============================ ============================

The top's west region is 697.92 um wide and its east strip 175.68 um, with channels of 28.0 um
between the lanes. The die is 6.10 mm2 at 1.30:1, within the die plan's 7 mm2. At the freeze of
99671e1 the top was 2811.36 x 2165.94 um with a west region of 693.60 um, and the outlines of the
first freeze were 2379.36 x 551.88 um for the lane and 3096.00 x 2317.14 um for the top.
