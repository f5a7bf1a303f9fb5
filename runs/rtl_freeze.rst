RTL freeze
==========

The RTL is frozen at commit 5384cbf. No file in ``rtl/`` or ``rtl/lane/`` has changed since, and
the design descriptions (``designs/*.json``) list the same files. The last changes before the
freeze, each with the report that called for it:

============ ================================================ =========================================
commit       change                                           reason
============ ================================================ =========================================
ae72c0a      stagger taps of twelve delay cells               stagger check: smallest gap 1.83 ns at
                                                              the fast corner with ten
bdc4db5      load handed to the load unit ten cycles before   bench: the first beats wait two cycles
             its first pop                                    in the FIFO, chain latency 12 cycles
5384cbf      store unit synchronizes the core reset pin       sign-off: recovery -0.19 ns into its
             itself                                           synchronizer across 40 repeaters
============ ================================================ =========================================

The bench, the constraints, the flow and the documents went on changing after the freeze, and
the lane's whole sign-off run (SIGNOFF PASS) and the top's were made on the frozen RTL.

Outlines
--------

The outlines follow from the utilization targets (62% in the lanes, 68% over the top's west
region and east strip) and the first synthesis, as in the specification's floorplan. They are
read from the whole sign-off runs of both levels.

=========== ============================ ============================
level       die (width x height, um)     core (width x height, um)
=========== ============================ ============================
vpu_lane    2379.36 x 551.88             2369.76 x 536.76
esker_vpu   3096.00 x 2317.14            3075.84 x 2294.46
=========== ============================ ============================

The top's west region is 501.12 um wide and its east strip 175.68 um, with channels of 28.0 um
between the lanes.
