Esker-VPU integration notes
===========================

Esker-VPU comes to the chip as one hard block, ``esker_vpu``, with four
placed copies of the lane partition ``vpu_lane`` inside. It sits with the RV32
core and the TCM's read port on its west side, the TCM's write side on its
east side and the fabric on its north side. Inside, the four lanes form a
column between a west region of 501.12 um and an east strip of 175.68 um,
and the outline is 3095.52 x 2317.14 um in the layout of run 13. The
floorplan script derives these sizes from each synthesis, so they are not
final before the design is frozen. The behaviour at the ports is specified in
"Esker-VPU interface", and the timing, resets and test modes in "Esker-VPU
specification".

Pins
----

Every pin of a group sits on one edge of the block. The pins on the west and
east edges are on Metal3, and those on the north edge on Metal2, above the
west region (within 511 um of the north-west corner in run 13).

====== ============================================== =========== ===========
edge   pins                                           clock       outside
====== ============================================== =========== ===========
west   ``core_clk``, ``core_rst_n``, ``disp_*``,      core_clk    2.6 ns
       ``ldq_*``, ``ldr_*``
east   ``st_valid``, ``st_ready``, ``st_addr``,       core_clk    3.2 ns
       ``st_data``, ``st_strb``
north  ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``    fabric_clk  6.0 ns
north  ``scan_clk``, ``scan_en``, ``test_mode``,      scan groups 10 ns
       ``scan_in``, ``scan_out``
====== ============================================== =========== ===========

The last column is the time that the block's constraints leave to the chip
outside it, as input and output delay, with 0 ns as the minimum. An input must
arrive at its pin within that time after the clock edge, and an output leaves
that much of the period to the logic outside. The constraints drive every input from a ``sg13g2_buf_4`` and
load the outputs with 20 fF, and the store outputs with 40 fF because they
cross a channel to the write side. In the test modes every pin is timed at
10 ns against the scan clock of the group it belongs to.

Clocks
------

====================== ========= ==================================================
clock                  period    relation
====================== ========= ==================================================
``core_clk``           6.45 ns   the clock of the core's dispatch port and the TCM
``fabric_clk``         13.33 ns  asynchronous to ``core_clk``, no phase relation
``scan_clk``           20 ns     from a pad, only with ``test_mode`` high
====================== ========= ==================================================

Dispatch, load and store are synchronous to ``core_clk``, so the core and the
TCM must run on the same clock as the block, with no crossing at these ports.
The block handles the crossing between ``fabric_clk`` and ``core_clk`` itself.
``scan_clk`` must be held low whenever ``test_mode`` is low. The group clock
muxes inside are plain muxes, so ``test_mode`` may change only while
``core_clk``, ``fabric_clk`` and ``scan_clk`` are all stopped low.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time, alone or together, with no relation to the clocks. The block
synchronizes their release itself. Each must be held low for at least 16
``fabric_clk`` cycles (214 ns), the minimum in the specification's reset
table. The block needs no order between them.

The TCM's port logic must be reset by the same ``core_rst_n``. After a core
reset the block owes no store beats and expects no load returns, and it opens
``ldr_ready`` again one cycle after it leaves reset. A return still pending in
the TCM at that point would be taken as the beat of a new request.

After ``core_rst_n`` rises, ``disp_ready`` and ``ldr_ready`` first go high at
the third ``core_clk`` edge. A core reset clears vl, ``vtype``, the status
flags, ``RETIRED`` and ``LOAD_LEAD`` (back to 5). The vector registers are
undefined after a core reset in mid-traffic, and the march table in the lanes
keeps its old contents while its read-back copy shows 0. Software must
therefore set ``LOAD_LEAD`` and rewrite the march table after a core reset.

After ``fabric_rst_n`` rises, the fabric must leave the block unaddressed for
two ``fabric_clk`` cycles, in which the slave still takes no transfer but
answers OKAY. Core-domain registers answer ERROR until about the fourth
``fabric_clk`` edge after either reset rises, so a driver can poll ``STATUS``
until it answers OKAY.

The flops hold scan data after a test, and every reset synchronizer, those in
the lanes and the store unit included, is bypassed in test mode. To leave test
mode, hold both resets low, stop the clocks low, set ``test_mode`` to 0, start
the functional clocks and then release the resets.

TCM ports
---------

The block assumes a TCM that:

* returns one beat for each accepted load request, in request order, with
  the whole 32-byte line at ``ldq_addr``
