Esker-VPU integration notes
===========================

Esker-VPU comes to the chip as one hard block, ``esker_vpu``, with four placed copies of the lane
partition ``vpu_lane`` inside, each with a 32-bit datapath. It sits with the RV32 core and the
TCM's read port on its west side, the TCM's write side on its east side and the fabric on its
north side. The behaviour at the ports is specified in "Esker-VPU interface", and the timing,
resets and test modes in "Esker-VPU specification". The checks behind the figures here are
described in "Esker-VPU checks and benches" (``tests/README.rst``).

Release 1.6 hands off both levels built from the RTL. The block's outline and pins are given in
sections Outline and Pins, and two rules bind the chip beyond them:

* The chip grid must land on the five supply taps of each rail and join the block nowhere else.
  Each tap is the end of one TopMetal2 strap, and a TopMetal1 bus a rail in the block's north and
  south margins carries its current along its share of the edge (section Supply).
* While one reset is low, the other domain's clock must run for at least three of its cycles (four
  in silicon, where its synchronizer can resolve late), as section Resets explains.

Memory order holds inside the block, and needs nothing from the chip beyond the TCM behaviour of
section TCM ports. A store that follows a load from its lines sends each beat in the cycle after
the load's request for the beat's line was accepted at the earliest, so the TCM sees no store beat
to a line ahead of an earlier load's request for it.

The figures are those of run 39, the release 1.6 build, made by ``make signoff`` with ``--record``
in a fresh clone of commit 7aecd94. Its whole sign-off runs end in SIGNOFF PASS at both levels,
with 29 checks passed at the lane and 30 at the top, and every project check passes, the
equivalence of both final netlists with the RTL among them. The sign-off checks of frozen layers,
rebuilt views and listed faults do not apply to this run, nor the level check at the lane, and the
record check wrote the run's figures without comparing them. Each table names the target that
regenerates it.

Outline
-------

The four lanes form a column between a west region and an east strip, ``u_lane0`` at the south,
all in R0. The floorplan script derives the sizes from the synthesized areas and the outline, as
the specification's section Floorplan explains. ``make gds`` writes the final DEF.

====================== ========================================== ===============================
item                   um                                         from
====================== ========================================== ===============================
die                    2916.96 x 2226.42 (6.49 mm2, 1.31:1)       ``build/esker_vpu/6_final.def``
core                   2896.80 x 2082.78, 10.08 in from the west  ``ROW`` of the DEF
                       and east edges, 71.82 from the south and
                       north edges
west region            x 10.08 to 752.16 (742.08 wide)            ``REGIONS`` of the DEF
east strip             x 2731.20 to 2906.88 (175.68 wide), fence  ``REGIONS`` of the DEF
lane slab              1959.84 x 498.96                           ``vpu_lane.lef``
lane origins           x 761.76, y 71.82, 598.92, 1126.02,        ``COMPONENTS`` of the DEF
                       1652.70
channels between lanes 28.14, 28.14, 27.72                        ``make check-floorplan``
supply buses           one TopMetal1 bus a rail in each of the    ``SPECIALNETS`` of the DEF
                       north and south margins, 29 wide
====================== ========================================== ===============================

The outline is 1.31:1, long side west to east. After placement the lanes are 66.4% full, the west
region 68.7% and the east strip 47.8%, whose width is set by the store rotator's wires (``make
check-floorplan``, run 39). Without the spare cells the figures are 65.5%, 67.9% and 45.9%.

Signals are routed on Metal2 to Metal5 at both levels, and TopMetal1 and TopMetal2 carry the
supply grids. The LEF view obstructs the whole die on all layers from Metal1 to TopMetal2, so no
chip wire can cross the block.

Pins
----

The pins of each group sit together on one edge of the block. The spans below are the pin centres
along the edge, in um from the die's lower left corner, in run 39. The west and east pins are
Metal3 shapes of 0.72 x 0.20 um and the north pins Metal2 shapes of 0.20 x 0.72 um, with their
centres 0.36 um inside the edge, so the north pins lie at y 2226.06 and the east pins at
x 2916.60.

====== ====== ============================================== ==================== ============
edge   layer  pins                                           span                 clock
====== ====== ============================================== ==================== ============
west   Metal3 ``ldr_valid``, ``ldr_ready``, ``ldr_data``     y 160.44 to 1050.84  core_clk
west   Metal3 ``disp_*``, ``ldq_*``, ``core_clk``,           y 749.28 to 1691.76  core_clk
              ``core_rst_n``
