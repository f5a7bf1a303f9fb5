# Esker-VPU

This README describes release 1.4.1, built by run 29 from commit 4b202eb. The design is signed
off as a whole: a `make signoff` from a fresh clone of that commit, in an empty build folder, gave
SIGNOFF PASS at the lane and the top, passed every project check and exited 0, and `signoff run
--release` then passed at both levels on commit d415db8. Release 1.4.1 has release 1.4's layouts
(the same final DEFs) and a testbench that checks the ports in four states.

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits, built in IHP SG13G2 for a
155 MHz core clock. It executes RVV integer operations on 8, 16 and 32-bit elements for the
chip's RV32 core, and chains loads, arithmetic and stores through a sequencer that knows the
cycle on which every element group lands. The top, `esker_vpu`, holds the dispatch queue, the
chaining scheduler, the bank-port calendar, the load and store aligner, the AHB-Lite registers
and the test clock control, and four copies of one hardened lane partition, `vpu_lane`. Each
lane has four 64x64 SRAM register banks, an ALU, a three-stage multiply-accumulate pipe, a store
queue and a march BIST controller.

![The routed top of release 1.4, lanes stacked north to south](runs/final_esker_vpu.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## State

Version 1.4.1 (run 29, runs/release_1.4.1.rst). Both levels are closed and signed off from the
RTL, and the hand-off databases and views are those of `make signoff` (`build/LEVEL`, views by
`make views`). A `make signoff` from a fresh clone of commit 4b202eb with an empty build folder
gave SIGNOFF PASS at the lane (29 checks) and the top (30), passed every project check and exited
0 in 73 minutes. Its final DEFs equal release 1.4's (sha256 ff9cb766 for the lane, 6a0be29c for
the top), and its record left every figure of `runs/signoff.csv` unchanged.
`signoff run --release` in a fresh clone of commit d415db8, which adds the store-wait proof and its
CI steps, on the same build, passed at the top (31 checks, lock, levels and record among them) and
the lane (30).

Release 1.4.1 changes the testbench, its tests and documents only. The bench's copies of the
store and load port payloads, the TCM contents and the load return data are four-state, so that a
byte that the store unit leaves unknown no longer reads as changed (release 1.4's bench failed the
random run at seeds 8, 12, 14 and 18 in the simulator for that reason). The random run passes
seeds 1 to 200 on the RTL at 32-bit lanes, 1 to 50 at 64-bit lanes and 1 to 10 on each level's
final netlist (`make bench-seeds`, runs/bench_four_state.rst). The bench's clock periods and reset
length are plusargs. `make prove-store-wait` proves the invariant that puts the top's surviving
mutant 95 out of reach, and runs/lane_hold_buffers.rst traces the rise of the lane's hold cells
from release 1.3 to 1.4, with the fix for the next layout build.

Release 1.4 was the base-layer respin after release 1.3. The march table push, which release 1.3
made as an ECO on the routed top, is now in the RTL (rtl/ equals release 1.3's patched copy), and
its tests are the testbench's own. Both levels carry spare cells for metal-only changes: clusters
of 57 cells in the mix of release 1.3's change, 12 in the lane and 29 at the top, 1.9% and 1.7% of
the levels' standard-cell area, with tied inputs and open outputs (doc/plan.rst, section Floorplan;
runs/spare_cells.rst; the list is a hand-off view). The chip's integration does not change: the
outline, pin places and order, lane and SRAM places, channels and power grid equal release 1.3's
(`scripts/compare_floorplan.py`, 8 of 8 items at both levels). The equivalence checker proves both
levels' final netlists equal to the RTL, in CI and in `make signoff`. The testbench now kills top
mutants 29, 97 and 105 in its own runs. A fresh review of the spare-cell plan found ten faults, S1
to S10, each fixed or covered (doc/design_review.rst).

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 5ebf02a with an empty
HOME: 48 steps passed, none open, none failed, in 28 minutes against an aim of 30, and its final
DEFs equal run 28's. The commits after 5ebf02a change documents only. It builds both levels from an empty folder and
runs sign-off's quick set at both levels, equivalence, the early runs, every project check with
its bad cases, the random run at seeds 3 to 50, and the store-wait proof with its bad case beside
the main list.

