Esker-VPU integration notes
===========================

Esker-VPU comes to the chip as one hard block, ``esker_vpu``, with four placed copies of the lane
partition ``vpu_lane`` inside. It sits with the RV32 core and the TCM's read port on its west
side, the TCM's write side on its east side and the fabric on its north side. The behaviour at
the ports is specified in "Esker-VPU interface", and the timing, resets and test modes in
"Esker-VPU specification". The checks behind the figures here are described in "Esker-VPU checks
and benches" (``tests/README.rst``).

The design is still being resized, so the outline, pin spans, taps, currents and tester windows
below are those of run 16 of the flow (commit 81034cc, "Layout runs"). Each table names the
target that regenerates it, and each is replaced from the final runs.

Outline
-------

The four lanes form a column between a west region and an east strip, ``u_lane0`` at the south,
all in R0. The floorplan script derives every size from the synthesized areas, as the
specification's section Floorplan explains.

============================== ==================================== ===============================
item                           run 16, um                           from
============================== ==================================== ===============================
die                            3096.00 x 2317.14 (7.17 mm2)         ``build/esker_vpu/6_final.def``
core                           3075.84 x 2294.46, 10.08 in from the
                               west and 11.34 from the south edge
west region                    x 10.08 to 511.68                    ``REGIONS`` of the DEF
east strip                     x 2910.24 to 3085.92                 ``REGIONS`` of the DEF
lane slab                      2379.36 x 551.88                     ``vpu_lane.lef``
lane origins                   x 521.28, y 11.34, 591.36, 1171.38,  ``COMPONENTS`` of the DEF
                               1750.98
channels between lanes         28.14, 28.14, 27.72
============================== ==================================== ===============================

Signals are routed on Metal2 to Metal5 at both levels, and TopMetal1 and TopMetal2 carry the
supply grids. The LEF view obstructs the whole die on every layer from Metal1 to TopMetal2, so no
chip wire crosses the block.

Pins
----

Every pin of a group sits on one edge of the block. The spans below are the pin centres in run 16,
along the edge, in um from the die's lower left corner.

====== ====== ============================================== ================= ============
edge   layer  pins                                           span              clock
====== ====== ============================================== ================= ============
west   Metal3 ``disp_*``                                     y 732.48-1018.92  core_clk
west   Metal3 ``core_clk``, ``ldq_*``, ``ldr_*``,            y 1192.80-2283.96 core_clk
              ``core_rst_n``
east   Metal3 ``st_valid``, ``st_ready``, ``st_addr``,       y 463.68-1712.76  core_clk
              ``st_data``, ``st_strb``
north  Metal2 ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``    x 25.92-466.56    fabric_clk
north  Metal2 ``scan_clk``, ``scan_en``, ``test_mode``,      x 1.92-510.72     scan groups
              ``scan_in``, ``scan_out``
====== ====== ============================================== ================= ============

The exact shapes are in the LEF view. The supply pins are the block's TopMetal2 stripes, and the
chip grid joins them only at the taps below.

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
crossing between ``fabric_clk`` and ``core_clk`` itself. ``scan_clk`` must be held low whenever
``test_mode`` is low.

The block's constraints leave this much of each period to the chip outside it, as input and
output delay against the block's own mean clock arrival, with 0 ns as the minimum:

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
much of the period to the logic outside. The constraints drive every input from a
``sg13g2_buf_4`` and load every output with 20 fF, and the store outputs with 40 fF because they
cross a channel to the write side.

Supply
------

The chip grid feeds the block through five taps per rail on TopMetal2, three along the north
edge and two along the south edge. The block's TopMetal2 straps run from the north edge to the
south edge, VDD and VSS alternating at the pitch of the lanes' TopMetal1 straps, each a quarter
of that pitch wide and joined to the lane strap under it by a TopVia2 array along the lane. Each
tap spans its share of its edge: the north taps each take a third of the north edge and the south
taps each half of the south edge. A tap feeds the end of every strap of its rail within its
share, so the chip grid must bring each tap's current along that whole width, for example on a
TopMetal2 bus that abuts the strap ends. The block cannot spread current sideways, and a strap
that is fed from one edge alone has four times the drop.

The power grid script writes the source points, with the tap that each belongs to, to
``build/esker_vpu/supply_taps.txt``, and ``make power-sources`` copies them into the top's
sign-off configuration, where ``make check-power-sources`` holds them. The current that each tap
carries is summed from the IR solvers' current files by ``make tap-currents``. On the grid's
evaluation layout (run 18, a top of the first synthesis on the new grid) the solver gave 53, 47
and 44 mA for the north taps and 71 and 65 mA for the south taps of each rail at the workload.
The taps of the resized layout have not yet been through a whole sign-off run, and the table of
each tap's current at the workload and in shift is taken from that run when it is made. The
figures of run 16 below are those of the earlier grid.