east   Metal3 ``st_valid``, ``st_ready``, ``st_addr``,       y 503.16 to 1666.56  core_clk
              ``st_data``, ``st_strb``
north  Metal2 ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``    x 520.32 to 665.28   fabric_clk
north  Metal2 ``scan_clk``, ``scan_en``, ``test_mode``,      x 1.92 to 712.32     scan groups
              ``scan_in``, ``scan_out``
====== ====== ============================================== ==================== ============

The clock pins are ``core_clk`` at y 1687.56 on the west edge, and ``fabric_clk`` at
x 665.28 and ``scan_clk`` at x 685.44 on the north edge. On the west edge the load data pins lie
below the dispatch and load request pins, which run up to ``core_clk`` and ``core_rst_n`` at the
top of their span, and ``ldr_valid`` and ``ldr_ready`` sit among the request pins at y 1048.32 and
1050.84. The AHB and test pins share the north edge above the west region, where the AHB pins
take the span from x 520.32 to 665.28, interleaved with test pins.
``make check-floorplan`` finds no pin off its edge or layer.
The exact shapes are in the LEF view. The supply pins are the block's TopMetal2 strap ends, and
the chip grid joins them only at the taps below.

Clocks and port budgets
-----------------------

======================== ========= ======================================================
clock                    period    relation
======================== ========= ======================================================
``core_clk``             6.45 ns   the clock of the core's dispatch port and the TCM
``fabric_clk``           13.33 ns  asynchronous to ``core_clk``, no phase relation
``scan_clk``             20 ns     from a pad, in shift and capture only
======================== ========= ======================================================

Every clock is timed with 200 ps of setup uncertainty, 50 ps of hold uncertainty and 5% on-chip
variation. Dispatch, load and store are synchronous to ``core_clk``, so the core and the TCM must
run on the same clock as the block, with no crossing at these ports. The block handles the
crossing between ``fabric_clk`` and ``core_clk`` itself. ``fabric_clk`` may stop while no AHB
access is in flight. ``scan_clk`` must be held low whenever ``test_mode`` is low.

The top's own registers are clocked through integrated clock gates (``sg13g2_slgcp_1``), as
the lanes' registers are. In run 39 synthesis of ``vpu_core`` gives 1,099 gates for 8,582 of its
10,662 register bits, and the scan step ties the test enable of each such gate at both levels to
``scan_en``. In shift every gate is open, so every flop shifts. In capture a gate
passes the pulse only when its functional enable is set, and a flop behind a closed gate keeps
its bit. A chip-level ATPG model or test program must take this into account when it predicts
the captured values. The stagger check also bounds the arrival of a ``scan_en`` change at the
``SCE`` pins of the scan flops and clock gates of both levels, against the capture pulse and the
first shift pulse ("Esker-VPU checks and benches", sections Layout checks and Last results).

The block's constraints leave this much of each period to the chip outside it, as input and
output delay against the block's mean clock arrival, with 0 ns as the minimum:

============================== ========= =========== ==========
pins                           modes     clock       outside
============================== ========= =========== ==========
``disp_*``, ``ldq_*``,         func,     core_clk    2.6 ns
``ldr_*``                      bist
``st_*``                       func,     core_clk    3.2 ns
                               bist
``ahb_*``                      func,     fabric_clk  6.0 ns
                               bist
``scan_in``                    func,     core_clk    1.6 ns
                               bist
``scan_out``                   func,     core_clk    3.2 ns
                               bist
every pin                      shift,    its scan    10 ns
                               capture   group
============================== ========= =========== ==========

An input must arrive at its pin within that time after the clock edge, and an output leaves that
much of the period to the logic outside. The constraints drive the inputs from a
``sg13g2_buf_4`` and load the outputs with 20 fF, and the store outputs with 40 fF because they
cross a channel to the write side.

The layout of release 1.6 meets these budgets with the following margins. Setup is read at the slow
corner. Hold is read at the slow and fast corners after routing and in flat timing, and at all
three corners in sign-off.

