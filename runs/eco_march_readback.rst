Run 26: the march table's read-back, as an ECO on release 1.2
=============================================================

In release 1.2 each lane's march table had no reset, while its read-back copy in the AHB
registers reset to 0 with the core domain. After a core reset every ``MARCH`` word read 0 while
the four lanes kept, and would run, their old table, so software that checked the table by reading
it back was misled. The block was signed off, so the fix is an ECO on the routed database of
release 1.2: the RTL, the tests and the scripts that build the release stay as they are, and the
change is a patch that make applies to a copy.

The change
----------

A core reset now sets the copy to March C- (entries 0 to 5, 0 in the rest), and the core side of
the AHB registers then writes the same table to the four lanes before it takes an AHB request
(``eco/march_readback_rtl.patch``, specification section Memory BIST). Three ways were weighed:

- A copy that keeps its words through a core reset, as the lanes' tables do, fails after
  power-up: the copy and the four tables come up with unrelated contents.
- The same copy written to the lanes after each core reset holds after power-up too, but the push
  needs a 16-to-1 multiplexer of 16 bits beside the read path (about 200 cells) and all 256 flops
  of the copy lose their reset, a tie cell and a reroute each.
- March C- set in the copy by the reset and pushed to the lanes needs no multiplexer: the push
  data is a constant of the push counter. Only the 16 bits of the copy that reset to 1 change, and
  synthesis holds them in complement with an inverter on each side. It also leaves a table that a
  BIST can run after every reset without a write.

We took the third. The push waits 16 cycles, since the lanes leave reset two cycles after the AHB
registers, then writes one entry a cycle, and requests wait until it has ended (edge 34 after the
reset pin rises).

The ECO stage
-------------

``make eco`` synthesizes the patched copy with the release's script and constraints
(``eco-synth``), and ``scripts/eco_cones.py`` compares the module ``vpu_ahb_regs`` of the two
syntheses. It copies the fan-in cone of each register that ``eco/march_readback.registers`` names
from the patched synthesis into an edit script, maps every leaf to the layout's net (a register's
output, or an instance output or port through the loads that it has in the release's synthesis,
since auto names differ between the two), and finds the registers that synthesis now holds in
complement. ``flow/eco.tcl`` applies it to the release's ``6_1_fill.odb``:

#. fillers out, incremental global route opened
#. cones in, and the 16 complement bits turned (inverter at D, inverter from Q to the old net,
   scan path onto the flop's own output)
#. the 6 push flops added, on leaves of the ungated core clock, the reset and the scan enable
   next to their sibling ``all_done_last``, and stitched after it in its chain
#. the 20 ``cfg_table`` registers, which the patched synthesis clocks without a gate: the 16 of
   ``cfg_table_data`` keep ``clockgate$_33`` and ``$_34``, which clock nothing else, with their
   enables tied high, and the 4 of ``cfg_table_addr`` leave ``clockgate$_35``, which also clocks
   ``load_lead``, for leaves of the ungated clock
#. the new loads of a net over the fanout limit behind a buffer of their own
#. cells that drive nothing any more removed, until none is left
#. new cells at the centre of what they connect to, legalized with every start cell locked
#. wires of each touched net destroyed, incremental global route closed, detailed route
#. extraction at each corner, and the router's repair only where timing misses (it did not)
#. fill, final DEF and GDS as in the flow, chain list and the files that the checks read

The change is not metal-only. The layout holds no spare cells, and the change needs 6 flops and
about 145 gates.

Five builds
-----------

The first build routed clean and the equivalence checker proved it, but a sign-off run on it
found two faults.
Fifteen nets had partial parasitics, because the new flops were named ``push_count[0]...`` where
the layout keeps names from Verilog as ``push_count\[0\]...``, so sign-off could not match
their nets. And ``request_word[1]`` drove 9 pins after the cones took it as a leaf. New names are
escaped now, and the new loads of a net over the fanout limit go behind a buffer of their own
(2 nets in this ECO).

The second build moved all 20 ``cfg_table`` registers to leaves of the ungated clock, up to 8 on
a leaf of ``sg13g2_buf_2``, and sign-off's clock slew read 191 ps at the typical corner on 16 of
their clock pins, against 150 ps. A leaf now takes no more sinks than the fullest leaf of its
parent in the start (4 here), a copy of the leaf buffer comes next while the parent has room, and
only then one sink more. Gates whose every register changes stay in the tree with their enable
tied high, which keeps 16 of the 20 registers where they were. A third build, with 5 sinks a leaf
and the new flops placed by their data, read 159 ps. The new flops now sit next to their clock
leaf.

A fourth build kept the 4 ``cfg_table_addr`` registers on ``clockgate$_35`` and opened the gate
also when one of them changes. The equivalence checker refuted it: ``load_lead`` on the same gate
relies on the gate for its hold, so it took the stale request's data. That build is not kept.

The fifth build is the one below. The floorplan check, which now runs on the ECO's routed layout
as well as on the placed layouts, failed once on it, on ``u_lane1_111827``: the tie cell of lane
1's ``lane_id[0]``, which the repair after placement put into the channel in release 1.2's routed
top and which the check of the placed layout never saw. The check now lets a tie cell whose loads
are all lane pins stand in a channel, beside repeaters and antenna diodes.

Results
-------

