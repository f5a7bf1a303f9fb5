Layout runs
===========

Each row is one run of the flow at full size, with all four lanes and 16 SRAMs. The cell count
of each synthesis is in ``trial_synthesis.rst`` (204,782 cells up to run 18, 139,815 from run 19, 123,942 from run 24, 123,901 in run 28, 124,650 in run 32). Timing is at the slow
corner with the 5% derates and the 200 ps setup uncertainty, in func (bist gave the same figures
in every run). Hold is taken at the slow corner with ideal clocks up to placement, and over the
slow and fast corners from the clock tree on. Area is the design area that the router reports,
with the SRAMs and, at the top, the four lanes.

.. image:: final_esker_vpu.png
   :width: 60%

.. image:: final_vpu_lane.png
   :width: 60%

==== ========= ============================== =============== ======== ========= ======== ================= ====== ============
run  level     change                         stage reached   WNS ns   TNS ns    hold ns  overflow          DRC    area um2
==== ========= ============================== =============== ======== ========= ======== ================= ====== ============
1    vpu_lane  setup repair once              placement       0.03     0.00      -0.54    not routed        --     not kept
1    esker_vpu setup repair once              placement       -0.19    -0.48     0.20     not routed        --     6,384,578
2    vpu_lane  second repair on legal places  placement       0.05     0.00      -0.64    not routed        --     808,979
2    esker_vpu second repair on legal places  placement       0.54     0.00      0.20     not routed        --     not kept
3    vpu_lane  clock tree to GDS              GDS             0.48     0.00      0.03     none              0      823,967
3    esker_vpu lane views from its tree       global route    -0.31    -0.95     -0.11    7,998 places      --     6,387,472
4    esker_vpu route adjustments 0.3/0.2/0.1  global route    -0.17    n/a       -0.11    about 8,000       --     n/a
5    esker_vpu east strip at 245.76 um        global route    0.01     0.00      -0.03    4,162 places      --     6,361,379
6    esker_vpu west region, no placer buffers global route    0.24     0.00      0.04     5,045 places      --     6,438,602
7    esker_vpu load pacing RTL, as run 6      global route    -1.21    -65.63    0.05     none              --     6,398,139
8    esker_vpu east strip at 175.68 um        GDS             -0.95    -1.68     0.04     none              2      6,392,126
9    esker_vpu chains by region, row gap      GDS             -0.02    -0.04     0.03     none              0      6,404,219
10   esker_vpu lane views from routed lane    global route    -0.21    -0.21     0.04     none              --     6,389,544
11   esker_vpu second repair round at grt     GDS             0.06     0.00      -0.00    none              0      6,392,583
12   esker_vpu hold margin 0.1 ns             global route    -0.42    -1.10     -0.18    none              --     6,396,985
13   vpu_lane  SRAM clock buffers connected   GDS             0.48     0.00      0.03     none              0      823,967
13   esker_vpu repair on routed wires         GDS             0.01     0.00      0.03     none              0      6,404,264
14   vpu_lane  port buffers                   GDS             0.25     0.00      0.06     none              0      n/a
14   esker_vpu port buffers, capture clock    GDS             0.03     0.00      0.06     none              0      n/a
15   vpu_lane  timing foretold for sign-off   GDS             0.20     0.00      0.03     none              0      857,722
15   esker_vpu chain ends, test-mode clocks   GDS             0.50     0.00      0.08     none              0      6,453,505
16   esker_vpu wide TopMetal straps, routed   GDS             0.31     0.00      0.08     none              0      6,404,362
               capture hold, 0.3 ns margin
17   vpu_lane  clock gates                    GDS             0.05     0.00      0.06     none              0      790,842
18   vpu_lane  TopMetal1 straps 9.56 um       GDS             0.18     0.00      0.07     none              0      851,552
18   esker_vpu north-south TopMetal2 straps,  GDS             0.47     0.00      0.06     none              0      6,436,709
               run 16 netlist
19   vpu_lane  32-bit lanes, clock gates,     GDS             0.06     0.00      0.04     none              0      635,845
               aspect 3.8, all of the above