========================================== ============= ============= =============================
timing                                     setup         hold          from
========================================== ============= ============= =============================
top after detailed routing, func and bist  +0.162 ns     +0.073 ns     ``make gds``, run 39
top and lanes flattened, func and bist     +0.162 ns     +0.076 ns     ``make flat-timing``,
                                                                       run 39
top and lanes flattened, capture           +6.132 ns     +0.068 ns     ``make flat-timing``,
                                                                       run 39
top and lanes flattened, shift             +6.132 ns     +0.068 ns     ``make flat-timing``,
                                                                       run 39
lane, whole sign-off run, all modes        +0.557 ns     +0.054 ns     ``make signoff``,
                                                                       run 39
top, whole sign-off run, all modes         +0.117 ns     +0.032 ns     ``make signoff``,
                                                                       run 39
========================================== ============= ============= =============================

The router left no violation and no open net at either level (``make gds``, run 39). The top's
worst hold in sign-off is in capture at the fast corner, from ``u_core/u_load/ld_data[44]`` to the
pin ``ld_data[44]`` of ``u_lane0``, which is timed against the lane's Liberty view.

Flat timing runs in OpenSTA with clock reconvergence pessimism removal. In shift the scan inputs of
lanes 2 and 3 count from the lane's clock pin, which lies behind the slot delay line on the same
clock path as the capturing flops. OpenSTA and sign-off both credit the early and late spread on the
shared path. In run 39 sign-off reads the worst of these inputs at fast at +0.184 ns
(``scan_in[62]`` into lane 3), with 0.324 ns of credit. The flat reports list only the ten worst
paths of each group, which for lanes 2 and 3 are paths inside the lane from +0.110 to +0.134 ns.
Flat timing therefore gives no figure for these inputs, only that they hold by at least +0.134 ns.
The router's timer credits none of the spread, and in run 21 it read the worst of these paths at
-0.124 ns ("Flat timing of the test modes").

Supply
------

The chip grid feeds the block through five taps per rail on TopMetal2, three along the north
edge and two along the south edge. The block's TopMetal2 straps run across the whole die from the
south edge to the north edge with VDD and VSS alternating. Each rail has one strap every 75.00 um,
the pitch of the lanes' TopMetal1 straps, which makes 38 straps on VDD and 39 on VSS. Each strap is
18.76 um wide and joined to the 9.38 um lane strap under it by a TopVia2 array along the lane
(power grid step of ``make gds``).

Each tap is the end of one strap, the strap of its rail nearest the middle of the tap's share of
the edge. The north taps each take a third of the north edge and the south taps each half of the
south edge. The chip grid must land on each tap, for example with a TopMetal2 strap of its own
that abuts the strap end, and must join the block nowhere else. Inside the block, the north and
south margins each hold one TopMetal1 bus a rail, 29 um wide with 4 um gaps, VDD nearest the die
edge. Every TopMetal2 strap crosses the buses to the die edge and lands on the bus of its own rail
through a TopVia2 array as wide as the strap. The buses carry each tap's current along its share
of the edge, so every strap is fed at both ends.

At the south edge the buses are centred at y 18.50 (VDD) and 51.50 um (VSS), and at the north
edge at y 2207.92 (VDD) and 2174.92 um (VSS). The VDD buses run from x 58.74 to 2852.50 um and the
VSS buses from x 21.24 to 2890.00 um, from the outer edge of the first strap of their rail to that
of the last.

The power grid script writes the source points, with the tap that each belongs to, to
``build/esker_vpu/supply_taps.txt``. ``make power-sources`` copies them into the top's sign-off
configuration, where ``make check-power-sources`` holds them, and the configuration takes the taps
of run 39's layout. Each point is the end of one strap, 9.38 um inside the edge, and the IR
analyses model it as a square of the strap's width. These five squares a rail are the only
sources of the top's analyses. The taps of the release layout:

==== ======= ==================== ===================== =========
rail tap     share of the edge,   strap centre, x um    y um
             x um
==== ======= ==================== ===================== =========
VDD  north 1 0 to 972.32          518.12                2217.04
VDD  north 2 972.32 to 1944.64    1493.12               2217.04
VDD  north 3 1944.64 to 2916.96   2468.12               2217.04
VDD  south 1 0 to 1458.48         743.12                9.38
VDD  south 2 1458.48 to 2916.96   2168.12               9.38
VSS  north 1 0 to 972.32          480.62                2217.04
VSS  north 2 972.32 to 1944.64    1455.62               2217.04
VSS  north 3 1944.64 to 2916.96   2430.62               2217.04
VSS  south 1 0 to 1458.48         705.62                9.38
VSS  south 2 1458.48 to 2916.96   2205.62               9.38
==== ======= ==================== ===================== =========

