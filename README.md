# Esker-VPU

This README describes release 1.3, whose top is the ECO's database of run 26. The design is
signed off as a whole: a `make signoff` from a fresh clone of commit 65817db, in an empty build
folder, rebuilt release 1.2's layouts bit for bit, built the ECO on its top, gave SIGNOFF PASS at
the lane, at release 1.2's top and at the ECO's top, passed every project check and exited 0.

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits, built in IHP SG13G2 for a
155 MHz core clock. It executes RVV integer operations on 8, 16 and 32-bit elements for the
chip's RV32 core, and chains loads, arithmetic and stores through a sequencer that knows the
cycle on which every element group lands. The top, `esker_vpu`, holds the dispatch queue, the
chaining scheduler, the bank-port calendar, the load and store aligner, the AHB-Lite registers
and the test clock control, and four copies of one hardened lane partition, `vpu_lane`. Each
lane has four 64x64 SRAM register banks, an ALU, a three-stage multiply-accumulate pipe, a store
queue and a march BIST controller.

![The routed top after the ECO of release 1.3, lanes stacked north to south](runs/final_esker_vpu_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## State

Version 1.3 (run 26). The hand-off database of the top is the ECO's (`build/eco/esker_vpu`, views
by `make eco-views`); the lane's is release 1.2's, which the ECO leaves alone. A `make signoff`
from a fresh clone of commit 65817db with an empty build folder gave SIGNOFF PASS at the lane (29
checks), at release 1.2's top (30) and at the ECO's top (31, with its frozen table), passed every
project check on both tops and exited 0, in 128 minutes (runs/release_1.3.rst).

Release 1.3 makes the march table read back what the lanes run. A core reset sets the AHB
registers' copy of the table to March C-, and the core side writes the same table to the four lanes
before it takes an AHB request, so a BIST can also start after any core reset without a table write
(doc/plan.rst, section Memory BIST). The block was signed off, so the change is an ECO on the routed
top of release 1.2 (runs/eco_march_readback.rst): the RTL, testbench, model and build scripts of
release 1.2 are unchanged and rebuild its layouts bit for bit, the RTL and test changes are patches
in `eco/` that make applies to a copy, and a scripted stage copies the changed registers' cones
from the synthesis of the patched RTL into the routed top: 154 cells added, 47 removed, none
resized, 488 nets rerouted, no start cell moved. The equivalence checker proves the ECO's netlist
equal to the patched RTL. The ECO has its own sign-off configuration, `signoff/esker_vpu_eco.toml`,
with the top's limits and a `[frozen]` table against release 1.2's final DEF. Timing, power and IR
drop moved by less than 0.2 mW and 0.002 points (table in the ECO's record). A fresh review of the
change found no fault in the RTL and eight findings, W1 to W8, each fixed (doc/design_review.rst).

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 983a7c9 with an empty
HOME: 48 steps passed, none open, none failed, in 28 minutes against an aim of 30. It builds both
levels from an empty folder, checks that they are release 1.2's, takes the ECO through its detailed
route and equivalence, and runs the layout checks on the ECO's layout. The commits after 983a7c9
change documents, the recorded figures and a make rule for the ECO's picture.

Open:

- surviving mutants that sign-off still counts: at the top 29, 95, 97 and 105, which a directed
  bench of the project's own kills (`make sim-mutants`, also run by hand on the patched sources),
  and in the lane 96, proved invisible under the top's guarantee (`make prove-mutants`,
  tests/README.rst).
- no `--release` run of the ECO's configuration was made; its figures are recorded in
  runs/signoff.csv.

Known weaknesses: the ECO is not metal-only, since release 1.2's layout had no spare cells (the
flow now puts them in, runs/spare_cells.rst); the table push waits a fixed 16 cycles for the
lanes' reset, with no handshake; the frozen check's exception names
the whole AHB register module; chains at LMUL 1 run at about 53% of a row a cycle; with disjoint
buffers the chain takes 16 cycles at `LOAD_LEAD` 8 on 32-bit lanes, over the bound of 15 that holds
at the reset value of 5; chains whose store writes the load's own lines take 25 cycles at 32-bit
lanes, for which the specification gives no bound; the scan shift IR drop on VSS is 0.67% of the
supply, a third of its limit (doc/integration.rst, runs/release_1.2.rst).

