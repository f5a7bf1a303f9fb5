# Esker-VPU

This README describes release 1.1. The design is not yet signed off as a whole: both levels give
SIGNOFF PASS from the machine's `signoff` command, but one project check of `make signoff`, the
top's floorplan check, fails on the west region's utilization, so `make signoff` exits with an
error.

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits, built in IHP SG13G2 for a
155 MHz core clock. It executes RVV integer operations on 8, 16 and 32-bit elements for the
chip's RV32 core, and chains loads, arithmetic and stores through a sequencer that knows the
cycle on which every element group lands. The top, `esker_vpu`, holds the dispatch queue, the
chaining scheduler, the bank-port calendar, the load and store aligner, the AHB-Lite registers
and the test clock control, and four copies of one hardened lane partition, `vpu_lane`. Each
lane has four 64x64 SRAM register banks, an ALU, a three-stage multiply-accumulate pipe, a store
queue and a march BIST controller.

![The routed top, lanes stacked north to south](runs/final_esker_vpu.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## State

Version 1.1 (layouts built by `make signoff` from commit b912307, run 23; release runs on commit
63d228d). The whole `signoff run` ends in SIGNOFF PASS at the lane and at the top on the layouts
of a clean rebuild, and `signoff run --release` also ends in SIGNOFF PASS at both levels. The
figures below are from that release build and its sign-off runs
([runs/release_1.1.rst](runs/release_1.1.rst)).

The store descriptor now crosses the lane column in three beats of 27 bits, so that the crossing
between the west region and the east strip is 44 to 53 wires, which any one of the three 28 um
channels carries (runs/crossing.rst; the change was reviewed as U1 to U7 in
doc/design_review.rst). The top has 27 scan chains and each lane 10, all of 372 to 393 flops.
`LANE_WIDTH` is 32, synthesis infers clock gates in the lanes, the shift stagger uses three slots
of at most two groups, and the die is 2815.68 x 2165.94 um (6.10 mm2, 1.30:1). The RTL is frozen at
commit 6fbf855 (runs/rtl_freeze.rst).

Every project check of `make signoff` passes except the top's floorplan check, which is open in
`signoff/pending`: the west region is 73.6% full after placement, where 68% with 5 points for
repair is allowed. Placement buffers for the cell library's fanout limit of 8 and upsizes cells
for setup, which adds 6.6 points to a region sized at 68% on its synthesized cells. Of three
attempts (runs/crossing.rst), taking the synthesis buffers out before placement gained a point
and is kept.

CI (`bash .ci/run`, which runs `make ci`) passed on fresh clones of commit b912307 and of commit
248afa8 with an empty HOME in 35 minutes each: 37 steps passed, 1 open as `signoff/pending` lists
(the top's floorplan check), none failed. Its layouts are built from scratch by the same flow as
the release build, and give the same final DEFs. The commits after 248afa8 change only
documents.

Open:

- the top's west region, above;
- surviving mutants that sign-off still counts: the BIST guard release (lane 96), proved invisible
  under the top's guarantee, and the load unit's `unit_done` (top 103), proved invisible, both by
  `make prove-mutants` (tests/README.rst);
- the top's own logic has no clock gates, behind the test controller's clock multiplexers.

Known weaknesses: chains at LMUL 1 run at about 53% of a row a cycle; with disjoint buffers the
chain takes 16 cycles at `LOAD_LEAD` 8 on 32-bit lanes, over the bound of 15 that holds at the
reset value of 5; chains whose store writes the load's own lines take 25 cycles at 32-bit lanes,
for which the specification gives no bound (doc/integration.rst, runs/release_1.1.rst).

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from the release 1.1 build (run 23, runs/release_1.1.rst). Timing
is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold
over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width | 32.0 (16.0 at 32-bit lanes; 32.0 at 64) | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.565 ns, hold +0.093 ns | lane's whole run, run 23 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.256 ns, hold +0.054 ns | top's whole run, run 23 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.256 ns, hold +0.037 ns, every mode at slow and fast | `make flat-timing` in OpenSTA, run 23 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, run 23 |
| static IR drop, workload | 0.8% a level | lane 0.20%, top 0.31% (VDD) and 0.23% (VSS) | whole runs, run 23 |
| static IR drop, scan shift | 2% over both levels | VDD 0.49%, VSS 0.36% | `make ir-shift`, run 23 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.23 ns at fast | `make check-stagger`, run 23 |
| capture alignment of the five groups | within 0.5 ns | 0.07 ns | `make check-stagger`, run 23 |
| hold buffers | under 2% of cell area | lane 1.09%, top 0.42% | `make check-hold-buffers`, run 23 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 393, lanes 10 of 372 to 373 | floorplan check, run 23 |
| utilization | 62% in lanes, 68% in each top region | lane 65.5%, west region 73.6% (open), east strip 45.7% (set by the rotator's wires) | floorplan check, run 23 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 23 |
| die | 7 mm2 at most, about 1.3:1 | 6.10 mm2, 1.30:1 | top's whole run, run 23 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.1%, lane 99.7% and 98.1% | whole runs, run 23 |
| mutants, RTL | 85% of 30, 70% of 20 in control | 100% and 95% at both levels | whole runs, run 23 |
| cells | about 132,000 | 129,996 over both levels | top's whole run, run 23 |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), OpenROAD's IHP
platform in `$FLOW_HOME`, Verilator, rumur for the models, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. The
sign-off tool is the machine's `signoff` command; only its verdict SIGNOFF PASS counts as
signed off.

`build/` must be a link to a folder outside the checkout, made once by hand
(`ln -s /var/cache/esker-build build`). Then:

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size to GDS at both levels, the hand-off views, the early sign-off runs, equivalence, and the project's layout and netlist checks with their bad cases, in about 35 minutes on 8 threads |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | builds both levels to GDS and their views, runs the whole sign-off at both levels, then every project check (outside CI, about 85 minutes on 8 threads); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and a release then runs again with `SIGNOFF_FLAGS=--release` |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