``make tap-currents`` gives the current that each tap carries, at the workload and in shift, from
the IR solver's current files of the top's whole sign-off run and of ``ir-shift``, here for
run 39:

==== ======= ============ ==========
rail tap     workload, mA shift, mA
==== ======= ============ ==========
VDD  north 1 45.0         9.9
VDD  north 2 57.8         8.7
VDD  north 3 58.0         8.0
VDD  south 1 14.7         9.4
VDD  south 2 15.6         8.1
VSS  north 1 43.1         9.7
VSS  north 2 53.7         9.1
VSS  north 3 53.5         7.8
VSS  south 1 19.6         9.6
VSS  south 2 21.1         8.0
==== ======= ============ ==========

The taps feed 191.0 mA a rail at the workload, which is what the block's 229.2 mW draws at
1.2 V. In shift they feed 44.26 mA a rail, which is what the shift power of 53.11 mW draws, and
``make ir-shift`` fails when the two do not agree. At the workload the north taps carry about four
fifths of each rail's current (160.8 mA on VDD and 150.3 mA on VSS), and in shift about three
fifths (26.7 mA on VDD and 26.6 mA on VSS). The cause of that split was not examined.

The workload is the chained load, vmacc.vx and store, the unit's heaviest draw. In the whole
sign-off runs of run 39 the block draws 229.2 mW at the typical corner, of which the top's own
cells draw 67.9 mW and each lane 40.34 mW. The top's run counts each lane with the power of the
lane's own run. Shift is the scan unload of the shift simulation, which draws 53.11 mW at the
typical corner, 20.57 mW of it at the top's own level and 8.11 to 8.19 mW in each lane (``make
ir-shift``). The lanes also supply a small part of the top's figure, the switching of the top's
nets that their outputs drive. Each tap should be fed as directly as the chip grid allows, because
the block's analysis takes the taps as ideal sources.

The specification's IR drop limit is 2% of the 1.2 V supply at 1.25 times the workload's power.
At the workload's power it is shared as 1.2% for the top and 0.4% for each lane
(1.2 + 0.4 = 1.6 = 2 / 1.25). Those shares cover the block from its taps down and use the whole
2%, so the chip grid's own drop up to the taps must be budgeted by the chip on top of it. In scan
shift the limit is 2% over both levels, and the rest of it is left to the chip grid.

========= ===================== ==================== ==================== ====================
condition limit                 lane                 top                  left to the chip grid
========= ===================== ==================== ==================== ====================
workload  1.2% at the top,      VDD 0.28%,           VDD 0.81%,           none within the
          0.4% in each lane     VSS 0.21%            VSS 0.77%            budget
shift     2% over both levels   VDD 0.219%,          VDD 0.260%,          1.521% on VDD,
                                VSS 0.238%           VSS 0.273%           1.489% on VSS
========= ===================== ==================== ==================== ====================

The workload figures are those of the whole sign-off runs of run 39. The top's drop uses 68% of
its share on VDD and 64% on VSS, and the lane's 70% and 53%. At 1.25 times the workload's power
the two levels come to about 1.37% on VDD and 1.22% on VSS. The shift figures are those of ``make
ir-shift``, 0.479% on VDD and 0.511% on VSS over both levels. The lane's shift figure comes from
the lane bench, which shifts on every pulse and so bounds the lane's drop inside the unit. Its
worst pins are the input buffer of ``iss_ex_vd_word[1]`` at the lane's west edge on VDD, at
(5.73, 275.77) um, and a clock gate of the store queue at its east edge on VSS, at
(1946.38, 392.78) um. The top's worst drop in shift lies on VDD at the output buffer of
``st_data[161]`` in the east strip, at (2905.41, 672.67) um, and on VSS at a hold buffer on
``scan_in[50]``, which enters lane 2, at the west end of the channel between lanes 1 and 2, at
(793.51, 1100.20) um. At the workload the top's worst pins are in the east strip, the same output
buffer of ``st_data[161]`` on VDD and a clock buffer of the store unit at (2899.2, 676.3) um on
VSS. The lane's are clock buffers, at (1302.5, 252.8) um on VDD and (745.7, 196.9) um on VSS.

