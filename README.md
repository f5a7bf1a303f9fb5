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

The design is not signed off. The RTL, the testbench and the flow are at full size. The lane
reaches GDS. The top is placed, its clock tree is built and it meets timing at global route,
but global route still overflows at the edges of the lane column, so it is not yet routed.
No whole `signoff run` has been made at either level, so no sign-off figure exists yet.

Closed: the specification, the protocol models (`make model`), the bench on the RTL with the
throughput and latency targets met, the constraints of the four modes at both levels, the flow
through GDS for the lane, the floorplan check and flat timing across the hierarchy.

Open: routing of the top; the whole sign-off at both levels (power, IR drop, DRC, LVS,
equivalence, gate simulation, coverage); the project's own checks that need the final layout
(stagger, shift simulation, BIST on the netlists, hold-buffer area, shift IR drop, clock slew);
the cell count, which is 55% over the estimate (see below); `LANE_WIDTH` of 32, which is not
implemented; the hand-off views of the top. Every miss that CI would fail on is listed in
`signoff/pending`.

## Targets

Figures are from commit bdc4db5 for the bench and ceb9d5c for the layout, as named in the last
column. Timing is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup
uncertainty.

| target | specification | measured | from |
|---|---|---|---|
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle at 64-bit lanes | 32.0 | bench `+test=workload` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 12 | bench `+test=workload` |
| setup, func and bist, lane | 0 ns or better | +0.48 ns after detailed route | runs, run 3 |
| hold, lane (slow and fast) | 0 ns or better | +0.03 ns after detailed route | runs, run 3 |
| setup, func and bist, top | 0 ns or better | +0.24 ns at global route | runs, run 3 |
| setup, flat across the hierarchy | 0 ns or better | +0.179 ns at global route | runs, run 3 |
| router DRC, lane | none | 0 | runs, run 3 |
| global route overflow, top | none | 5,045 places | runs, run 3 |
| utilization | 62% in lanes, 68% over the top's own regions | 64% and 72.1% after placement | runs, run 3 |
| channels between lanes | 30 um at most | 27.7 to 28.1 um | floorplan check, run 3 |
| shift stagger | 2 ns between groups at every corner | not measured on the layout | |
| hold buffers | under 2% of cell area | not measured | |
| scan chains | 400 flops at most, one group each, within 10% | not measured on the final layout | |
| static IR drop, workload | 0.8% a level | not run | |
| static IR drop, scan shift | 2% over both levels | not run | |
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
