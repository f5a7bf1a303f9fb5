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

The design is not signed off. The RTL, the testbench and the flow are at full size, and both
levels reach GDS with no router violation. One whole `signoff run` has been made at each level.
The lane failed only on port buffers, on gate simulation from the all-ones start state and on
the missing record of its figures (runs/lane_signoff_1.rst). The top failed structure,
crossings, electrical, slack, clocks, LVS, gate simulation and IR drop, and its DRC had not
finished when this was written (runs/top_signoff_1.rst). Every such miss is listed in `signoff/pending` with its cause.

Closed: the specification and its review, the protocol models (`make model`), the bench on the
RTL (11 runs, all passing, mutants and coverage above their bars at both levels), the
throughput and latency targets, the constraints of the four modes at both levels, the flow
through GDS at both levels, equivalence of both routed netlists with the RTL, the floorplan
check, the stagger check, the hold-buffer check, flat timing, and the scan, reset and BIST
simulations on the netlists.

Since those runs the flow buffers every port and aligns the five capture clocks (run 14,
runs/port_buffers.rst), which closed the port-buffer misses, the shift stagger and flat timing.

Open: the top's other sign-off misses above; IR drop in scan shift, which has not been
run; the cell count, which is 55% over the estimate (runs/trial_synthesis.rst); `LANE_WIDTH` of 32, which is not implemented; the
hand-off views of the top. The RTL is not frozen.

## Targets

The bench figures are from commit 3a954c0. The layout figures are from run 14 of the flow
(commit d0004c5) with sign-off's electrical and slack checks on it, from the top's whole
sign-off run on run 13 (commit e3fbd3c), and from the lane's earlier whole sign-off run on the
same lane RTL, as the last column names. Timing is at the slow corner, 1.08 V
and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold also at the fast corner.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle at 64-bit lanes | 32.0 | bench `+test=workload` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 12 | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.002 ns, hold +0.105 ns | runs/port_buffers.rst, run 14 |
| setup, top, func and bist | 0 ns or better | -0.579 ns on the store descriptor | runs/port_buffers.rst, run 14 |
| hold, top, shift | 0 ns or better | -12.1 ns on paths between groups | runs/port_buffers.rst, run 14 |
| setup and hold, flat across the hierarchy, after routing | 0 ns or better | setup +0.031 ns, hold +0.057 ns | `make flat-timing`, run 14 |
| router DRC | none | 0 at both levels | runs/README.rst, run 13 |
| sign-off DRC and LVS, lane | clean | clean | runs/lane_signoff_1.rst |
| static IR drop, workload | 0.8% a level | lane 0.10%, top 1.87% | the two sign-off runs |
| static IR drop, scan shift | 2% over both levels | not run | |
| shift stagger | 2 ns between groups at every corner | 2.30 ns at fast, 5.11 ns at slow | `make check-stagger`, run 14 |
| capture alignment of the five groups | aligned | 0.08 ns apart at slow | `make check-stagger`, run 14 |
| hold buffers | under 2% of cell area | lane 0.22%, top 0.23% | `make check-hold-buffers`, run 13 |
| scan chains | 400 flops at most, one group each, within 10% | top 25 of 372 to 390, lanes 12 of 379 to 380 | floorplan check, run 13 |
| utilization | 62% in lanes, 68% over the top's own regions | lane 64.8%, top 71.5% after placement and repair | floorplan check, run 13 |
| channels between lanes | 30 um at most | 27.7 to 28.1 um | floorplan check, run 13 |
| cells | about 132,000 | 204,782 at synthesis | runs/trial_synthesis.rst |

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
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the flow at full size as far as it goes, the early sign-off runs, the floorplan check, flat timing and equivalence |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off at both levels (outside CI) |

Run records and layout pictures are in [runs/](runs/README.rst).