``make ir-maps`` draws the drop of each level at the workload and in shift from the same reports.
The maps of run 39 are kept with the run records as ``runs/ir_release_1.6_LEVEL_WORKLOAD.png``,
where ``WORKLOAD`` is ``workload`` or ``shift``. Each map names its reports, layout and commit,
and frames the worst pin.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Either may be asserted at
any time, alone or together, and the block synchronizes them on each clock itself, so no order
between them is needed. Each must be held low for at least 16 ``fabric_clk`` cycles (214 ns).
While one reset is low, the other domain's clock must run for at least three of its cycles (four in
silicon, where its synchronizer can resolve late), so that the other end of the AHB handshake sees
the reset. The reset's own clock may stop. The TCM's port logic must be reset by the same
``core_rst_n``.

A power-on sequence is:

#. Hold ``test_mode``, ``scan_en`` and ``scan_clk`` low throughout.
#. Assert both resets and start ``core_clk`` and ``fabric_clk``.
#. Release both resets after at least 16 ``fabric_clk`` cycles.
#. Leave the AHB slave unaddressed for two ``fabric_clk`` cycles, then poll ``STATUS`` until it
   answers OKAY. Up to the fourth ``fabric_clk`` edge after the later release (two edges later
   in silicon, where the synchronizers can resolve late) it answers ERROR, and the first access
   after that waits for the table push (about 15 wait states).
#. Write ``LOAD_LEAD`` if the TCM's latency needs another value than 5. The march table holds
   March C- after the reset, so a BIST can start at once; write the table only for another
   algorithm.

After ``core_rst_n`` rises, ``disp_ready`` and ``ldr_ready`` first go high at the third
``core_clk`` edge. A core reset clears vl, ``vtype``, the status flags, ``RETIRED`` and
``LOAD_LEAD`` (back to 5), and the block then owes no store beats and expects no load returns. A
return still pending in the TCM at that point would be taken as the beat of a new request. The
vector registers are undefined after a core reset in mid-traffic. The march table is March C-
again after a core reset, in the registers and in the lanes, so software must set ``LOAD_LEAD``
again and rewrite the table only where it used another algorithm. Every core-domain access
after a core reset waits until the table has reached the lanes, at ``core_clk`` edge 34 after
the pin rises, so the first one takes about 15 wait states at 75 MHz (about 20 with a 9.7 ns
``fabric_clk``), where later ones take 5. A bus timeout must allow for that.

TCM ports
---------

The block assumes a TCM that:

* returns one beat for each accepted load request, in request order, with the whole 32-byte line
  at ``ldq_addr``
* keeps a beat on ``ldr_valid`` until ``ldr_ready`` takes it
* writes the bytes of each accepted store beat that ``st_strb`` marks, in the order in which the
  beats are accepted
* gives each read request the memory as it stands when the request is accepted, with every store
  beat accepted in an earlier cycle and none accepted later

Both addresses are line addresses, with bits 4:0 zero. ``ldq_ready`` and ``st_ready`` may be low
at any time. Back-pressure on either port freezes the whole unit until it clears, which costs
throughput but never data.

``LOAD_LEAD`` sets how many beats the block may have requested and not yet taken from its return
FIFO, and the first request of a load goes out ``LOAD_LEAD`` cycles before its first pop. With L
the TCM's latency, in ``core_clk`` cycles from the cycle in which a request is accepted to the
cycle in which its beat is accepted, a load keeps pace with its rows when ``LOAD_LEAD`` is at
least L + 3. L + 3 gives the two cycles of FIFO wait that the chain of the specification counts
on, 12 cycles from a beat to its stored result with aligned buffers, and at most 15 for each
store beat of an unaligned chain, counted from the last load beat that holds one of its bytes:

========= ===========
L         LOAD_LEAD
========= ===========
1         4
2         5 (reset)
3         6
4         7
5         8
========= ===========

A store over lines of an earlier load sends each beat no earlier than the cycle after that load's
request for the beat's line was accepted. At L + 3 and 32-bit lanes that keeps a store up to 8
lines above its load within 15 cycles, and one further up waits longer by the order rule itself.

