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

The lane `vpu_lane` is signed off: its whole `signoff run` ends in SIGNOFF PASS (28 checks, run
on commit 81e5408, whose lane RTL is that of the freeze), and its figures are recorded in
`runs/signoff.csv`. The top `esker_vpu` is not signed off. Its whole run on run 16 of the flow
(commit 81034cc) ends in SIGNOFF OPEN with 29 checks passed, DRC, LVS and slack in every mode
and corner among them, and one open: the static IR drop at the workload, 1.37% on VDD and 1.57%
on VSS against 0.8% (runs/top_signoff_2.rst). The power grid of run 17 runs the top's
TopMetal2 straps north to south over the lanes' TopMetal1 straps, and its checks of the grid
read 0.39% and 0.34% at the top and 0.19% in the lane (runs/top_grid.rst). No whole run has
been made on run 17, and its top routes only on the top netlist of run 16.

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 81034cc with an empty
HOME in 30 minutes, 26 steps passed and none open, and the layouts it built are identical to the
ones that the whole runs judged (the same final DEF at both levels).

The RTL is frozen at commit 5384cbf (runs/rtl_freeze.rst). Every change after it is in the
bench, the constraints, the flow or the documents.

Closed: the specification and its review, the protocol models (`make model`), the bench on the
RTL (11 runs, all passing, coverage and mutants above their bars at both levels), the
throughput and latency targets, the constraints of the four modes at both levels, the flow
through GDS and the hand-off views at both levels, timing at both levels in every mode and
corner at sign-off and flat across the hierarchy, equivalence of both routed netlists with the
RTL, the floorplan, stagger and hold-buffer checks, the static IR drop in scan shift, and the
scan, reset and BIST simulations on the final netlists.

Open:

- the top's static IR drop at the workload (above), and with it the top's SIGNOFF PASS;
- the cell count, 55% over the estimate (runs/trial_synthesis.rst). `LANE_WIDTH` 32 is
  implemented and passes the testbench, but has not been synthesized yet, and the top's flow
  needs the lane instances without their parameter first (specification, Open items).

Known weaknesses: the top's setup slack at sign-off is +0.009 ns, on the store rotator's paths
from the lanes' store data; flat timing takes its port budgets from the mean clock arrival of
all registers, the lanes' included, where sign-off takes the top's own, and once read -0.036 ns
on `st_ready` where the top's own timing had +0.169 ns; two control mutants survive at the top
(the scheduler's vd read counter, judged redundant, and the load unit's done flag, undecided);
chains at LMUL 1 run at about 53% of a row a cycle.

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

The bench figures are from the whole sign-off runs of both levels. The layout figures are from
run 16 of the flow (commit 81034cc), judged by the whole sign-off run of each level and by the
project's checks on the same build, as the last column names. Timing is at the slow corner,
1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold also at the typical and
fast corners, in func, bist, shift and capture.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle at 64-bit lanes | 32.0 | bench `+test=workload`, both whole runs |
| load element group to its stored vmacc.vx result | 15 cycles at most | 12 | bench `+test=workload`, both whole runs |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.475 ns, hold +0.053 ns | lane whole run (runs/signoff.csv) |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.009 ns (func, slow), hold +0.057 ns (shift and capture, fast) | top whole run (runs/top_signoff_2.rst) |
| setup and hold, flat across the hierarchy, after routing | 0 ns or better | setup +0.112 ns, hold +0.092 ns | `make flat-timing`, run 16 |
| sign-off DRC and LVS | clean | clean at both levels | both whole runs |
| static IR drop, workload | 0.8% a level | lane 0.19%, top 0.39% on VDD and 0.34% on VSS | `signoff run --only power,ir`, run 18 (runs/top_grid.rst) |
| static IR drop, scan shift | 2% over both levels | VDD 0.56%, VSS 0.53% (lane 0.16% and 0.18%, top 0.40% and 0.35%) | `make ir-shift`, run 18 |
| shift stagger | 2 ns between any rising or falling edges of different groups at every corner | three slots of at most two groups with 11-cell taps, 2.41 ns at fast and 2.70 ns at slow estimated from run 16 (open until a layout with them is built); run 16 itself, with two slots, misses on falling edges (0.37 ns at typical) | `make check-stagger`, run 16 |
| capture alignment of the five groups | aligned | 0.13 ns apart at slow | `make check-stagger`, run 16 |
| hold buffers | under 2% of cell area | lane 1.56%, top 0.53% | `make check-hold-buffers`, run 16 |
| scan chains | 400 flops at most, one group each, within 10% | top 25 of 372 to 390, lanes 12 of 379 to 380 | floorplan check, run 16 |
| utilization | 62% in lanes, 68% over the top's own regions | lane 64.8%, top 72.8% over its regions after placement and repair (west 82.6%, east 45.6%); the check takes 2 points under and 5 over the target, for the repairs | floorplan check, run 16 |
| channels between lanes | 30 um at most | 28.0 um | floorplan check, run 16 |
| coverage, RTL | 90% of lines and branches | lines 99.9%, branches 99.2% (top) | top whole run |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (top) | top whole run |
| cells | about 132,000 | 205,018 at synthesis (4 x 36,336 in the lanes, 59,674 in the top), 189,243 logic cells as sign-off counts them | lane and top whole runs |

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