19   esker_vpu 32-bit lanes, three slots,     GDS             0.13     0.00      0.08     none              0      5,211,735
               resized die, north-south grid
20   esker_vpu 34 chains, wider west region   global route    --       --        --       1,404 to 9,681    --     --
               (five builds, chains_34.rst)
21   esker_vpu lane latency read whole in     GDS             0.18     0.00      0.06     none              0      5,212,042
               capture alignment, port
               buffers kept in capture repair
22   esker_vpu descriptor in three beats, 27  global route    -0.01 to --        0.03 to  none (E1: first   --     --
               and 10 chains, synthesis                         0.40               0.08   route congested)
               buffers out (eight builds,
               crossing.rst)
23   vpu_lane  10 chains, release 1.1         GDS             0.07     0.00      0.06     none              0      639,234
23   esker_vpu descriptor in three beats,     GDS             0.26     0.00      0.06     none              0      5,203,041
               27 chains, release 1.1
24   esker_vpu top's own logic in vpu_core,   GDS             0.15     0.00      0.06     none              0      5,104,399
               gated; regions sized on
               placement's growth; lane scan
               pin buffers; capture repair
               (top_clock_gates.rst)
25   vpu_lane  release 1.2, as run 23         GDS             0.07     0.00      0.06     none              0      639,234
25   esker_vpu release 1.2, as run 24         GDS             0.15     0.00      0.06     none              0      5,104,399
26   esker_vpu ECO of run 25: the march       GDS             0.15     0.00      0.06     incremental,      0      5,107,554
               table's read-back                                                          none
               (eco_march_readback.rst)
27   vpu_lane  spare cells (spare_cells.rst)  GDS             0.02     0.00      0.05     none              0      650,692
27   esker_vpu spare cells (spare_cells.rst)  GDS             0.19     0.00      0.08     none              0      5,126,204
28   vpu_lane  release 1.4: the table push in GDS             0.01     0.00      0.07     none              0      651,256
               the RTL, spare cells, release
               1.3's floorplan
               (release_1.4.rst)
28   esker_vpu release 1.4, as the lane       GDS             0.16     0.00      0.08     none              0      5,133,948
29   vpu_lane  release 1.4.1: run 28 again    GDS             0.01     0.00      0.07     none              0      651,256
               from a clean checkout, the
               testbench in four states
               (release_1.4.1.rst)
29   esker_vpu release 1.4.1, as the lane     GDS             0.16     0.00      0.08     none              0      5,133,948
30   esker_vpu five taps a rail, one 30 um    GDS             0.11     0.00      0.07     none              0      --
               TopMetal1 bus a rail at each
               edge (release 1.4.1's RTL;
               three builds, the first two
               with 1,422 and 46 router
               violations)
30   esker_vpu one 29 um bus, 22 um from the  GDS             0.17     0.00      0.04     none              0      --
               edge (RTL of release 1.5
               without its last scheduler
               change)
30   esker_vpu two 29 um buses a rail at      GDS             0.27     0.00      0.08     none              0      --
               each edge, as above
30   esker_vpu one bus a rail at the north    GDS             0.12     0.00      0.08     none              0      --
               edge, two at the south
31   vpu_lane  release 1.5 RTL, frozen lane   GDS             0.08     0.00      0.05     none              0      643,828
               outline
31   esker_vpu release 1.5 RTL, two buses a   GDS             0.17     0.00      0.07     none              0      5,146,725
               rail (second build; the first
               had 402-flop chains)
32   vpu_lane  release 1.5 from a clean       GDS             0.08     0.00      0.05     none              0      643,828
               checkout (release_1.5.rst)
32   esker_vpu release 1.5, as the lane       GDS             0.17     0.00      0.07     none              0      5,146,725
33   esker_vpu one bus a rail, 71.82 um       GDS             --       --        --       none              0      --
               margins, west region 855.36 um
               (release 1.5 RTL; global route
               +0.44/+0.07, routed figures
               not kept)
34   esker_vpu release 1.6 RTL in run 33's    GDS             0.27     0.00      0.06     none              0      5,175,536
               outline (west region 57.4%
               full)