The figures are from ``make signoff`` in a fresh clone of commit 65817db with an empty build
folder (``release_1.3.rst``). It rebuilt release 1.2's final DEFs bit for bit (sha256 004cca72
for the lane and cdaca5de for the top, ``make eco-check-start``), and the ECO's final DEF
(4dcd7df6) equals that of the working build. Before is release 1.2's top as that run's whole
sign-off read it, after is the ECO's top in its own configuration. The project's checks ran on
both.

The ECO stage's own report::

   eco: 4 of the 7 registers behind u_core/u_regs/clockgate$_35 move to the ungated clock
   eco: u_core/u_regs/clockgate$_33 stays, enabled, for its 8 registers
   eco: u_core/u_regs/clockgate$_34 stays, enabled, for its 8 registers
   eco: 2 nets over the fanout limit split
   eco: 154 cells added, 47 removed, 290 nets touched
   eco: 0 violations, 0 wiring faults, 0 unrouted, setup 0.149 ns, hold 0.061 ns, judged pass

Sign-off's frozen check against release 1.2's final DEF::

   PASS  frozen       7 of 7 items passed, 244 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 11 changes
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=154 cells_removed=47 cells_resized=0 cells_moved=0 nets_rerouted=488

Ports, pins, pin order and the outline are unchanged, no start cell moved, and the 47 removed
cells and the 11 changes of the clock tree (4 ``cfg_table_addr`` registers moved, 6 push flops
and one copy of a leaf buffer added) all lie in ``u_core.u_regs``, the one name under
``except``. The router touched 488 nets where the ECO stage rerouted 290: it also moves
neighbours of the new wires. The goals bound the figures from the patch (comments of
``signoff/esker_vpu_eco.toml``): at most 160 cells added, 116 removed, none resized and 645 nets
rerouted.

=============================================== ======================== ========================
figure                                          release 1.2 (run 25)     ECO (run 26)
=============================================== ======================== ========================
setup, sign-off, every mode and corner          +0.144 ns                +0.144 ns
hold, sign-off, every mode and corner           +0.071 ns                +0.071 ns
flat timing, func and bist, setup at slow       +0.149 ns                +0.149 ns
flat timing, func and bist, hold at fast        +0.060 ns                +0.060 ns
flat timing, shift and capture, hold at fast    +0.035 ns                +0.035 ns
power at the workload                           227.24 mW                227.37 mW
static IR drop at the workload, VDD and VSS     0.286%, 0.200%           0.286%, 0.201%
static IR drop in shift, both levels            VDD 0.486%, VSS 0.668%   VDD 0.488%, VSS 0.667%
clock slew, worst pin                           104.3 ps                 105.0 ps
shift stagger, smallest gap; capture skew       2.33 ns; 0.16 ns         2.33 ns; 0.16 ns
hold buffers, top                               0.83%                    0.83%
scan chains of the top                          27 of 372 to 393 flops   27 of 372 to 399 flops
west region after routing                       --                       67.5%
registers / logic cells / placed cells          10,530 / 49,030 / 65,605 10,536 / 49,233 / 65,712
cell area                                       1,194,770 um2            1,195,940 um2
wire length / vias                              4,338,633 um / 555,188   4,349,237 um / 557,089
mutants, all and control                        96.7%, 85%               96.7%, 85%
coverage, lines and branches                    99.79%, 99.13%           99.79%, 99.13%
=============================================== ======================== ========================

The mutant draw at the top is the same (survivors 29, 95, 97 and 105), and ``make sim-mutants``
run by hand in the ECO's tree of patched sources kills all four there too. The equivalence checker
proves the ECO's final netlist equal to the patched RTL (``make eco-equiv``), and sign-off's
``equiv`` and ``rtl`` checks pass against the patched synthesis and RTL. The testbench with the
new read-back checks passes on the patched RTL and in sign-off's gate simulation of both the
patched synthesis and the ECO's netlist (``gatesim`` 24 of 24), and its bist and ahb_reset runs
fail on release 1.2's RTL (``make eco-bench-bad``) and on four faults of the push
(``make eco-bench-faults``). The BIST and scan shift simulations and the four-state reset check
pass on the ECO's netlists and the patched RTL (``make eco-sims``).

What was run
------------

The five builds were made in the working build folder. The last one was then made again by
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
65817db with an empty build folder, which also ran the whole sign-off at the lane, at release
1.2's top and at the ECO's top, the project's checks on release 1.2's layouts and then on the
ECO's (``make eco-checks``), and exited 0 in 128 minutes (``release_1.3.rst``).

Not run: the stricter antenna deck of the kit (section closing of the sign-off tool's notes) on
the ECO's GDS; sign-off's ``antenna`` check passes on the routed wires. No ``--release`` run was
made on the ECO's configuration.

Open
----

- The change is not metal-only, since the layout has no spare cells.
- The push waits 16 cycles where 1 would do, and it rests on the lanes leaving reset within them,
  without a handshake. The tests would show a longer lane reset as lost entries.
- After a fabric reset a transfer in the first two ``fabric_clk`` cycles is answered OKAY and
  ignored, as in release 1.2, so a table read there does not return the table. The integration
  notes tell software to leave the slave alone for those cycles.
- The frozen check's exception names the whole module ``u_core.u_regs``, so a start cell moved
  there would not be seen by it. The ECO stage locks every start cell around legalization, and
  sign-off found no moved cell (``cells_moved`` 0).
- ``make sim-mutants`` on the patched sources was run by hand, and is not yet a target of its own.
