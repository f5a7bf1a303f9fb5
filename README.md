# Esker-VPU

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

Version: the resized design (RTL frozen again at commit 99671e1). The lane is signed off, the top
is not. The figures
below are from run 19, the build of `make ci` on commit 72eb774, whose layouts equal those of
the landing commit, and from the sign-off runs named in each row.

The design was resized after the first full pass. `LANE_WIDTH` is now 32, the width whose whole
design comes nearest the requirements' 132,000 cells (139,815 at synthesis against 167,219 at
64 bits, runs/trial_synthesis.rst), and both widths pass every testbench run. Synthesis infers
clock gates on the kit's gate, with their test enable on `scan_en` (runs/clock_gating.rst). The
shift stagger uses three slots of at most two groups, so that falling edges are also 2 ns apart.
The top's grid carries the taps' current north and south on TopMetal2 over the lanes
(runs/top_grid.rst), and each top region is sized on its own cells. The die is 2811.36 x
2165.94 um (6.09 mm2, 1.30:1), within the die plan's 7 mm2 (runs/rtl_freeze.rst).

Sign-off on the resized design:

- `vpu_lane` is signed off on the resized design: its whole `signoff run` on the layout of run
  19 ends in SIGNOFF PASS (28 checks, run with `--record` on the layout of commit 72eb774 and the
  lane's sign-off configuration of this commit, which differs only in the allowance below), with setup +0.481 ns, hold +0.064 ns and a workload IR drop of 0.18%
  (runs/lane_signoff_2.rst, figures in `runs/signoff.csv`). A first whole run on the same layout
  had failed structure, on the late-write flag that 32-bit lanes do not read, which the
  configuration now allows with its reason.
- `esker_vpu`: no whole run yet. Sign-off's lock, design, bench, mutant and coverage checks pass
  at both levels. The top's workload IR drop with the lanes counted read 0.39% on VDD and 0.34%
  on VSS on the evaluation layout of run 18 (a partial run with the lanes' power written into a
  copy of the configuration), not on run 19.

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 5527bc9 with an
empty HOME in 33 minutes: 31 steps passed, 2 open as `signoff/pending` lists, none failed. Its
layouts are those of run 19 (the same final DEF at both levels), on which the lane's whole run
signed off. The flow reaches GDS at both levels with no router violation (lane +0.06 ns setup
and +0.04 ns hold after routing, top +0.13 ns and +0.08 ns). The two open steps: the stagger
check misses on capture skew (0.52 ns at slow against 0.5 ns), and the floorplan check on the
top's west region (74.8% after placement) and on chain lengths (310 to 431 flops, since the
chain counts were sized on the first synthesis).

Open:

- the top's whole sign-off run on the resized design, and with it the top's SIGNOFF PASS;
- the capture alignment of the top's group clock to the gated lanes, the chain counts (about 28
  at the top and 10 a lane), and the west region's size;
- the cell count, 6% over 132,000, all of it in the top's own logic, which gets no clock gates
  behind the test controller's clock multiplexers (runs/trial_synthesis.rst);
- surviving mutants without a test: at the top 10 (calendar `cycle_odd`), 20 (slot C gate
  enable) and 93 (ALU `freeze`), in the lane 95 (ALU `freeze`) and 96 (BIST guard release).
  Mutant 103 at the top (the load unit's `unit_done`) is proved invisible by `make
  prove-mutants`, and the earlier survivor of the scheduler's vd read counter is killed by the
  hazards run.

Known weaknesses: flat timing still runs in func and bist only, since the lanes' test-port
reference is a module pin; the flow's test-mode hold reads about 0.09 ns better than sign-off's;
chains at LMUL 1 run at about 53% of a row a cycle.

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

Bench figures are from sign-off's bench step on the frozen RTL at 32 bits, and from `make
bench-width` at 64 bits. Layout figures are from run 19 (`make ci` on commit 72eb774) and from
the lane's whole sign-off run on its layout, as the last column names. Timing is at the slow
corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold also at the
typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width | 32.0 (16.0 at 32-bit lanes; 32.0 at 64) | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.481 ns, hold +0.064 ns, 84 of 84 items | lane whole run on run 19 (runs/signoff.csv) |
| setup and hold, top, after routing | 0 ns or better | setup +0.13 ns, hold +0.08 ns (flow); no sign-off run | run 19 |
| setup and hold, flat across the hierarchy, after routing | 0 ns or better | setup +0.341 ns, hold +0.182 ns (func and bist) | `make flat-timing`, run 19 |
| sign-off DRC and LVS | clean | lane clean; top not run | lane whole run on run 19 |
| static IR drop, workload | 0.8% a level | lane 0.18%; top 0.39% on VDD and 0.34% on VSS on run 18, not run on 19 | lane whole run on run 19; runs/top_grid.rst |
| static IR drop, scan shift | 2% over both levels | VDD 0.36%, VSS 0.40% (lane 0.17% and 0.19%, top 0.19% and 0.21%) | `make ir-shift`, run 19 |
| shift stagger | 2 ns between any rising or falling edges of different groups at every corner | 2.37 ns at fast, 2.62 ns at slow | `make check-stagger`, run 19 |
| capture alignment of the five groups | within 0.5 ns | 0.52 ns at slow (open) | `make check-stagger`, run 19 |
| hold buffers | under 2% of cell area | lane 0.87%, top 0.31% | `make check-hold-buffers`, run 19 |
| scan chains | 400 flops at most, one group each, within 10% | top 25 of up to 431, lanes 12 of 310 to 311 (open) | floorplan check, run 19 |
| utilization | 62% in lanes, 68% in each top region | lane 65.4%, west region 74.8% (open), east strip 47.6% (set by the rotator's wires) | floorplan check, run 19 |
| channels between lanes | 30 um at most | 28.0 um | floorplan check, run 19 |
| die | 7 mm2 at most, about 1.3:1 | 6.09 mm2, 1.30:1 | floorplan, run 19 |
| coverage and mutants, RTL | 90% of lines and branches; 85% of 30, 70% of 20 in control | passing at both levels (survivors above) | sign-off's quick runs on commit 72eb774 |
| cells | about 132,000 | 139,815 at synthesis (4 x 17,853 in the lanes, 68,403 in the top) | runs/trial_synthesis.rst |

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
| `make signoff` | builds both levels to GDS and their views, runs the whole sign-off at both levels, then every project check (outside CI, about 90 minutes) |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