* keeps a beat on ``ldr_valid`` until ``ldr_ready`` takes it
* writes the bytes of each accepted store beat that ``st_strb`` marks, in the
  order in which the beats are accepted
* gives each read request the memory as it stands when the request is
  accepted, with every store beat accepted in an earlier cycle and none
  accepted later

Both addresses are line addresses, with bits 4:0 zero. ``ldq_ready`` and
``st_ready`` may be low at any time. A load return that comes late freezes the
whole unit until it arrives, and a held store port fills the lane store queues
and freezes it in the same way, so back-pressure costs throughput but never
data.

``LOAD_LEAD`` sets how many beats the block may have requested and not yet
taken from its return FIFO. Let L be the TCM's latency, the number of
``core_clk`` cycles from the cycle in which a request is accepted to the cycle
in which its beat is accepted (L = 2 when the beat arrives two cycles after
its request). A request then holds its place for L + 3 cycles, so a load runs
at one beat a cycle when ``LOAD_LEAD`` is at least L + 3. Each beat then waits
``LOAD_LEAD - L - 1`` cycles in the FIFO. Set ``LOAD_LEAD`` to L + 3, which
gives the two cycles of FIFO wait that the 12-cycle chain of the
specification counts on:

========= ===========
L         LOAD_LEAD
========= ===========
1         4
2         5 (reset)
3         6
4         7
5         8
========= ===========

Each step above L + 3 adds a cycle to the chain latency, and the bound of 15
cycles leaves three such steps. A larger value can absorb a TCM latency that
varies. Each step below L + 3 costs throughput, and a load then runs at
``LOAD_LEAD / (L + 3)`` beats a cycle. A TCM with L above 5 can't sustain one
beat a cycle, because ``LOAD_LEAD`` stops at 8.

AHB-Lite
--------

The slave decodes ``haddr[7:0]`` only, so the fabric selects its 256-byte
window with ``ahb_hsel``. Accesses are single 32-bit transfers. Fabric-domain
registers answer with no wait states and core-domain registers with 5 to 7,
as the interface specification gives.

A memory BIST runs over AHB while the unit is idle: write the march table at
``MARCH0..15``, write ``BIST_CTRL`` with bit 0 and the backgrounds, wait for
``STATUS[4]``, then read ``STATUS[11:8]`` and, for a failing lane, its
``BIST_FAILn``. Dispatch stays closed while the BIST runs.

Test
----

The block has five scan groups, the top and the four lanes, each with its own
group clock. ``scan_in`` and ``scan_out`` are 73 bits wide. They carry the
top's 25 chains (``SCAN_CHAINS_TOP``) on their low bits and then 12 chains
(``SCAN_CHAINS_LANE``) for each lane, lane 0 first. The scan-in and scan-out
bits of one chain need not have the same index. The chain lists give each
chain's ports, its length and its flops in order from scan-in. The lane's list
holds for all four lanes, with its ports offset as above. With ``test_mode``
high the reset pins drive the flops directly, and the tester holds them.

The tester must follow this protocol:

* ``test_mode`` stays high through shift and capture.
* ``scan_en`` changes only after ``scan_clk`` has been low for a full period.
* A shift bit takes three ``scan_clk`` pulses. The first pulse after
  ``scan_en`` rises shifts slot A (lane 0 and lane 2), the second slot B
  (lane 1 and lane 3) and the third slot C (the top). A chain of n flops takes
  3n pulses to load.
* ``scan_clk`` is high for half of its 20 ns period. A longer or shorter high
  time moves the falling edges of the groups onto each other's rising edges.
* Capture is one pulse with ``scan_en`` low, with one idle period on each side.

Each group samples ``scan_in`` and changes ``scan_out`` only on its own slot's
pulse, at its own time after that pulse's pad edge, because the second lane
of slots A and B takes its clock through a delay line. The chains of lane 1,
for example, sample on the second pulse of each shift bit, so their
``scan_in`` bits may move on to the next bit right after that pulse, while
the top's chains still wait for the third.

The stagger check (``make check-stagger``) gives each group's windows at
every corner, in ns from the pad edge of the group's own pulse. ``scan_in``
may change anywhere in the drive window, which runs from a little after the
group's previous sampling pulse (three periods, or 60 ns, earlier) to a
little after the pad edge of the pulse that samples it, because the group
clock arrives late. ``scan_out`` may be strobed anywhere in the strobe window
after the pulse that launches it, which ends a little after the group's next
pulse. The windows follow the layout, so the tester program takes them from
the check on the final layout.

