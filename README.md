# Esker-VPU

This README describes release 1.2. The design is signed off as a whole: a `make signoff` from a
fresh clone of commit 2174ea7 gave SIGNOFF PASS at the lane and at the top, passed every project
check and exited 0.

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

Version 1.2 (layouts built by `make signoff` from commit 2174ea7, run 25). The whole `signoff run`
ends in SIGNOFF PASS at the lane and at the top, and every project check of `make signoff` passes,
the top's floorplan check among them. The figures below are from that build and its sign-off runs
([runs/release_1.2.rst](runs/release_1.2.rst)).

The top's own logic now has clock gates. It is the module `vpu_core`, which takes its clocks from
the test controller's group clock multiplexers through ports and is synthesized apart, so that
synthesis sees those ports as clocks and turns 8,416 of its 10,520 register bits into 1,075 gates
of the kit's integrated clock gate (runs/top_clock_gates.rst, reviewed as V1 to V11 in
doc/design_review.rst). The unit draws 227.2 mW at the workload, 37.9 mW less than release 1.1,
and the top's own logic is 52,686 cells where it was 68,639. The top's regions are sized on their
cells and the area that placement is measured to add, and the west region is 66.9% full after
placement. The die is 2821.44 x 2165.94 um (6.11 mm2, 1.30:1). `LANE_WIDTH` stays at 32: with
gates at both levels the design synthesizes to 123,942 cells at 32 bits and 152,317 at 64. The RTL
is frozen at commit c662442 (runs/rtl_freeze.rst), and the testbench and reference model are
those of release 1.1.

CI (`bash .ci/run`, which runs `make ci`) passed on fresh clones of commits a49b0c3 and a86dba5
with an empty HOME: 40 steps passed, none open, none failed, in 33 and 32 minutes, against an aim
of 30 (runs/release_1.2.rst). Its layouts are built from scratch by the same flow as the release
build and give the same final DEFs. The commits after a86dba5 change only documents.

Open:

- surviving mutants that sign-off still counts: at the top 29, 95, 97 and 105, which a directed
  bench of the project's own kills (`make sim-mutants`) because the testbench was held for this
  release, and in the lane 96, proved invisible under the top's guarantee (`make prove-mutants`,
  tests/README.rst).

Known weaknesses: chains at LMUL 1 run at about 53% of a row a cycle; with disjoint buffers the
chain takes 16 cycles at `LOAD_LEAD` 8 on 32-bit lanes, over the bound of 15 that holds at the
reset value of 5; chains whose store writes the load's own lines take 25 cycles at 32-bit lanes,
for which the specification gives no bound; the scan shift IR drop on VSS rose from 0.36% to 0.67%
of the supply, a third of its limit (doc/integration.rst, runs/release_1.2.rst).

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from the release 1.2 build (run 25, runs/release_1.2.rst). Timing
is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold
over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width | 32.0 (16.0 at 32-bit lanes; 32.0 at 64) | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.565 ns, hold +0.093 ns | lane's whole run, run 25 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.144 ns, hold +0.071 ns | top's whole run, run 25 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.149 ns, hold +0.035 ns, every mode at slow and fast | `make flat-timing` in OpenSTA, run 25 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, run 25 |
| static IR drop, workload | 0.8% a level | lane 0.20%, top 0.29% (VDD) and 0.20% (VSS) | whole runs, run 25 |
| static IR drop, scan shift | 2% over both levels | VDD 0.49%, VSS 0.67% | `make ir-shift`, run 25 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.33 ns at fast | `make check-stagger`, run 25 |
| capture alignment of the five groups | within 0.5 ns | 0.16 ns | `make check-stagger`, run 25 |
| hold buffers | under 2% of cell area | lane 1.09%, top 0.83% | `make check-hold-buffers`, run 25 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 393, lanes 10 of 372 to 373 | floorplan check, run 25 |
| utilization | 62% in lanes, 68% in each top region | lane 65.5%, west region 66.9%, east strip 41.4% (set by the rotator's wires) | floorplan check, run 25 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 25 |
| die | 7 mm2 at most, about 1.3:1 | 6.11 mm2, 1.30:1 | top's whole run, run 25 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.1%, lane 99.7% and 98.1% | whole runs, run 25 |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 96.7% and 85%, lane 100% and 95% | whole runs, run 25 |
| cells | about 132,000 | 123,942 at synthesis (`make count-width`); 114,922 logic cells by sign-off's count | `make count-width`, top's whole run, run 25 |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size to GDS at both levels, the hand-off views, the early sign-off runs, equivalence, and the project's layout and netlist checks with their bad cases, in about 25 to 33 minutes on 8 threads |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | builds both levels to GDS and their views, runs the whole sign-off at both levels, then every project check (outside CI, about 80 minutes on 8 threads); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and a release then runs again with `SIGNOFF_FLAGS=--release` |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make count-width` | cells, registers and clock gates of each level at both lane widths, and the width nearer 132,000 cells |
| `make placement-growth` | the area that placement adds to the top's regions, by kind of repair and by buffer tree |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
