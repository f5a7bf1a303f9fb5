# Esker-VPU

This README describes release 1.6, built by run 39 from commit 7aecd94. The design is signed
off as a whole: a `make signoff` from a fresh clone of that commit, in an empty build folder, gave
SIGNOFF PASS at the lane and the top, passed every project check and exited 0.

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits, built in IHP SG13G2 for a
155 MHz core clock. It executes RVV integer operations on 8, 16 and 32-bit elements for the
chip's RV32 core, and chains loads, arithmetic and stores through a sequencer that knows the
cycle on which every element group lands. The top, `esker_vpu`, holds the dispatch queue, the
chaining scheduler, the bank-port calendar, the load and store aligner, the AHB-Lite registers
and the test clock control, and four copies of one hardened lane partition, `vpu_lane`. Each
lane has four 64x64 SRAM register banks, an ALU, a three-stage multiply-accumulate pipe, a store
queue and a march BIST controller.

![The routed top of release 1.6, lanes stacked north to south, supply buses in the north and south margins](runs/final_esker_vpu.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## State

Version 1.6 (run 39, runs/release_1.6.rst). Both levels are closed and signed off from the RTL,
and the hand-off databases and views are those of `make signoff` (`build/LEVEL`, views by `make
views`). A `make signoff` from a fresh clone of commit 7aecd94 with an empty build folder gave
SIGNOFF PASS at the lane (29 checks) and the top (30), passed every project check and exited 0 in
109 minutes. Its final DEFs are sha256 4b53c009 for the lane and 06572de3 for the top, and its
record is `runs/signoff.csv`. The commits after 7aecd94 change documents and records only.
`signoff run --release` on that build, in a clone of commit 34052c0, passed at the lane (30 checks,
the record 19 of 19) and the top (31, the record 25 of 25 among them).

Release 1.6 meets and measures these points of the requirements as follows:

- A store after a unit-stride load from some of its lines holds each beat at the store port
  until the load's request for the beat's line has been accepted, and sends it in the next cycle.
  The store starts with the result bypass wherever the order rule allows it, so a chain whose
  store starts up to 8 lines above its load takes at most 15 cycles at 32-bit lanes (12 up to 6
  lines), and the rule holds for every line under any stall pattern of the TCM.
- The chain latency figure is the worst over every load and store offset within a line, over
  in-place chains and over chains whose store starts whole lines above its load, at LMUL 1 to 8,
  counted for each store beat, over every chain that the order rule (with the load's own request
  times and the port's one beat a cycle) allows at 15 cycles or fewer. It is 15 at 32 and at
  64-bit lanes.
- The die is 2916.96 x 2226.42 um (6.49 mm2, 1.31:1, long side west to east) with one 29 um
  TopMetal1 supply bus a rail in 71.82 um north and south margins, and both IR analyses of the top
  take the chip's five taps a rail as their only sources, within 1.2% at the top and 0.4% in each
  lane. The lane is shaped 4.0:1 for that outline, at 1959.84 x 498.96 um.

The first point has tests in the testbench that fail on release 1.5 (`make bench-chain-bad` runs
them on release 1.5's RTL). The lane's and the top's sizes are set in the flow's settings, so that
the outline and pins hold when the cell area changes with the RTL.

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 34052c0 with an empty
HOME: 53 steps passed, none open, none failed, in 49 minutes against an aim of 30, beside the
`--release` runs of both levels on the same machine. The commits after 34052c0 change documents
and records only. It builds both levels from an empty folder and runs sign-off's quick set at both
levels, equivalence, the early runs, every project check with its bad cases, `bench-width` at
64-bit lanes, the chain figure over all offset pairs, the random run at seeds 3 to 50, and the
store-wait proof with its bad case beside the main list.

Open:

- the unaligned chain with a spilled store beat meets the bound of 15 cycles exactly at
  `LOAD_LEAD` = L + 3, with no cycle to spare, and exceeds it at a larger `LOAD_LEAD`. A chain
  whose store starts more than 8 lines above its load (32-bit lanes) waits longer than 15 cycles
  by the order rule itself, and is left out of the figure, as are six chains at 64-bit lanes
  (k = 16, three offset pairs at LMUL 4 and 8) whose spilled beat follows a beat held to 15 cycles
  by its request.
- the crossings check does not see the response side of the AHB fault (a core reset clearing the
  response under the fabric side's capture), and the second checks of the handshake (one edge of
  synchronizer skew) rest on an argument, not on a test (runs/release_1.5.rst).
- the store-wait proof covers the old invariant of the scheduler (no unit-stride load open in the
  third or fourth place when a store moves). The store unit's order gate and the start bound that
  keeps it from deadlocking are checked in simulation only (the guard's port check in every run,
  the stall rounds of the shared_lines run, `make check-store-order-bad`,
  `make bench-chain-stalls-bad`); the bound's deadlock margin (2 lines at `LOAD_LEAD` 1 by the
  specification's derivation) was measured in sweeps outside the repository. The memory ports
  protocol model (`make model`) still models the order rule as a start check on the pops, and was
  not run for this release.
- a store that shares lines with two or more earlier loads waits for all but the youngest in full;
  what that costs was not measured.
- sign-off's bench step runs in Verilator, which has no unknown values; the four-state checks of
  the ports run in the simulator's targets only. The random run on release 1.6's netlists was not
  run (release 1.5's passed seeds 1 to 10 on each level's final netlist).
- margins close to their limits, each met and none traced further: top hold +0.032 ns (fast
  corner, capture, `ld_data` into lane 0), the capture alignment of the five scan groups 0.47 ns
  against 0.5 at the slow corner, since the lane's root buffer clocks the lanes about 0.2 ns later,
  and the lane's hold buffers 1.89% of its cell area against 2%.
- the ECO stage's mapping of a change onto spare cells has not been written or run yet.

Known weaknesses: the table push waits a fixed 16 cycles for the lanes' reset, with no handshake;
chains at LMUL 1 run at about 53% of a row a cycle; the sweep over every load and store offset
within a line uses one length at LMUL 2; a store held back by the order check stays in
the start unit and holds later operations back; some of the top's own scan chains hold
400 flops, the limit, so a change that adds flops to the top needs another chain.

The sign-off tool itself served every check; no item is open for a fault of the tool.

Releases and the commits that build them:

| release | commit | what it is |
|---|---|---|
| 1.6 | 7aecd94 (records in later commits) | store order gate at the port, chain figure over stores above their load, 1.31:1 outline with a 4.0:1 lane, run 39 |
| 1.5 | 8d99de8 (records in later commits) | wrap order, in-place and spilling chains, AHB reset crossing, five-tap supply with edge buses, run 32 |
| 1.4.1 | 4b202eb (d415db8 adds the store-wait proof and its CI steps; records in later commits) | release 1.4's layouts, the testbench in four states, run 29 |
| 1.4 | 9e89482 (record in later commits) | both levels from the RTL with the push and spare cells, run 28 |
| 1.3 | c84f9be | release 1.2's layouts and the ECO of the march table push on its top, run 26 |
| 1.2 | 2174ea7 | clock gates in the top's own logic, run 25 |
| 1.1 | 059da4a | store descriptor in three beats, 27 top chains, run 23 |
| 1.0 | 8c5c058 | first release, run 21 |

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from run 39, the release 1.6 build of commit 7aecd94
(runs/release_1.6.rst). Timing is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of
setup uncertainty, and hold over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| memory order | a load after a store to one of its lines, and a store after a load from one of its lines, in the order of the interface's section Memory order, addresses modulo 2^32 | holds line by line at the ports in every run, under random TCM stalls among them; release 1.4.1 fails the wrapping cases, and a store gate fed by offered instead of accepted requests fails the stall rounds | bench (hazards, random, shared_lines), `make bench-order-bad`, `make bench-chain-stalls-bad` |
| march table read-back | every word read equals what the lanes run, after power-up and after either reset | holds in the bist, ahb_reset and scan runs on the RTL and the netlists; fails on release 1.2's AHB registers and on four faults of the push | bench, sign-off gatesim, `make bench-readback-bad`, `make bench-push-faults` |
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width, aligned buffers | 32.0 (16.0 at 32-bit lanes; 32.0 at 64), an unaligned load costs one row slot an operation; in place 32.0 at LMUL 2 and 8 | bench `+test=workload` and `+test=shared_lines`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 15 at 32 and at 64-bit lanes, the worst over every load and store offset, in-place chains and stores up to 8 lines (17 at 64-bit lanes) above their load at LMUL 1 to 8, counted for each store beat where the order rule allows 15; 12 with aligned, disjoint buffers; release 1.5 gives 29 | bench `+test=shared_lines` (`chain_latency_cycles`), sign-off's goal, `make bench-chain-bad` |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.557 ns, hold +0.054 ns | lane's whole run, run 39 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.117 ns, hold +0.032 ns | top's whole run, run 39 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.162 ns, hold +0.068 ns, every mode at slow and fast | `make flat-timing` in OpenSTA, run 39 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, run 39 |
| static IR drop, workload | 1.2% at the top and 0.4% in each lane, the chip's five taps a rail as the only sources at the top | lane 0.28% (VDD) and 0.21% (VSS), top 0.81% and 0.77% | whole runs, run 39 |
| static IR drop, scan shift | 2% over both levels | VDD 0.48%, VSS 0.51%, from the five taps a rail | `make ir-shift`, run 39 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.21 ns at fast | `make check-stagger`, run 39 |
| capture alignment of the five groups | within 0.5 ns | 0.47 ns at slow (0.22 at fast) | `make check-stagger`, run 39 |
| hold buffers | under 2% of cell area | lane 1.89%, top 0.93%, spares left out | `make check-hold-buffers`, run 39 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 400, lanes 10 of 372 to 373; spare flops on none | floorplan check, run 39 |
| utilization | 62% in lanes, 68% in each top region | lane 66.4% with spares (65.5% without), west region 68.7% (67.9%), east strip set by the rotator's wires | floorplan check, run 39 |
| spare cells | at most 2% of each level's standard-cell area | lane 1.96%, top 1.59% of the placed cells | floorplan check, run 39 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 39 |
| lane die | 978,000 um2 at most | 977,882 um2 (1959.84 x 498.96 um) | lane's whole run, run 39 |
| die | 7 mm2 at most, about 1.3:1 | 6.49 mm2, 2916.96 x 2226.42 um, 1.31:1 | top's whole run, run 39 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.2%, lane 99.7% and 98.1% | whole runs, run 39 |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 100% and 100%, lane 100% and 95% (survivor 96 proved invisible, `make prove-mutants`) | whole runs, run 39 |
| cells | about 132,000 | 126,579 at synthesis (lanes 4 x 17,833, top 55,247), spares not counted; 118,233 logic cells by sign-off's count | sign-off's size figures, run 39 |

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
| `make bench-readback-bad`, `make bench-push-faults`, `make sim-mutants`, `make check-store-wait` | testbench runs that must fail: on release 1.2's AHB registers, on four faults of the push, on each mutant that the bench kills; and the store-wait guard, with its port check of store order, in every run |
| `make bench-chain-bad`, `make bench-chain-stalls-bad`, `make bench-chain-offsets` | the shared_lines run on release 1.5's RTL, which must fail the chains with the store above the load; on a store gate fed by offered instead of accepted requests, which must fail the stall rounds; and the chain figure over all 1,024 offset pairs |
| `make bench-order-bad`, `make check-store-order-bad` | the hazards and shared_lines runs on release 1.4.1's RTL, which must fail on the order and chain checks, and on a store unit that sends its beats without waiting for its load's requests, which must fire the guard's order check |
| `make bench-store-hold-bad` | the random run on two faults of the store port that change unstrobed bytes of a stalled beat, which must fail the hold check |
| `make bench-seeds SEED_FIRST=1 SEED_LAST=200 BENCH_WIDTH=32`, `make bench-seeds-netlist`, `make bench-seeds-lane-netlist` | the random run over a range of seeds on the RTL, on the final netlists of both levels, or on the lane's final netlist in the RTL top, in parallel; fails on any failed seed and lists it |
| `make prove-store-wait`, `make prove-store-wait-bad` | the proof of the store-wait invariant behind the top's mutant 95 (about 3 minutes; `STORE_WAIT_WIDTH=64` for the other width), and the same proof from the second place, which must fail |
| `make spare-pictures` | each level's placement with its spare clusters framed, in `runs/` |
| `make eco`, `make eco-equiv`, `make eco-checks` | the ECO stage for the next change to a routed top, from patches in `eco/` (empty now; eco/README.rst) |
| `make count-width` | cells, registers and clock gates of each level at both lane widths, and the width nearer 132,000 cells |
| `make placement-growth` | the area that placement adds to the top's regions, by kind of repair and by buffer tree |
| `make ir-maps`, `make tap-currents` | maps of the static IR drop of both levels at the workload and in shift in `runs/`, and the current of each supply tap, for the integration notes |

Run records and layout pictures are in [runs/](runs/README.rst).