35   vpu_lane  core 1952.16 x 483.84 um       GDS             -0.06    -2.86     0.04     none              0      649,188
               (SRAM DOUT capture)
35   esker_vpu west region 742.08 um, die     global route    --       --        --       --                --     --
               2918.88 x 2226.42 um (north
               pins off the die)
36   vpu_lane  SRAM taps nearest above the    GDS             -0.04    -0.84     0.04     none              0      --
               target, farthest SRAM first
37   vpu_lane  clock root buffer (sign-off:   GDS             0.02     0.00      0.06     none              0      --
               die 978,840 um2 over 978,000)
37   esker_vpu with run 37's lane             GDS             0.15     0.00      0.07     none              0      --
38   vpu_lane  core 1950.24 um wide, RTL of   GDS             0.06     0.00      0.04     none              0      651,340
               release 1.6 (release_1.6.rst)
38   esker_vpu release 1.6, as the lane       GDS             0.16     0.00      0.07     none              0      5,173,027
39   vpu_lane  release 1.6 from a clean       GDS             0.06     0.00      0.04     none              0      651,340
               checkout, as run 38
39   esker_vpu release 1.6, as the lane       GDS             0.16     0.00      0.07     none              0      5,173,027
==== ========= ============================== =============== ======== ========= ======== ================= ====== ============

Runs 33 to 39 are recorded in ``release_1.6.rst``. Runs 33 and 34 gave the top one supply bus a
rail and a die of 1.30:1 through a wider west region, which the floorplan check then failed at
57.4% full. Runs 35 to 37 reshaped the lane to 4.0:1 instead and mended the clocks of its east
SRAMs, whose DOUT capture missed. Run 38 narrowed the lane to the specification's die area, and
run 39 is the build of release 1.6 from a clean checkout, whose final DEFs equal run 38's (lane
4b53c009, top 06572de3).

Runs 30 to 32 are recorded in ``release_1.5.rst``. Run 30 tried edge buses for the five supply
taps a rail, each build judged with sign-off's power and IR checks on a copy of the configuration
whose sources were the taps. Run 31 built the RTL of release 1.5 twice: the first build's top put
10,732 flops on 27 chains, 23 of them over 400, and the scheduler change that followed took 108
flops out. Run 32 is the build of release 1.5 from a clean checkout of commit
8d99de8 with an empty build folder, by ``make signoff``. Its final DEFs equal those of run 31's
second build (lane 72e880de, top d18f3584), and both levels pass sign-off.

Run 29 (``release_1.4.1.rst``) is the build of release 1.4.1 from a clean checkout with an empty
build folder. rtl/, the constraints and the flow are those of run 28, and only the testbench and
its tests changed, so the final DEFs equal run 28's (lane ff9cb766, top 6a0be29c) and every figure
of the record is the same.

Run 28 (``release_1.4.rst``) is the build of release 1.4 and the flow as it stands. Both levels
are rebuilt from the RTL, which now holds release 1.3's march table push, with the spare cells of
run 27 and with the outline, pin places, lane places and power grid of release 1.3, which
``scripts/compare_floorplan.py`` finds equal at both levels (8 of 8 items). It was built twice,
first on commit a40d55b and then on 9e89482, whose capture stage also repairs hold into the AHB
registers and the test control (five more hold buffers at the top). The rows give the figures of
the route stage, which both builds share. The final DEFs are sha256 ff9cb766 for the lane in both
builds, and 9efe3310 and then 6a0be29c for the top.

Run 27 (``spare_cells.rst``) adds clusters of spare cells at both levels, on the RTL of release
1.3's patched copy. Release 1.3 is run 26 (``release_1.3.rst``): the layouts of run 25, rebuilt bit for bit, and an
ECO on the routed top that makes the march table read back what the lanes run
(``eco_march_readback.rst``). Its RTL and test changes are patches in ``eco/`` on the frozen
sources, and the ECO stage edits the routed top of run 25 in place.