Each step above L + 3 adds a cycle to the chain latency. The bound of 15 cycles leaves three such
steps to aligned chains, and none to unaligned chains whose store spills a beat, which reach 15 at
L + 3. Below L + 3, or when the TCM stalls requests, the first pops of a load
wait for their beats and freeze the unit. A TCM with L above 5 causes such freezes on each load,
because ``LOAD_LEAD`` stops at 8.

AHB-Lite registers
------------------

The slave decodes ``haddr[7:0]`` only, so the fabric selects the block's 256-byte window with
``ahb_hsel``. Accesses are single 32-bit transfers. The register map, the access rules and the
ERROR cases are in "Esker-VPU interface", sections AHB-Lite slave and Registers. ``ID`` (0x00)
and ``SCRATCH`` (0x80) answer with no wait states, and the core-domain registers with 5 wait
states in simulation and up to 7 in silicon. The first core-domain access after a core reset waits
for the march table push as well, about 15 wait states at 75 MHz.

Memory BIST over AHB
--------------------

The BIST tests the 16 register bank SRAMs through their BIST ports while the unit is idle. It
takes 4486 ``core_clk`` cycles (29 us) for March C- with all seven backgrounds.

#. Wait until ``STATUS[0]`` (busy) and ``STATUS[3]`` (bist_busy) are 0.
#. For another algorithm than March C-, which the table holds after every core reset, write the
   march elements to ``MARCH0`` onwards (0x40 + 4k), the last with bit 15 set (specification,
   section Memory BIST, for the encoding).
#. Write ``BIST_CTRL`` (0x10) with bit 0 set and the backgrounds in bits 7:1 (0xFF runs all
   seven). The write answers ERROR, and nothing starts, if the unit was busy.
#. Poll ``STATUS`` until bit 4 (bist_done) is set. Dispatch stays closed until then.
#. Read ``STATUS[11:8]``, one fail bit a lane. For a failing lane, ``BIST_FAILn`` (0x20 + 4n)
   holds the bank, address, element and background of its first mismatch.
#. Write 1 to ``STATUS[4]`` to clear the done flag.

Test
----

The block has five scan groups, the top and the four lanes, each with its own group clock muxed
from ``scan_clk``. ``scan_in`` and ``scan_out`` are 67 bits wide. Chain ``n`` enters at
``scan_in[n]``. The top's 27 chains take bits 0 to 26, and then each lane has 10 chains, lane
``k`` on bits 27 + 10k to 36 + 10k. A chain's scan-out bit need not have the same index.

=========== ============= ============ =====================================================
mode        ``test_mode`` ``scan_en``  clocks
=========== ============= ============ =====================================================
func, bist  0             0            ``core_clk`` and ``fabric_clk``, ``scan_clk`` low
shift       1             1            three ``scan_clk`` pulses a bit, one a slot
capture     1             0            one ``scan_clk`` pulse to all five groups, aligned
=========== ============= ============ =====================================================

The tester must follow this protocol:

* ``test_mode`` stays high through shift and capture, and both resets stay high.
* ``scan_en`` changes only after ``scan_clk`` has been low for a full period.
* A shift bit takes three ``scan_clk`` pulses. The first pulse after ``scan_en`` rises shifts
  slot A (lane 0 and lane 2), the second slot B (lane 1 and lane 3) and the third slot C (the
  top). A chain of n flops takes 3n pulses to load.
* ``scan_clk`` is high for half of its 20 ns period. A longer or shorter high time moves the
  falling edges of the groups onto each other's rising edges.
* Capture is one pulse with ``scan_en`` low, with one idle period on each side.
* After the test, mission use starts with a core reset while ``test_mode`` is low, which also
  writes March C- into the march table again.

Each group samples ``scan_in`` and changes ``scan_out`` only on the pulse of its slot, at its own
time after that pulse's pad edge, because the second lane of slots A and B takes its clock
through a delay line of 11 cells. The chains of lane 1, for example, sample on the second pulse of
each shift bit, so their ``scan_in`` bits may move on to the next bit right after that pulse,
while the top's chains still wait for the third.

The stagger check (``make check-stagger``) gives each group's windows at the slow, typical and
fast corners, in ns from the pad's rising edge of the group's pulse. The table gives the windows
common to the three corners in run 39. ``scan_in`` may change anywhere
in the drive window, which runs from just after the group's previous sampling pulse (three
periods, or 60 ns, earlier) to about the pad edge of the pulse that samples it. ``scan_out`` may
be strobed anywhere in the strobe window after the pulse that launches it, which ends a little
after the group's next pulse. The second lane of each slot takes its clock 2.5 ns (fast) to 6 ns
(slow) later than the first, so its windows lie later too.