The workload is the chained load, vmacc.vx and store, the unit's heaviest draw, at 346.2 mW on the
typical corner (288.5 mA a rail, of which the lanes take 248 mW). Shift is the scan unload of the
shift simulation at 91.6 mW. Each tap should be fed as directly as the chip grid allows, because
the block's analysis takes the taps as ideal sources.

The specification's IR drop limit is 2% of the 1.2 V supply at 1.25 times the workload's power,
shared by the levels as 0.8% each at the workload's power (0.8 + 0.8 = 1.6 = 2 / 1.25). Those
budgets cover the block from its taps down and use the whole 2%, so the chip grid's own drop up
to the taps must be budgeted by the chip on top of it. In scan shift the limit is 2% over both
levels, and the rest of it is left to the chip grid.

=========== ========================== ============================== ==========================
workload    limit                      run 16, lane + top             left to the chip grid
=========== ========================== ============================== ==========================
workload    0.8% lane, 0.8% top        VDD 0.09% + 1.37%,             none within the 2%
                                       VSS 0.09% + 1.57% (top open)
shift       2% over both levels        VDD 0.13% + 0.60% = 0.73%,     1.27% on VDD, 1.29% on
                                       VSS 0.11% + 0.60% = 0.71%      VSS
=========== ========================== ============================== ==========================

The maps of the drop, with the worst place of each rail, are in ``runs/`` (``make ir-maps``, see
"Layout runs"). At the workload the top's worst drop lies at the west and east ends of the channel
between lanes 1 and 2, half way between the north and south taps.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Either may be asserted at
any time, alone or together, and the block synchronizes the release on each clock itself, so no
order between them is needed. Each must be held low for at least 16 ``fabric_clk`` cycles
(214 ns). The TCM's port logic must be reset by the same ``core_rst_n``.

A power-on sequence is:

#. Hold ``test_mode``, ``scan_en`` and ``scan_clk`` low throughout.
#. Assert both resets and start ``core_clk`` and ``fabric_clk``.
#. Release both resets after at least 16 ``fabric_clk`` cycles.
#. Leave the AHB slave unaddressed for two ``fabric_clk`` cycles, then poll ``STATUS`` until it
   answers OKAY (about the fourth ``fabric_clk`` edge after the later release).
#. Write ``LOAD_LEAD`` if the TCM's latency needs another value than 5, and write the march table
   before the first BIST.

After ``core_rst_n`` rises, ``disp_ready`` and ``ldr_ready`` first go high at the third
``core_clk`` edge. A core reset clears vl, ``vtype``, the status flags, ``RETIRED`` and
``LOAD_LEAD`` (back to 5), and the block then owes no store beats and expects no load returns. A
return still pending in the TCM at that point would be taken as the beat of a new request. The
vector registers are undefined after a core reset in mid-traffic, and the lanes' march tables
keep their old contents while their read-back copy shows 0, so software must set ``LOAD_LEAD``
and rewrite the march table after every core reset.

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
FIFO. With L the TCM's latency, in ``core_clk`` cycles from the cycle in which a request is
accepted to the cycle in which its beat is accepted, a load runs at one beat a cycle when
``LOAD_LEAD`` is at least L + 3. L + 3 gives the two cycles of FIFO wait that the 12-cycle chain
of the specification counts on:

========= ===========
L         LOAD_LEAD
========= ===========
1         4
2         5 (reset)
3         6
4         7
5         8
========= ===========

Each step above L + 3 adds a cycle to the chain latency, and the bound of 15 cycles leaves three
such steps. Below L + 3 a load runs at ``LOAD_LEAD / (L + 3)`` beats a cycle. A TCM with L above
5 can't sustain one beat a cycle, because ``LOAD_LEAD`` stops at 8.

AHB-Lite registers
------------------

The slave decodes ``haddr[7:0]`` only, so the fabric selects the block's 256-byte window with
``ahb_hsel``. Accesses are single 32-bit transfers. The register map, the access rules and the
ERROR cases are in "Esker-VPU interface", sections AHB-Lite slave and Registers. ``ID`` (0x00)
and ``SCRATCH`` (0x80) answer with no wait states, and the core-domain registers with 5 wait
states in simulation and up to 7 in silicon.

Memory BIST over AHB
--------------------