Run 25 was the build of release 1.2 (``release_1.2.rst``): the RTL frozen
at commit c662442, with the top's own logic in ``vpu_core``, synthesized apart so that its
enables become clock gates, and the top's regions sized on their cells and the area that
placement adds to them. Run 24 (``top_clock_gates.rst``) records how it came about, and its
final DEFs are those of run 25. Every project check passes. Run 23 was the build of release 1.1
(``release_1.1.rst``), whose floorplan check read the west region 73.6% full. Run 21 was
the build of release 1.0 (``release_1.0.rst``): run 19's RTL and placement, with the lane's clock
latency read whole in the capture alignment (capture skew 0.52 to 0.10 ns) and the port buffers'
sizes kept in the routed capture repair.

Run 14 is recorded in ``port_buffers.rst``; the rest of this paragraph
is about run 13. From run 7 on the rows give the figures of the
last stage reached. The top of run 13 met setup at global route by 0.03 ns and after detailed
routing by 0.01 ns, with hold at 0.03 ns, no router violation and no open net. Runs 10 to 12
tried the lane's views from its routed layout and are not part of the flow, and neither are
runs 4 and 5, which were made from the clock tree of run 3 (run 5 from its own floorplan). The
RTL of the top changed between runs, so the top's rows compare the flow more than the design.

Flat timing (``make flat-timing``) of the top of run 6 with the lanes of run 3:

=============== ============ ============
stage           setup ns     hold ns
=============== ============ ============
placement       0.044        not checked
clock tree      0.128        0.076
global route    0.179        0.017
=============== ============ ============

Flat timing of run 13 after detailed routing gives setup -0.059 ns (``scan_in[35]`` into lane 0)
and hold 0.007 ns.

Up to run 21 flat timing read func and bist at the slow corner, after routing on the wires as
extracted, without the slow corner's scaling. It now reads every mode at slow and fast on each
corner's wires, and on the release build func gives +0.179 ns of setup in place of +0.454 ns
(``flat_test_modes.rst``). Flat timing now runs in OpenSTA, whose clock reconvergence credit on the
slot delay lines closes the shift hold at fast (+0.079 ns, same record). The records of the runs that decided something are
``second_repair.rst``, ``sram_clock.rst``, ``top_global_route.rst`` and ``top_route.rst``.
The testbench's payload checks in four states, its clock plusargs and the sweeps of the random
run over seeds on the RTL and the final netlists of run 28 are recorded in the run record
"Testbench in four states". The first whole sign-off of the lane is recorded in ``lane_signoff_1.rst``, and the first
synthesis of the whole design, with the choice of the lane width, in ``trial_synthesis.rst``.
The timing closure of the top in every mode is in ``timing_closure.rst`` (run 15), the whole
sign-off runs of run 16 at both levels in ``top_signoff_2.rst``, the correlation of the flow's
routed timing with sign-off's in ``correlation.rst``, the power grid of run 18 in
``top_grid.rst``, and the RTL freeze with the
outlines of both levels in ``rtl_freeze.rst``. ``signoff.csv`` holds the figures that the whole
runs recorded, against which later runs are compared. The lane of run 17, with clock gates, is
recorded in ``clock_gating.rst``, and the top's own clock gates in ``top_clock_gates.rst``.

The static IR drop maps (``make ir-maps``) are drawn from a build folder's whole sign-off runs,
for the workload, and from its ``ir-shift`` reports, for scan shift. Each picture names its level,
workload, reports, layout and commit. The maps below are those of run 39, the release 1.6 build
(``make signoff`` on commit 7aecd94, ``release_1.6.rst``), drawn with ``IR_MAP_RUN=release_1.6
COMMIT=7aecd94``. The maps of earlier releases stay with their records.

====================================== ======================= ==========================
picture                                worst drop              place of the worst pin
====================================== ======================= ==========================
``ir_release_1.6_vpu_lane_workload``   VDD 0.279%, VSS 0.213%  lane clock tree
``ir_release_1.6_vpu_lane_shift``      VDD 0.219%, VSS 0.238%  west edge input buffer,
                                                               east end clock gate
``ir_release_1.6_esker_vpu_workload``  VDD 0.815%, VSS 0.767%  east strip
``ir_release_1.6_esker_vpu_shift``     VDD 0.260%, VSS 0.273%  east strip, channel between
                                                               lanes 1 and 2
====================================== ======================= ==========================