The sign-off tool itself served every check; no item is open for a fault of the tool.

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from the release 1.3 build (runs 25 and 26, runs/release_1.3.rst): the lane's from its run 25 layout, the top's from the ECO's layout of run 26. Timing
is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of setup uncertainty, and hold
over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| march table read-back | every word read equals what the lanes run, after power-up and after either reset | holds in the bist, ahb_reset and scan runs on the patched RTL and the ECO's netlist; fails on release 1.2's RTL | bench, sign-off gatesim, `make eco-bench-bad`, run 26 |
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width | 32.0 (16.0 at 32-bit lanes; 32.0 at 64) | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.565 ns, hold +0.093 ns | lane's whole run, run 25 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.144 ns, hold +0.071 ns | the ECO's whole run, run 26 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.149 ns, hold +0.035 ns, every mode at slow and fast | `make eco-flat-timing` in OpenSTA, run 26 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, runs 25 and 26 |
| static IR drop, workload | 0.8% a level | lane 0.20%, top 0.29% (VDD) and 0.20% (VSS) | whole runs, runs 25 and 26 |
| static IR drop, scan shift | 2% over both levels | VDD 0.49%, VSS 0.67% | `make eco-ir-shift`, run 26 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.33 ns at fast | `make eco-check-stagger`, run 26 |
| capture alignment of the five groups | within 0.5 ns | 0.16 ns | `make eco-check-stagger`, run 26 |
| hold buffers | under 2% of cell area | lane 1.09%, top 0.83% | `make eco-check-hold-buffers`, run 26 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 399, lanes 10 of 372 to 373 | floorplan check, run 26 |
| utilization | 62% in lanes, 68% in each top region | lane 65.5%, west region 66.9%, east strip 41.4% (set by the rotator's wires) | floorplan check, run 25 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 25 |
| die | 7 mm2 at most, about 1.3:1 | 6.11 mm2, 1.30:1 | top's whole run, run 25 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.1% (patched RTL), lane 99.7% and 98.1% | whole runs, runs 25 and 26 |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 96.7% and 85% (patched RTL), lane 100% and 95% | whole runs, runs 25 and 26 |
| cells | about 132,000 | 123,942 at synthesis of release 1.2 (`make count-width`); 115,125 logic cells by sign-off's count after the ECO | `make count-width`, the ECO's whole run, run 26 |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at the lane and on the ECO's patched RTL (lock, design and bench at release 1.2's top), the flow at full size to GDS at both levels, the check that they are release 1.2's, the ECO through its detailed route and equivalence, the hand-off views, the early sign-off runs, equivalence, and the project's layout and netlist checks on the ECO's layout with their bad cases, on 8 threads |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | builds both levels of release 1.2 to GDS and their views, then the ECO, runs the whole sign-off at the lane, at release 1.2's top and at the ECO's top, then every project check on release 1.2's layouts and on the ECO's (outside CI, about 130 minutes on 8 threads); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and a release then runs again with `SIGNOFF_FLAGS=--release` |
| `make eco`, `make eco-equiv` | the ECO: the patches of `eco/` applied to a copy, its synthesis, the cones into the routed top, fill and GDS in `build/eco/esker_vpu`, and the equivalence check against the patched RTL |
| `make eco-checks`, `make eco-views` | every project check on the ECO's layout and netlists, and the hand-off views from the ECO's database |
| `make eco-bench`, `make eco-bench-bad`, `make eco-bench-faults` | the patched testbench on the patched RTL, its read-back runs on release 1.2's RTL and on four faults of the push, each of which must fail |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make count-width` | cells, registers and clock gates of each level at both lane widths, and the width nearer 132,000 cells |
| `make placement-growth` | the area that placement adds to the top's regions, by kind of repair and by buffer tree |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