Open:

- margins below release 1.3's figures, each with its cause in runs/release_1.4.rst: lane setup
  +0.535 ns (+0.565), top hold +0.058 ns (+0.071), stagger 2.27 ns (2.33), shift IR drop on VDD
  0.58% (0.49%), lane hold buffers 1.82% (1.09%). Each still meets its limit. The hold cells are
  traced in runs/lane_hold_buffers.rst: most of the rise is on the east SRAMs' data inputs, whose
  clock tap landed just under its 0.8 ns target, and the lane's input registers need cells only
  because every lane input is budgeted at 0 ns of hold. Its fixes (an input hold budget by port
  group, an SRAM clock tap never under its target) wait for the next layout build, as does any
  fix for the lane's setup or the top's hold.
- sign-off's mutants check still counts top mutant 95 as a survivor (19 of 20 in control, above
  its bar). The invariant that puts it out of reach is proved for the RTL of the scheduler and its
  load unit at both lane widths (`make prove-store-wait`, tests/cases/mutant_store_below_load), not
  for the mutant on the whole design. In the lane, survivor 96 is proved invisible under the top's
  guarantee (`make prove-mutants`).
- sign-off's bench step runs in Verilator, which has no unknown values; the four-state checks of
  the ports run in the simulator's targets only (`bench-width`, the bench cases, `bench-seeds-ci`).
  The netlist sweeps ran at 32-bit lanes only.
- the ECO stage's mapping of a change onto spare cells has not been written or run yet.

Known weaknesses: the table push waits a fixed 16 cycles for the lanes' reset, with no handshake;
chains at LMUL 1 run at about 53% of a row a cycle; with disjoint buffers the chain takes 16 cycles
at `LOAD_LEAD` 8 on 32-bit lanes, over the bound of 15 that holds at the reset value of 5; chains
whose store writes the load's own lines take 25 cycles at 32-bit lanes, for which the
specification gives no bound (doc/integration.rst).

The sign-off tool itself served every check; no item is open for a fault of the tool.

Releases and the commits that build them:

| release | commit | what it is |
|---|---|---|
| 1.4.1 | 4b202eb (d415db8 adds the store-wait proof and its CI steps; records in later commits) | release 1.4's layouts, the testbench in four states, run 29 |
| 1.4 | 9e89482 (record in later commits) | both levels from the RTL with the push and spare cells, run 28 |
| 1.3 | c84f9be | release 1.2's layouts and the ECO of the march table push on its top, run 26 |
| 1.2 | 2174ea7 | clock gates in the top's own logic, run 25 |
| 1.1 | 059da4a | store descriptor in three beats, 27 top chains, run 23 |
| 1.0 | 8c5c058 | first release, run 21 |

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from run 28, the release 1.4 build of commit 9e89482
(runs/release_1.4.rst), which run 29 (release 1.4.1, commit 4b202eb) reproduced with the same final
DEFs and the same figures. Timing is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of
setup uncertainty, and hold over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| march table read-back | every word read equals what the lanes run, after power-up and after either reset | holds in the bist, ahb_reset and scan runs on the RTL and the netlists; fails on release 1.2's AHB registers and on four faults of the push | bench, sign-off gatesim, `make bench-readback-bad`, `make bench-push-faults` |
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width, aligned buffers | 32.0 (16.0 at 32-bit lanes; 32.0 at 64, `make bench-width` in CI on ee22c08), an unaligned load costs one row slot an operation | bench `+test=workload`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 13 at 32-bit lanes (12 at 64) | bench `+test=workload` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.535 ns, hold +0.112 ns | lane's whole run, run 28 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.152 ns, hold +0.058 ns | top's whole run, run 28 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.164 ns, hold +0.080 ns, every mode at slow and fast | `make flat-timing` in OpenSTA, run 28 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, run 28 |
| static IR drop, workload | 0.8% a level | lane 0.20% (VDD) and 0.17% (VSS), top 0.25% and 0.17% | whole runs, run 28 |
| static IR drop, scan shift | 2% over both levels | VDD 0.58%, VSS 0.42% | `make ir-shift`, run 28 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.27 ns at fast | `make check-stagger`, run 28 |
| capture alignment of the five groups | within 0.5 ns | 0.16 ns | `make check-stagger`, run 28 |
| hold buffers | under 2% of cell area | lane 1.82%, top 0.98%, spares left out | `make check-hold-buffers`, run 28 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 394, lanes 10 of 372 to 373; spare flops on none | floorplan check, run 28 |
| utilization | 62% in lanes, 68% in each top region | lane 66.4% with spares (65.5% without), west region 68.0% (67.2%), east strip set by the rotator's wires | floorplan check, run 28 |
| spare cells | at most 2% of each level's standard-cell area | lane 1.86%, top 1.65% of the final layout (lane 1.96% of its placed cells) | flow's spare reports and floorplan check, run 28 |
| outline, pins, macros, grid | equal to release 1.3's | equal at both levels, 8 of 8 items | `scripts/compare_floorplan.py`, run 28 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 28 |
| die | 7 mm2 at most, about 1.3:1 | 6.11 mm2, 1.30:1 | top's whole run, run 28 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.1%, lane 99.7% and 98.1% | whole runs, run 28 |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 100% and 95%, lane 100% and 95% | whole runs, run 28 |
| cells | about 132,000 | 123,901 at synthesis (lanes 4 x 17,810, top 52,661), spares not counted; 115,125 logic cells by sign-off's count | sign-off's size figures, run 28 |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size to GDS at both levels, equivalence of both levels' final netlists with the RTL, the hand-off views, the early sign-off runs, and the project's layout, netlist and bench checks with their bad cases, on 8 threads |
| `make synth`, `make place`, `make gds` | the flow by stage, lane first; each stage reruns only when the contents of its inputs change |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | builds both levels to GDS and their views, runs the whole sign-off at the lane and the top, then every project check, equivalence among them (outside CI, about 80 minutes on 8 threads); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and a release then runs again with `SIGNOFF_FLAGS=--release` |
| `make views` | the hand-off views of both levels in `build/views/`, the list of spare cells among them |
| `make compare-floorplan RELEASE_DEFS="LANE TOP"` | the final DEFs' outline, rows, tracks, macros, regions, blockages, pins and power grid against a release's |
| `make chain-lists`, `make check-chains` | the scan chain lists in `chains/` from the final DEF of both levels, and the check that they still match it |
| `make bench-readback-bad`, `make bench-push-faults`, `make sim-mutants`, `make check-store-wait` | testbench runs that must fail: on release 1.2's AHB registers, on four faults of the push, on each mutant that the bench kills; and the guard behind mutant 95 |
| `make bench-store-hold-bad` | the random run on two faults of the store port that change unstrobed bytes of a stalled beat, which must fail the hold check |
| `make bench-seeds SEED_FIRST=1 SEED_LAST=200 BENCH_WIDTH=32`, `make bench-seeds-netlist`, `make bench-seeds-lane-netlist` | the random run over a range of seeds on the RTL, on the final netlists of both levels, or on the lane's final netlist in the RTL top, in parallel; fails on any failed seed and lists it |
| `make prove-store-wait`, `make prove-store-wait-bad` | the proof of the store-wait invariant behind the top's mutant 95 (about 3 minutes; `STORE_WAIT_WIDTH=64` for the other width), and the same proof from the second place, which must fail |
| `make spare-pictures` | each level's placement with its spare clusters framed, in `runs/` |
| `make eco`, `make eco-equiv`, `make eco-checks` | the ECO stage for the next change to a routed top, from patches in `eco/` (empty now; eco/README.rst) |
| `make count-width` | cells, registers and clock gates of each level at both lane widths, and the width nearer 132,000 cells |
| `make placement-growth` | the area that placement adds to the top's regions, by kind of repair and by buffer tree |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