The BIST tests the 16 register bank SRAMs through their BIST ports while the unit is idle. It
takes 4486 ``core_clk`` cycles (29 us) for March C- with all seven backgrounds.

#. Wait until ``STATUS[0]`` (busy) and ``STATUS[3]`` (bist_busy) are 0.
#. Write the march elements to ``MARCH0`` onwards (0x40 + 4k), the last with bit 15 set. March C-
   is 0x0002, 0x1018, 0x1011, 0x5018, 0x5011, 0x8000.
#. Write ``BIST_CTRL`` (0x10) with bit 0 set and the backgrounds in bits 7:1 (0xFF runs all
   seven). The write answers ERROR, and nothing starts, if the unit was busy.
#. Poll ``STATUS`` until bit 4 (bist_done) is set. Dispatch stays closed until then.
#. Read ``STATUS[11:8]``, one fail bit a lane. For a failing lane, ``BIST_FAILn`` (0x20 + 4n)
   holds the bank, address, element and background of its first mismatch.
#. Write 1 to ``STATUS[4]`` to clear the done flag.

Test
----

The block has five scan groups, the top and the four lanes, each with its own group clock muxed
from ``scan_clk``. ``scan_in`` and ``scan_out`` are 73 bits wide. Chain ``n`` enters at
``scan_in[n]``: the top's 25 chains on bits 0 to 24, then 12 chains for each lane, lane ``k`` on
bits 25 + 12k to 36 + 12k. A chain's scan-out bit need not have the same index.

The chain lists in ``chains/`` give every chain's group, shift slot, region, length, scan-in and
scan-out pins and its flops from scan-in, traced through the final DEF of each level
(``make chain-lists``). ``chains/esker_vpu.txt`` names, for each lane chain, the lane's own chain
in ``chains/vpu_lane.txt``, which holds for all four lanes. CI fails when the lists no longer
match the layout (``make check-chains``). In run 16 the top's chains hold 372 to 390 flops
(9,659 in all) and the lane's 379 to 380 (4,558), and no chain inverts its data.

=========== ============= ============ =====================================================
mode        ``test_mode`` ``scan_en``  clocks
=========== ============= ============ =====================================================
func, bist  0             0            ``core_clk`` and ``fabric_clk``, ``scan_clk`` low
shift       1             1            two ``scan_clk`` pulses a bit, in two slots
capture     1             0            one ``scan_clk`` pulse to all five groups, aligned
=========== ============= ============ =====================================================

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

In capture the delay lines and slot gates are bypassed. The mean capture arrivals of the five
groups lie within 0.13 ns of each other at the slow corner in run 16 (0.5 ns allowed). In test
mode the SRAMs are disabled and their capture flops take the write data, so shift and capture
never touch the arrays, which the memory BIST tests.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into ``build/views/LEVEL/`` from the
routed layouts. The lane's views are written first, and the top's timing model is built on the
lane's model of the same corner. ``make check-views`` checks that each view is there and that
the LEF and Liberty of a level name the same pins.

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
chain lists    ``chains/LEVEL.txt``                   the scan chains of the final layout
============== ====================================== =============================================

The port constraints take the clock arrival for their port delays from a helper of the sign-off
installation, so the chip's timing needs that helper or a copy of these files with the arrivals
written in.

Known weaknesses
----------------

* The top is not signed off. Its static IR drop at the workload is 1.37% on VDD and 1.57% on VSS
  in run 16, against 0.8%, because the lanes' TopMetal1 stripes stop inside each lane and the
  lanes' 248 mW reaches the die's middle only along the top's TopMetal2 stripes. The fix widens
  the lane's stripes and bridges the channels, and moves the taps and their currents.
* The die of run 16 is 7.17 mm2, above the die plan's 7 mm2. The outline is being derived again
  from the new synthesis.
* The top's setup slack at sign-off is +0.009 ns (func, slow corner), on the store rotator's
  paths from the lanes' store data. Flat timing across the hierarchy once read -0.036 ns on
  ``st_ready``, where the top's own timing had +0.169 ns, because it takes the port budgets from
  the mean clock arrival of all registers, the lanes' included.
* In shift the taps' currents add up to 65.5 mA on VDD and 64.2 mA on VSS, where the shift run's
  91.6 mW draws 76.3 mA. The shares of the taps are therefore an estimate until the solver's
  current file is explained.
* Chains at LMUL 1 run at about 53% of a row a cycle, and a ``LANE_WIDTH`` other than 64 bits is
  not implemented.
* The shift stagger in three slots came after run 16, and no layout with it has been built yet.
  The drive and strobe windows of each group are given once the stagger check has run on that
  layout.