===== ==== ============= ============== ================ ================
group slot pulse of a    ``scan_in``    drive window     strobe window
           bit           bits           ns               ns
===== ==== ============= ============== ================ ================
lane0 A    first         27 to 36       -58.02 to 0.08   5.98 to 62.03
lane2 A    first         47 to 56       -51.89 to 2.62   11.83 to 64.26
lane1 B    second        37 to 46       -58.35 to 0.06   5.72 to 61.85
lane3 B    second        57 to 66       -51.85 to 2.64   11.61 to 64.22
top   C    third         0 to 26        -57.14 to 0.05   5.22 to 61.50
===== ==== ============= ============== ================ ================

For lane 0, for example, the bit that the first pulse of a shift bit samples may be driven from
1.98 ns after the first pulse of the previous bit until 0.08 ns after the pad edge of the pulse
that samples it, and the bit that this pulse launches may be strobed from 5.98 ns after it until
2.03 ns after the first pulse of the next bit. The windows follow the layout, so the tester
program must take them again from the check whenever the layout changes.

The same report gives the stagger itself. Edges of different groups lie at least 2.59 ns apart at
the slow corner, 3.23 ns at typical and 2.21 ns at fast (2 ns required), and the latest group
clock, lane 2's, has fallen 10.44 ns after the pad's falling edge at slow, well before ``scan_en``
may change.

In capture the delay lines and slot gates are bypassed. The mean capture arrivals of the five
groups lie within 0.47 ns of each other at the slow corner, 0.31 ns at typical and 0.22 ns at
fast (0.5 ns allowed), with the top's own flops earliest at every corner. From the earliest flop
to the latest, the capture edges spread over 1.06, 0.64 and 0.43 ns (run 39, ``make
check-stagger``). In test mode the SRAMs are disabled and
their capture flops take the write data, so shift and capture never touch the arrays, which the
memory BIST tests.

The chain lists in ``chains/`` give each chain's group, region, length, scan-in and scan-out pins
and its flops from scan-in, traced through the final DEF of each level (``make chain-lists``).
``chains/esker_vpu.txt`` names, for each lane chain, the lane's own chain in
``chains/vpu_lane.txt``, which holds for all four lanes. CI fails when the lists no longer match the
layout (``make check-chains``). The committed lists were traced from run 39's layout, and
``make check-chains`` passes on it. The top's 27 chains hold 387 to 400 flops (10,734 in all),
23 chains of 399 to 400 in the west region and 4 of 387 to 388 in the east strip. The lane's
10 chains hold 372 to 373 flops (3,721), which makes 25,618 flops in the unit, and no chain inverts
its data. The longest chain takes 1,200 pulses to load.

The lists' shift slot column gives the slots of the table above, which the stagger check reads from
the layout, and the scan shift simulation passes with them (``make sims``, run 39).

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into ``build/views/LEVEL/`` from the
routed layouts. The lane's views are written first, and the top's timing model is built on the
lane's model of the same corner. ``make check-views`` checks that each view is there and that
the LEF and Liberty of a level name the same pins, and that the spare list matches the final DEF.
In run 39 it passes with 14 views a level, 326 signal pins at the lane and 966 at the top, and 888
spare and tie cells listed at the lane and 2,146 at the top.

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
SDC            ``LEVEL_func.sdc``, ``_bist``,         each mode's clocks, mode and port files in
               ``_shift``, ``_capture``               one file
chain lists    ``chains/LEVEL.txt``                   the scan chains of the final layout, in the
                                                      repository
spare cells    ``LEVEL_spares.csv``                   every spare cell and tie cell with its cell,
                                                      place in um, orientation and level
============== ====================================== =============================================

The port constraints take the clock arrival for their port delays from a Tcl procedure of the
sign-off installation (``/opt/signoff/sdc.tcl``), so the chip's timing needs that file or a copy
of the SDC files with the arrivals written in.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes. The placement stage puts them
in after the pin order and before the timing-driven global placement, fixed and dont_touch, so the
placer flows around them and no repair or stitching takes them. Each cluster holds the same 57 cells, each type at a third of its count
in release 1.3's ECO cell list, rounded up, and 17 tie cells:

============================================================ ======
cells (all ``sg13g2_``)                                      count
============================================================ ======
``inv_1``                                                    20
``a22oi_1``, ``nand2_1``                                     6 each
``o21ai_1``                                                  4
``nor2_1``                                                   3
``sdfrbpq_1``, ``nor2b_1``, ``a21oi_1``                      2 each
``xor2_1``, ``nor3_1``, ``nand3_1``, ``buf_2``, ``nor4_1``   1 each
``buf_1``, ``a221oi_1``, ``xnor2_1``, ``or2_1``              1 each
``nand3b_1``, ``and3_1``, ``and2_1``                         1 each
``tielo``                                                    16
``tiehi``                                                    1
============================================================ ======

Every input is tied by tie cells of the cluster's own, at most eight pins a tie cell: low, but
high on the flops' ``RESET_B``. Outputs are left open. The spare flops are the design's scan flop
with ``D``, ``SCD``, ``SCE`` and ``CLK`` low, so they are on no chain and no clock tree. A change
that needs a register takes one and joins it to the nearest chain by metal.

The cluster centres form a grid in each area, the outer columns and rows 50 um inside the area's
edges and the others evenly spaced between. The lane has 6 columns by 2 rows over the band
between its SRAM rows, and the top 3 by 6 in the west region and 1 by 11 in the east strip, none
in the lane column. Every cell of a level lies within 560 um (Manhattan) of a cluster centre, the
channel repeaters at the top aside. Each cluster is packed into seven rows around its centre, a
block of about 27 by 26 um. The spares take 1.86% of the lane's final standard-cell area and
1.59% of the top's, and no cell lies farther than 311 um from a cluster at the lane and 357 um at
the top (spare reports of the final layouts, run 39).

Instances are named ``spare_CLUSTER_N``, tie cells ``spare_CLUSTER_tieN`` and their nets
``spare_CLUSTER_lowN`` or ``spare_CLUSTER_highN``, with clusters ``c00`` upwards, so every project
check leaves them out by the prefix ``spare_``. ``make views`` lists them with their places in
``LEVEL_spares.csv``, and ``make check-views`` checks the list against the final DEF. ``make
spare-pictures`` draws each level's placement with the clusters framed
(``runs/spare_cells_LEVEL.png``).

Engineering changes
-------------------

Both levels carry spare cells for a change in metal alone (specification, section Floorplan,
Spare cells). ``make views`` lists them in ``LEVEL_spares.csv`` beside the other views, with each
instance's cell, place and orientation, and the lane's list holds for each of its four copies.
A spare's inputs are tied to its cluster's tie cells and its outputs are open, so it does
nothing until a change connects it.

A metal-only change runs the ECO stage (``make eco``) on the routed database of the release, as
release 1.3's change did, with one difference: it adds and moves no cell. Its edit script
connects the chosen spares in place of new cells, taking their inputs off the tie nets, and the
stage then runs as before: fillers stay, the touched nets are rerouted after an incremental
global route, the rest keeps its wires, and the GDS and views are written again. A spare flop
joins the nearest leaf of the clock tree and the nearest chain, and the chain lists are written
again. The change's sign-off configuration then freezes the base layers (``base_layers`` under
``[frozen]``) along with ports, pins and outline. The stage's mapping of a change onto spares
has not been written yet, and it will be written with the first change that needs it.

Known weaknesses
----------------

* The start unit takes 5 cycles an operation, so a chain of load, vmacc.vx and store at LMUL 1
  gets at most 8 rows every 15 cycles on each channel, about 53% of a row a cycle (specification,
  section Starting operations). At 32-bit lanes, where a row takes two cycles, that limit lies
  just above the row rate. No bench measures the rate at LMUL 1.
* The mean capture arrivals of the five scan groups lie 0.47 ns apart at the slow corner, 0.03 ns
  inside the 0.5 ns that the stagger check allows, because the lanes' flops take the capture pulse
  0.42 to 0.48 ns later than the top's own (section Test, ``make check-stagger``, run 39). A change
  to either level's clock tree can push it over.
* The lane's hold buffers take 1.89% of its standard-cell area, against the 2% that ``make
  check-hold-buffers`` allows, so little room is left for more hold repair in the lane (run 39).
