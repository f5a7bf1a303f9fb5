# Esker-VPU

This README describes release 1.0, which is signed off at both levels (SIGNOFF PASS from the
machine's `signoff` command), with one project check open.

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

Version 1.0 (layouts built by `make signoff` from commit 8c5c058, release runs on commit
cf7568b). Both levels are signed off: the whole `signoff run` ends in SIGNOFF PASS at the lane
and at the top on the layouts of a clean rebuild, and `signoff run --release` also ends in
SIGNOFF PASS at both levels. The figures below are from that release build and its sign-off runs
([runs/release_1.0.rst](runs/release_1.0.rst)), whose layouts are those of run 21.

The design was resized after the first full pass. `LANE_WIDTH` is 32, the width whose whole
design comes nearest the requirements' 132,000 cells (runs/trial_synthesis.rst); sign-off counts
129,961 cells over both levels. Synthesis infers clock gates on the kit's gate, with their test
enable on `scan_en` (runs/clock_gating.rst). The shift stagger uses three slots of at most two
groups. The top's grid carries the taps' current north and south on TopMetal2 over the lanes
(runs/top_grid.rst), and the die is 2811.36 x 2165.94 um (6.09 mm2, 1.30:1). The RTL is frozen at
commit 99671e1 (runs/rtl_freeze.rst).

Every project check of `make signoff` passes except the top's floorplan check, which is open in
`signoff/pending`: the west region is 74.8% full after placement (68% with 5 points for repair
allowed), and the top's 25 chains hold up to 431 flops (400 allowed, within 10% of the lanes'
310). Run 20 (runs/chains_34.rst) tried 34 chains and a wider west region, and global route
overflowed in every build, so the RTL keeps 25 chains.

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit d433c30 with an
empty HOME in 31 minutes: 32 steps passed, 1 open as `signoff/pending` lists (the top's
floorplan check), none failed. Its layouts are built from scratch by the same flow as the
release build, and the commits after it change only documents.

Open:

- the top's west region and chain lengths, above;
- surviving mutants that sign-off still counts: the BIST guard release (lane 96), proved invisible
  under the top's guarantee, and the load unit's `unit_done` (top 103), proved invisible, both by
  `make prove-mutants` (tests/README.rst); the calendar's `cycle_odd` (top 10) is now caught by
  the hazards run;
- the top's own logic has no clock gates, behind the test controller's clock multiplexers.

Known weaknesses: chains at LMUL 1 run at about 53% of a row a cycle; in the shift analysis the
top's taps feed 22.0 mA a rail where the shift power draws 43.5 mA, for a reason not yet found
(doc/integration.rst).

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from the release build (runs/release_1.0.rst). Timing is at the
slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold over the
slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width | 32.0 (16.0 at 32-bit lanes; 32.0 at 64) | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.481 ns, hold +0.064 ns | lane's whole run, release build |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.184 ns, hold +0.039 ns | top's whole run, release build |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.180 ns, hold +0.062 ns in every mode | `make flat-timing` in OpenSTA, release build |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, release build |
| static IR drop, workload | 0.8% a level | lane 0.18%, top 0.34% (VDD) and 0.22% (VSS) | whole runs, release build |
| static IR drop, scan shift | 2% over both levels | VDD 0.38%, VSS 0.49% | `make ir-shift`, release build |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.38 ns at fast | `make check-stagger`, release build |
| capture alignment of the five groups | within 0.5 ns | 0.10 ns at slow | `make check-stagger`, release build |
| hold buffers | under 2% of cell area | lane 0.87%, top 0.30% | `make check-hold-buffers`, release build |
| scan chains | 400 flops at most, one group each, within 10% | top 25 of up to 431, lanes 12 of 310 to 311 (open) | floorplan check, release build |
| utilization | 62% in lanes, 68% in each top region | lane 65.4%, west region 74.8% (open), east strip 47.6% (set by the rotator's wires) | floorplan check, release build |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, release build |
| die | 7 mm2 at most, about 1.3:1 | 6.09 mm2, 1.30:1 | top's whole run, release build |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.1%, lane 99.7% and 98.1% | whole runs, release build |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 97% and 95%, lane 100% and 95% | release runs |
| cells | about 132,000 | 129,961 over both levels | top's whole run, release build |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size to GDS at both levels, the hand-off views, the early sign-off runs, equivalence, and the project's layout and netlist checks with their bad cases, in about 30 minutes on 8 threads |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | builds both levels to GDS and their views, runs the whole sign-off at both levels, then every project check (outside CI, about 100 minutes on 8 threads); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and a release then runs again with `SIGNOFF_FLAGS=--release` |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
