# Esker-VPU

This README describes release 1.5, built by run 32 from commit 8d99de8. The design is signed
off as a whole: a `make signoff` from a fresh clone of that commit, in an empty build folder, gave
SIGNOFF PASS at the lane and the top, passed every project check and exited 0. Release 1.5 mends
memory order across the top of the address space, in-place and unaligned chains and the reset
crossing of the AHB handshake, and feeds the top from the chip's five taps a rail alone, through
supply buses in wider north and south margins.

Esker-VPU is a four-lane RISC-V vector unit with a VLEN of 2048 bits, built in IHP SG13G2 for a
155 MHz core clock. It executes RVV integer operations on 8, 16 and 32-bit elements for the
chip's RV32 core, and chains loads, arithmetic and stores through a sequencer that knows the
cycle on which every element group lands. The top, `esker_vpu`, holds the dispatch queue, the
chaining scheduler, the bank-port calendar, the load and store aligner, the AHB-Lite registers
and the test clock control, and four copies of one hardened lane partition, `vpu_lane`. Each
lane has four 64x64 SRAM register banks, an ALU, a three-stage multiply-accumulate pipe, a store
queue and a march BIST controller.

![The routed top of release 1.5, lanes stacked north to south, supply buses in the north and south margins](runs/final_esker_vpu.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## State

Version 1.5 (run 32, runs/release_1.5.rst). Both levels are closed and signed off from the RTL,
and the hand-off databases and views are those of `make signoff` (`build/LEVEL`, views by `make
views`). A `make signoff` from a fresh clone of commit 8d99de8 with an empty build folder gave
SIGNOFF PASS at the lane (29 checks) and the top (30), passed every project check and exited 0 in
97 minutes. Its final DEFs are sha256 72e880de for the lane and d18f3584 for the top, and its
record is `runs/signoff.csv`. `signoff run --release` on that build, in a clone of commit 0887def,
passed at the lane (30 checks, the record 19 of 19) and the top (31, the record 25 of 25 among them). The commits after
8d99de8 change documents, records and two comments of the grid script.

Release 1.5 mends four faults of release 1.4.1's RTL and measures two figures as the requirements
state them:

- memory order: a unit-stride access that wraps past the top of the address space is ordered
  against every line, as a strided one is (release 1.4.1 read stale lines or overwrote a load's
  lines in the cases of the run record);
- stores over their own load's lines: a store trails the load's pops on the calendar instead of
  waiting for the load's last request, so the in-place chain (y = y + a x) takes at most 15
  cycles and runs at 16 int8 MACs a cycle at 32-bit lanes, as disjoint buffers do (25 to 137
  cycles and 11.1 to 14.4 MACs before);
- unaligned chains: a stored result leaves the lane one cycle sooner at 32-bit lanes, so a chain
  whose store spills a beat takes at most 15 cycles (16 before); the aligned chain takes 12;
- AHB handshake: a reset of one domain can no longer split an access in the other; each end is
  cleared only by its own reset and takes the other as a synchronous clear, and the request
  payload is copied into the core domain as it arrives. Sign-off's crossing entries are narrowed
  to what their reasons cover, so that the crossings check fails on release 1.4.1's netlist and
  passes on release 1.5's;
- supply: both IR analyses of the top take the chip's five taps a rail as their only sources
  (before, every strap end was a source). The grid needed TopMetal1 buses along the north and
  south edges for that, which made the die 249.48 um taller (2821.44 x 2415.42 um, 6.81 mm2,
  1.17:1);
- the chain latency figure is the worst over every load and store offset within a line, spilled
  beats included, and over in-place chains, counted for each store beat from the last load beat
  that holds one of its bytes.

Each fault has a test in the testbench that fails on release 1.4.1 (`make bench-order-bad` runs
them on release 1.4.1's RTL). The lane's outline is frozen at release 1.3's size, and the pins
keep their places along their edges, moved with the core and the north edge.

CI (`bash .ci/run`, which runs `make ci`) passed on a fresh clone of commit 9c823ef with an empty
HOME: 50 steps passed, none open, none failed, in 43 minutes against an aim of 30, beside a
`--release` run of the lane on the same machine (the slowest steps were sign-off's quick set at
the top, 9 minutes, and at the lane, 6). The commits after 9c823ef change documents and records
only. It builds both levels from an empty folder and
runs sign-off's quick set at both levels, equivalence, the early runs, every project check with
its bad cases, the random run at seeds 3 to 50, and the store-wait proof with its bad case beside
the main list.

Open:

- the outline is 1.17:1 against the planned "about 1.3:1": the supply buses need 136.08 um at
  the north and south edges, and a die of at most 7 mm2 cannot keep 1.3:1 at that height. The
  chip's integration changes with it (doc/integration.rst, section Outline).
- the unaligned chain with a spilled store beat meets the bound of 15 cycles exactly at
  `LOAD_LEAD` = L + 3, with no cycle to spare, and exceeds it at a larger `LOAD_LEAD`. A chain whose
  store starts on its load's last line waits for the load's last request by the order rule (13 and
  125 cycles at LMUL 1 and 8 at 32-bit lanes); the bench prints it and leaves it out of the figure.
- the crossings check does not see the response side of the AHB fault (a core reset clearing the
  response under the fabric side's capture), and the second checks of the handshake (one edge of
  synchronizer skew) rest on an argument, not on a test (runs/release_1.5.rst).
- the store-wait proof covers the old invariant of the scheduler (no unit-stride load open in the
  third or fourth place when a store moves); the store unit's order gate and the start bound that
  keeps it from deadlocking are checked in simulation only (the guard's port check in every run,
  `make check-store-order-bad`).
- sign-off's bench step runs in Verilator, which has no unknown values; the four-state checks of
  the ports run in the simulator's targets only. On release 1.5's netlists the random run passed
  seeds 1 to 10 on each level's final netlist, at 32-bit lanes only.
- hold margins below release 1.4's: top +0.022 ns (fast corner, shift and capture), lane
  +0.073 ns; both meet sign-off's 0 ns, and the paths were not traced for this release.
- the ECO stage's mapping of a change onto spare cells has not been written or run yet.

Known weaknesses: the table push waits a fixed 16 cycles for the lanes' reset, with no handshake;
chains at LMUL 1 run at about 53% of a row a cycle; the offset sweep of the chain figure uses one
length at LMUL 2; a store held back by the order check stays in the start unit and holds later
operations back.

The sign-off tool itself served every check; no item is open for a fault of the tool.

Releases and the commits that build them:

| release | commit | what it is |
|---|---|---|
| 1.5 | 8d99de8 (records in later commits) | wrap order, in-place and spilling chains, AHB reset crossing, five-tap supply with edge buses, run 32 |
| 1.4.1 | 4b202eb (d415db8 adds the store-wait proof and its CI steps; records in later commits) | release 1.4's layouts, the testbench in four states, run 29 |
| 1.4 | 9e89482 (record in later commits) | both levels from the RTL with the push and spare cells, run 28 |
| 1.3 | c84f9be | release 1.2's layouts and the ECO of the march table push on its top, run 26 |
| 1.2 | 2174ea7 | clock gates in the top's own logic, run 25 |
| 1.1 | 059da4a | store descriptor in three beats, 27 top chains, run 23 |
| 1.0 | 8c5c058 | first release, run 21 |

## Targets

Bench figures are from sign-off's bench step at 32 bits and from `make bench-width` at 64 bits.
Layout and sign-off figures are from run 32, the release 1.5 build of commit 8d99de8
(runs/release_1.5.rst). Timing is at the slow corner, 1.08 V and 125 C, with 5% OCV and 200 ps of
setup uncertainty, and hold over the slow, typical and fast corners.

| target | specification | measured | from |
|---|---|---|---|
| memory order | a load after a store to one of its lines, and a store after a load from one of its lines, in the order of the interface's section Memory order, addresses modulo 2^32 | holds line by line at the ports in every run, wrapping cases A, B and the short form among them; release 1.4.1 fails them | bench (hazards, random), `make bench-order-bad` |
| march table read-back | every word read equals what the lanes run, after power-up and after either reset | holds in the bist, ahb_reset and scan runs on the RTL and the netlists; fails on release 1.2's AHB registers and on four faults of the push | bench, sign-off gatesim, `make bench-readback-bad`, `make bench-push-faults` |
| throughput of the chained load, vmacc.vx and store | 31.9 int8 MACs a cycle per 64 bits of lane width, aligned buffers | 32.0 (16.0 at 32-bit lanes; 32.0 at 64), an unaligned load costs one row slot an operation; in place 32.0 at LMUL 2 and 8 | bench `+test=workload` and `+test=shared_lines`, sign-off bench step and `make bench-width` |
| load element group to its stored vmacc.vx result | 15 cycles at most | 15 at 32-bit lanes (14 at 64), the worst over every load and store offset and over in-place chains at LMUL 1 to 8, counted for each store beat; 12 with aligned, disjoint buffers | bench `+test=shared_lines` (`chain_latency_cycles`), sign-off's goal |
| setup and hold, lane, every mode and corner | 0 ns or better | setup +0.508 ns, hold +0.073 ns | lane's whole run, run 32 |
| setup and hold, top, every mode and corner | 0 ns or better | setup +0.141 ns, hold +0.022 ns | top's whole run, run 32 |
| setup and hold, flat across the hierarchy | 0 ns or better | setup +0.166 ns, hold +0.049 ns, every mode at slow and fast | `make flat-timing` in OpenSTA, run 32 |
| sign-off DRC, LVS and antennas | clean | clean at both levels | whole runs, run 32 |
| static IR drop, workload | 0.8% a level, the chip's five taps a rail as the only sources at the top | lane 0.20% (VDD) and 0.24% (VSS), top 0.76% and 0.68% | whole runs, run 32 |
| static IR drop, scan shift | 2% over both levels | VDD 0.50%, VSS 0.58%, from the five taps a rail | `make ir-shift`, run 32 |
| shift stagger | 2 ns between any edges of different groups at every corner | 2.18 ns at fast | `make check-stagger`, run 32 |
| capture alignment of the five groups | within 0.5 ns | 0.22 ns | `make check-stagger`, run 32 |
| hold buffers | under 2% of cell area | lane 0.80%, top 0.88%, spares left out | `make check-hold-buffers`, run 32 |
| scan chains | 400 flops at most, one group each, within 10% | top 27 of 372 to 398, lanes 10 of 372 to 373; spare flops on none | floorplan check, run 32 |
| utilization | 62% in lanes, 68% in each top region | lane 66.3% with spares (65.5% without), west region 68.9% (68.1%), east strip set by the rotator's wires | floorplan check, run 32 |
| spare cells | at most 2% of each level's standard-cell area | lane 1.96%, top 1.64% of the placed cells | floorplan check, run 32 |
| channels between lanes | 30 um at most | 28.1 um | floorplan check, run 32 |
| die | 7 mm2 at most, about 1.3:1 | 6.81 mm2, 1.17:1 (open: the supply buses' margins) | top's whole run, run 32 |
| coverage, RTL | 90% of lines and branches | top 99.8% and 99.2%, lane 99.7% and 98.1% | whole runs, run 32 |
| mutants, RTL | 85% of 30, 70% of 20 in control | top 100% and 100%, lane 100% and 95% (survivor 96 proved invisible, `make prove-mutants`) | whole runs, run 32 |
| cells | about 132,000 | 124,650 at synthesis (lanes 4 x 17,833, top 53,318), spares not counted; 116,735 logic cells by sign-off's count | sign-off's size figures, run 32 |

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