The block's own checks of the test logic are the scan shift simulation of
every chain of the netlists at both levels, the stagger check and the BIST
simulation on the final netlists. They are described with their results in
"Esker-VPU checks and benches".

In test mode the SRAMs are disabled and their capture flops take the write
data, so shift and capture never touch the arrays. The arrays are tested by
the memory BIST.

Supply
------

The chip grid feeds the block through five taps per rail on TopMetal2, three
along the north edge and two along the south edge. The north taps are at a
quarter, a half and three quarters of the length of the northmost TopMetal2
stripe of the rail, and the south taps at a third and two thirds of the
southmost one. The block's static IR analysis takes the taps as ideal
sources. Each level's own drop is held to 0.8% at the workload's power, which
is the specification's 2% at 1.25 times that power shared by the two levels,
and scan shift to 2% over both levels. The drop in the chip grid up to the
taps is outside these budgets.

The power grid script writes the tap positions to ``supply_taps.txt``. In
the layout of run 16 they are, in um from the die's lower left corner:

==== ============= =========== ==========
rail edge          x           y
==== ============= =========== ==========
VDD  north         775.08      2259.43
VDD  north         1545.08     2259.43
VDD  north         2315.08     2259.43
VDD  south         1025.08     93.91
VDD  south         2075.08     93.91
VSS  north         775.08      2298.10
VSS  north         1545.08     2298.10
VSS  north         2315.08     2298.10
VSS  south         1025.08     55.24
VSS  south         2075.08     55.24
==== ============= =========== ==========

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into ``build/views/LEVEL/`` from the
routed layouts, and ``make check-views`` checks that each is there and that the LEF and Liberty
of a level name the same pins. Nothing in ``build/`` is kept under version control.

============== ====================================== =============================================
view           file                                   contents
============== ====================================== =============================================
GDS            ``LEVEL.gds``                          the final layout, the top's with the lane's
                                                      merged in
LEF            ``LEVEL.lef``                          abstract of the routed layout
Liberty        ``LEVEL_slow.lib``, ``_typ``,          timing model in func, one corner a session,
               ``_fast``                              from an SDC without port drivers
netlist        ``LEVEL.v``                            routed netlist with the scan chains, without
                                                      fillers
SPEF           ``LEVEL_slow.spef``, ``_typ``,         extracted from the routed layout with the
               ``_fast``                              kit's rules (one model, so the three files
                                                      carry the same wires)
SDC            ``LEVEL_func.sdc``, ``_bist``,         each mode's three constraint files in the
               ``_shift``, ``_capture``               order below
============== ====================================== =============================================

The top is built on the lane's views of this folder, so the lane that the top's timing and
sign-off see is the routed lane. The flow also leaves the chain lists
(``build/LEVEL/scan_chains.txt``, one header line a chain with its index, scan input, scan
output and length, then its flops from scan-in) and the top's supply taps
(``build/esker_vpu/supply_taps.txt``, net, layer, and x and y in um).

The constraints of a mode are three files read in order: the clocks of the
mode's group, the mode's own file, and the ports of the group.

======== ========================== ================ =========================
mode     clocks                     mode             ports
======== ========================== ================ =========================
func     ``mission_clocks.sdc``     ``func.sdc``     ``mission_ports.sdc``
bist     ``mission_clocks.sdc``     ``bist.sdc``     ``mission_ports.sdc``
shift    ``test_clocks.sdc``        ``shift.sdc``    ``test_ports.sdc``
capture  ``test_clocks.sdc``        ``capture.sdc``  ``test_ports.sdc``
======== ========================== ================ =========================

The port files take the clock arrival for their port delays from a helper of
the sign-off installation, so the chip's timing needs that helper or a copy of
these files with the arrivals written in.

Not yet available
-----------------

The RTL is frozen and both levels are routed to GDS with their hand-off views.
The lane is signed off. The top is not, because its static IR drop at the
workload misses the 0.8% budget (1.37% on VDD, 1.57% on VSS in run 16), so
its grid and tap positions may still change. A lane width other than 64 bits
is not implemented.

The shift stagger in three slots came after run 16, and no layout with it has
been built yet. The drive and strobe windows of each group are given here
once the stagger check has run on that layout.
