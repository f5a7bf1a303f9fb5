Esker-VPU design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it by hand and its budgets
recomputed from the PDK's Liberty and LEF data, and nothing was simulated. A
second review, also by reading only, went over the revised specification and
found five more faults (S1 to S5). Every fix below is in the specification,
and no requirement was eased.

Rows marked ``make model`` are also covered by the Murphi models of the
memory ports and of the sequencer, described with their last results in the
specification, section Protocol models. For S1, S2, S4 and S5 the models also
run the earlier rule and must find its counterexample. The model programs and
counterexamples of these rows are replayed as testbench cases
(``+test=models``). The state column gives the model run and the bench case
separately. The bench state is that of its 11 runs on the RTL of commit
3a954c0, which all pass, and each layout result names its run in the run
records. The checks are described in "Esker-VPU checks and benches".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 1
     - With bank ``(g + r) mod 4``, the load write and the vd write of
       ``vle8 v8`` chained into ``vmacc.vx v16, x5, v8`` meet in 4 of 15
       cycles at LMUL 1 and in 60 of 71 at LMUL 8. From LMUL 2 up the vmacc
       collides with itself, so its retries never succeed and dispatch hangs.
     - serious
     - EG ``g`` goes to bank ``g mod 4`` of its physical register. The
       chain's streams then hold three different phases whatever the
       registers, and the second vector source is read one cycle after the
       first.
     - ``+test=review`` (chains at LMUL 1, 2, 4 and 8 over all register
       residues, bank assertion), ``+test=workload`` (LMUL 8 throughput),
       ``make model``, ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - 2
     - Under the old mapping, with ``g`` past 7, ``vle8 v0`` at m2 writes
       bytes 0 to 7 of v1 into bank 0 word 2, and ``vse8 v1`` at m1 reads
       bytes 32 to 39 from the same place.
     - serious
     - The mapping is per physical register, with ``g`` from 0 to 7.
     - ``+test=review`` (written at m2 and m8, read back at m1)
     - bench passing (3a954c0)
   * - 3
     - A store that waits for every earlier load request holds ``vse8 v0``
       of an m8 chain until load request 63. The 28 beats in flight use up
       the store credits, the freeze stops the load, and the unit
       deadlocks. At m4 the first store misses the 15-cycle bound.
     - serious
     - The wait became a test by 32-byte line, which S1 replaced in turn.
     - ``+test=workload`` (m8, disjoint buffers), ``+test=review``
       (overlapping lines), ``make model``, ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - 4
     - Five groups 2 ns apart on one ``scan_clk`` edge need at least 8.4 ns
       of spread at the fast corner with 5% OCV. The delay lines grow about
       2.2 times to the slow corner, which leaves 0.6 ns before the first
       edge of the next period.
     - serious
     - Two slots on alternate pulses (the top with lanes 0 and 1, then lanes
       2 and 3), with taps 2.4 ns apart at fast. A shift bit takes two
       pulses.
     - stagger check at slow, typical and fast with OCV, including the gap
       to the next pulse
     - stagger check with 10-cell taps (run 6): failed at fast, gaps
       1.90 and 1.83 ns. With 12-cell taps (run 14): passing, smallest gap
       2.30 ns at fast
   * - 5
     - At slow, with lane clocks 4.2 to 16.8 ns late, ``scan_en`` falling at
       12 ns removes the last shift edge of two lanes, and rising at 15 ns
       gives three lanes an extra shift.
     - serious
     - The tester changes ``scan_en`` only after ``scan_clk`` has been low
       for a full period and leaves an idle period on each side of capture.
       The slot flop is cleared while ``scan_en`` is low.
     - stagger check (every delayed clock has fallen before the earliest
       ``scan_en`` change), shift simulation through shift, capture and
       shift
     - stagger check with 12-cell taps (run 14): the last group clock
       falls 18.66 ns after the pad's edge at slow, before 20 ns. Shift
       simulation passing at both levels
   * - 6
     - With ``scan_in`` driven 10 ns after the pad edge, a group 16.8 ns late
       at slow takes the new bit one edge early, and at fast its
       ``scan_out`` shows another bit at the strobe. Timing against each
       group's own clock reports both clean.
     - serious
     - Each group samples every second pulse, which widens the windows. The
       stagger check derives every group's drive and strobe window from the
       pad edge at each corner, and the integration notes give them.
     - stagger check window report, which fails when a group has no common
       window at all three corners
     - stagger check with 12-cell taps (run 14): every group has a drive
       and a strobe window common to the three corners (integration notes)
   * - 7
     - The top's 68% utilization was counted over 0.82 mm² that include
       0.21 mm² of channels. The placeable area is then 92% full, and 99% in
       the west region.
     - serious
     - The 68% counts the west region and the east strip only. The west
       region is about 0.35 mm wide, the east strip 0.15 mm, and the die
       about 2.70 x 2.09 mm.
     - floorplan check with utilization by region
     - floorplan check passing (run 13): 71.5% over both regions, west
       region 82.2%. West region 501.12 um, east strip 175.68 um, die
       3095.52 x 2317.14 um
   * - 8
     - At slow the SRAM inputs need 0.7 to 1.0 ns of hold, about 0.6 ns more
       than a flop at the pin gives. A delay cell on each of the 1,072 SRAM
       inputs of a lane takes 17,500 µm², against about 11,200 µm² for 2% of
       the lane.
     - moderate
     - The 16 SRAM clock pins get a clock tree target about 0.6 ns early at
       slow, which also adds margin to the DOUT capture.
     - hold-buffer area at each level, hold slack at slow and fast in
       sign-off
     - hold-buffer area 0.22% lane, 0.42% top (run 6), 0.23% top (run 13).
       Lane hold +0.016 ns at fast in its first sign-off. Top not signed
       off
   * - 9
     - A load with vl 100 leaves bytes 100 to 103 of EG 12 undisturbed. A
       vmacc with vl 104 takes the aligner's bytes there from the bypass and
       stores wrong values.
     - moderate
     - The bypass serves only a consumer whose active bytes are the
       producer's (tightened by S2).
     - ``+test=review`` (vl and SEW change between a load and its consumer),
       ``make model``
     - model run, passing. Bench passing (3a954c0)
   * - 10
     - The credit loop is 13 cycles and the store queue had 12 entries, so
       the store side ran at 12/13 of a row a cycle even with ``st_ready``
       high.
     - moderate
     - The lane store queue has 14 entries.
     - ``+test=workload`` (throughput with ``st_ready`` high),
       ``+test=random`` (random back-pressure)
     - bench passing (3a954c0)
   * - 11
     - An m8 vmacc spans 135 cycles at 32-bit lanes and a strided m8 load
       about 2,048, both past the planned calendar horizon.
     - moderate
     - The horizon (96 cycles) covers the longest chained operation at
       64-bit lanes. Strided loads are not chained and book each row's write
       on its own.
     - ``+test=review`` (strided m8 loads and m8 chains, assertion that no
       booking falls past the horizon), ``make model`` (horizon scaled to
       48 cycles), ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - 12
     - Scanned flops drive ``A_MEN``, ``A_WEN`` and ``A_BIST_EN``, so every
       shift edge reads or writes the array, and ``A_BIST_EN`` changes while
       an enable is high.
     - moderate
     - In ``test_mode`` the SRAM wrapper holds ``A_MEN``, ``A_BIST_MEN`` and
       ``A_BIST_EN`` low, and the DOUT capture flops take a bypass of the
       write data.
     - shift simulation on the final netlist, with an assertion that the
       SRAM enables stay low, and the shift IR drop
     - shift simulation passing on the final netlists of run 16, with the
       SRAM enables held low. Shift IR drop 0.73% on VDD and 0.71% on VSS
       over both levels (``make ir-shift``, run 16)
   * - 13
     - A 55 µm east strip has about 229 vertical tracks for 256 rotator
       wires. Two SRAMs in a row take 1.57 mm, which is more than the middle
       third of the lane.
     - moderate
     - The east strip is about 0.15 mm wide. The SRAM rows are centred with
       about 0.3 mm free at each end of the lane.
     - global route overflow of the top, floorplan check (macro positions,
       keep-outs and pin sides)
     - floorplan check passing (run 13), east strip 175.68 um from its
       track count, about 0.4 mm free at each end of the lane. Top of run 13
       routed without overflow or router violations
   * - S1
     - With the line test of finding 3, ``vle8`` of 64 beats from 0x1000,
       ``vmacc.vx`` and ``vse8`` to 0x1500 deadlock: the first store beat
       waits for a load request that the frozen unit never makes. A
       ``vse8`` of 64 beats to 0x1000 followed by ``vle8`` from 0x1700
       deadlocks the same way from the other side.
     - serious
     - A load is posted only when no open store touches its lines, and a
       store starts only when every earlier load that touches its lines has
       made all its requests. No operation then waits for a later one.
     - ``+test=review`` (both programs), ``make model``, ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - S2
     - The bypass test compared vl only, so a consumer that names the second
       register of a group passed it. After ``vle8 v8`` at m2 with vl 300,
       ``vadd.vi v4, v9, 1`` at m1 with vl 256 takes rows of v9 that the load
       never wrote from the bypass.
     - serious
     - The bypass needs the same base register, the same SEW and a vl no
       larger than the producer's.
     - ``+test=review`` (vl and SEW change between a load and its consumer),
       ``make model``, ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - S3
     - The power plan placed five supply taps per rail on each of the north
       and south edges, ten in all, where the requirement gives five per
       rail. Both IR analyses would have been optimistic.
     - serious
     - Five taps per rail in total, three on the north edge and two on the
       south, or as the power grid script splits them. Both IR analyses use
       the same taps.
     - IR drop of the workload and of scan shift
     - five taps per rail, three north and two south, in the layout of
       run 16. Workload drop 0.09% in the lane (passing) and 1.37% on VDD
       and 1.57% on VSS at the top (open). Shift drop 0.73% over both
       levels (passing)
   * - S4
     - ``vmacc.vv`` at LMUL 2 and above reads vs1 at ``U + 2``, the phase of
       its own vd write at ``U + 10``. Row ``i`` is read in the cycle in which
       row ``i - 8`` is written to the same bank, so the operation can never
       be booked.
     - serious
     - Every .vv form writes vd late, at ``U + 12`` (phase 0).
     - ``+test=review`` (vmacc.vv at m2 and m8), ``make model``,
       ``+test=models``
     - model run, passing. Bench passing (3a954c0)
   * - S5
     - No rule held a later write behind a strided load. After ``vlse8 v8``,
       a ``vmv.v.i v8, 0`` can land its rows first, and a strided row
       assembled late then overwrites them.
     - serious
     - The destinations of a pending strided load are busy for readers and
       writers until its last row has been written.
     - ``+test=review`` (strided load, then overwritten in part),
       ``make model``, ``+test=models``
     - model run, passing. Bench passing (3a954c0)

Third review: lane width, clock gating and supply
-------------------------------------------------

The section of the specification that reopened the RTL freeze (32-bit lanes, inferred clock
gating, the outline rule applied to each top region, and the top's supply grid) was reviewed
before its RTL was written, again from the requirements and the plan alone, by hand and with
figures from the PDK's Liberty and LEF data. Nothing was simulated. It found seven faults, T1 to
T7. The state column gives what was run on the RTL and flow of this change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T1
     - At 32-bit lanes rows come two cycles apart, so two single-access streams of one
       operation meet in a bank when their offsets are equal mod 8. A ``vle8`` into
       ``vmacc.vx`` with the old vd read at ``2g + 3`` and the vd write at ``2g + 11`` puts the
       write of row 0 and the read of row 4 into bank 0 in cycle 11, and 60 times at LMUL 8.
       Both streams belong to one operation, so neither a later bypass nor a retry clears it.
     - serious
     - The 32-bit pipeline has its own offsets, distinct mod 8. Every form writes vd at
       ``U + 12``, and the calendar takes bank phases mod 8.
     - Sequencer model at both widths, with the write at ``U + 11`` kept as a counterexample
       that it must find. Bench at 32 bits (``make bench-width``), with the one-request-a-bank
       assertion
     - model passing at both widths. Bench passing at 32 bits (sign-off's bench step) and at
       64 bits (``make bench-width``), 11 of 11 runs each, on the RTL of 99671e1
   * - T2
     - With both rails running north and south on TopMetal2 over the lanes, a tap spread
       along its edge needs an east-west bus of one rail that crosses the other rail's
       straps on the same layer. The die has no band of its own at the north and south
       edges.
     - serious
     - Both rails run north and south on TopMetal2 from edge to edge, and a tap feeds the
       end of every strap of its rail in its share of the edge, so the block needs no edge
       bus. The chip grid brings each tap's current along that share (integration notes).
     - Top's static IR drop at the workload, per rail
     - 0.39% on VDD and 0.34% on VSS on the evaluation layout of run 18 with the lanes
       counted; 0.31% and 0.23% in the whole run of release 1.1 (run 23)
   * - T3
     - The south taps each carry about 1.5 times the current of a north tap over 1.5 times
       the length, so the drop along the south edge is about 2.25 times the north's. A 30 um
       bus at 0.5 A drops 0.85% along the south edge alone.
     - moderate
     - The strap widths and the tap spread are derived from the workload current in the
       specification, section Power grid. The south taps each take half of the south edge.
     - Top's static IR drop at the workload, per rail
     - as T2
   * - T4
     - Sizing each top region at 68% of its own cells makes the east strip about 42 um wide,
       which gives 175 vertical tracks for the store rotator's 256 wires.
     - moderate
     - The strip takes the larger of its cells at 68% and the rotator's wires, and the west
       region is sized on its own cells. The floorplan check judges each region on its own
       and lets the strip stay below 68% only where the wires set its width.
     - ``check-floorplan``
     - implemented (14dd111)
   * - T5
     - Slot A holds three groups. At the slow corner, with taps about 5.3 ns apart and a 50%
       duty, the top's falling clock edge comes 0.56 ns before lane 1's rising edge, and no
       duty cycle separates every edge of three groups at all three corners. The kit's flop
       takes about twice the clock energy on the falling edge.
     - moderate
     - Three slots of at most two groups, on successive pulses, and a stagger check that
       measures both edges.
     - ``check-stagger`` at the slow, typical and fast corners, and its bad case with a long
       high time
     - implemented (86418bf). Run 19: every rising and falling edge at least 2.37 ns (fast)
       and 2.62 ns (slow) from any other group's; run 23: 2.23 ns (fast) and 2.73 ns (slow)
   * - T6
     - If ``scan_en`` were registered at the lane's pins like the other inputs, the capture
       pulse would still see it high, and the lane would shift instead of capturing.
     - minor
     - None needed: ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode`` are not
       registered (interface document, section Lane ports).
     - Scan shift simulation of the lane and top netlists (``sims``)
     - passing on run 19 and on the builds of releases 1.0 and 1.1
   * - T7
     - The shift IR drop limit of 2% is not split between the levels, so 2% at each would
       pass.
     - minor
     - None needed: the project's shift IR check adds the two levels' drops and holds the sum
       to 2%.
     - ``ir-shift`` and its bad case ``ir-shift-bad``
     - release 1.0: 0.38% on VDD and 0.49% on VSS over both levels (run 19: 0.36% and 0.40%);
       release 1.1 (run 23): 0.49% and 0.36%

Fourth review: store descriptor in three beats
----------------------------------------------

The change that sends the store descriptor across the lane column in three beats of 27 bits
(section Store unit of the specification) was reviewed as an architecture change on its first
RTL, commit 16164e0, against the requirements and the specification. The review read the RTL and
the specification and ran the testbench with probe programs of its own at both lane widths. It
found no serious fault and seven smaller ones, U1 to U7. Its reason came from the global routes of
run 22 ("Layout runs"), in which the 80 wires of the descriptor sent in one cycle ran mostly
through one channel.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - U1
     - The beats left only once the memory-order wait had cleared, and the store could start
       only after the last beat, so a store that shares a line with an earlier load started
       two cycles later than before. An in-place ``vle8``, ``vmacc.vx``, ``vse8`` chain took
       20, 21 and 20 cycles at ``LOAD_LEAD`` 5, 7 and 8 on 64-bit lanes, against 19, 18 and 19,
       and a sustained in-place loop at LMUL 1 lost 4% to 6%.
     - moderate
     - The beats leave as soon as the store is in the start unit, and the start waits for the
       last beat and for the memory-order wait. The store unit writes nothing before the
       store's rows, which follow the start (commit 093b74a).
     - Testbench run ``shared_lines`` at both widths, which also fails a start that skips the
       wait
     - 17, 18 and 19 cycles at 64 bits and 25, 24 and 24 at 32 bits on 093b74a, no worse than
       before the beats at any ``LOAD_LEAD``. 13 of 13 runs pass at both widths
   * - U2
     - The bound of 15 cycles from a load to the store of its chained result holds for the
       chain through the result bypass. A chain whose store writes the load's own lines waits
       for the memory-order rule and took 19 cycles at 64 bits and 25 at 32 before this change.
     - minor
     - None in the design. The specification gives no bound for such chains, and the
       ``shared_lines`` run prints their latency.
     - ``shared_lines`` figure ``in_place_chain_latency_cycles``
     - 19 at 64 bits and 25 at 32 (LMUL 1)
   * - U3
     - The beats have no framing. A lost or extra beat, from a reset that reaches only one end
       or an upset, would shift every later descriptor.
     - minor
     - Not fixed. Both ends are reset by ``core_rst_n``, no descriptor is in flight for several
       cycles after its release, and every descriptor is sent whole. Logic that realigns the
       beats would act in no case that the specification allows, so no test could reach it.
     - Testbench run the store reset part of ``resets``, with a core reset at every beat of four descriptors
     - passing at both widths
   * - U4
     - The specification said that the store unit takes the synchronized core reset. It
       synchronizes the ``core_rst_n`` pin itself.
     - minor
     - Section Resets corrected.
     - Reading
     - done (2ccfb87)
   * - U5
     - The specification still described the descriptor as one registered transfer, handed over
       once the memory-order wait had cleared, and left the beats out of the parts that run
       through a freeze.
     - minor
     - Sections Channels, Store unit, Memory order, Freeze and Protocol models corrected.
     - Reading
     - done (2ccfb87)
   * - U6
     - With the beats sent after the wait, the last beat came exactly in the cycle of the start
       check in the isolated chain, with no cycle to spare.
     - minor
     - Resolved by the fix of U1, which sends the beats from the store's first cycle in the
       start unit.
     - Workload run, ``chain_latency_cycles``
     - 12 at 64 bits and 13 at 32, unchanged
   * - U7
     - The routing gain was argued, not built. The crossing is the descriptor's 28 wires plus
       the others between the regions, not 28 in all.
     - minor
     - Built to global route with 27 and with 34 top chains (run 22).
     - ``make channels``
     - 44 to 53 wires across the column's centre line, at most 43 of them in one channel,
       against about 82 tracks a channel; no overflow

Fifth review: clock gates for the top's own logic
-------------------------------------------------

The change that moves the top's own logic into ``vpu_core`` and synthesizes it apart, so that its
enables become clock gates (commits c662442 and 5db98bd, section Clock gating of the
specification), was reviewed as an architecture change against the requirements and the
specification. The review read the RTL, the core synthesis constraints, the join, the scan and
capture alignment steps, the test constraints and the sign-off configuration. It ran ``make
synth-vpu_core`` in its own build folder (52,600 cells, 10,520 registers, 1,075 gates, worst
slack -2.546 ns, total -384.0 ns, in 7 s) and the testbench through sign-off's bench step (``PASS
bench 17 of 17 items passed``, lane width 32, chain latency 13 cycles). It counted the gates and
their flops in that netlist with a short script (8,413 of the 10,516 flops that it parsed sit
behind a gate, no synchronizer stage does, and the bank calendar's 1,916 flops have no gate). It
ran the join on copies of the netlists as well. The lane's views were missing in the review's
build folder, so ``make synth-esker_vpu`` and everything after it were not run. The placed,
clock-tree and routed netlists of the project's main build folder, which contain ``u_core`` and
1,078 gates, were only read, with their clock reports and logs, and the review did not check which
commit they were built from. Not run: the top's layout, sign-off beyond the bench step, the
stagger check, the scan shift, BIST and reset simulations on netlists, equivalence and the shift
IR drop. The review found no serious fault and eleven smaller ones, V1 to V11. The state column
gives what was run afterwards on the layout of the gated top (run 24 in "Layout runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - V1
     - The sign-off configuration lists the AHB handshake crossings by their old paths
       (``u_regs/request_toggle``, ``u_regs/ack_toggle``, ``u_regs/request_word`` and the
       others). In the release 1.1 crossing table these registers appear as
       ``u_regs.ack_toggle`` and so on, and they are now ``u_core.u_regs.*``. Unless sign-off
       matches a trailing path, which the review did not test, every handshake crossing of the
       gated top comes out unlisted. Both toggle flops are now behind gates (``ack_toggle``
       behind ``clockgate$_41`` on ``core_clk``, ``request_toggle`` behind ``clockgate$_44`` on
       ``fabric_clk``), and the payload registers on both sides are gated too.
     - moderate
     - Rename the four entries to ``u_core/u_regs/...``, and check that the qualified scheme
       takes the gates whose enables follow from ``u_request_sync`` and ``u_ack_sync``.
     - ``signoff run --only crossings`` on the gated top
     - fixed (437a213): the entries name ``u_core/u_regs/...``; ``signoff run --only crossings``
       on the gated top passed, 11 of 11 items
   * - V2
     - ``scan_en`` is held by case analysis in every mode, so no timing report shows its tree.
       That tree now reaches the test enables of 1,075 gates on top of the top's flops. If its
       fall reaches a gate's latch after the capture pulse rises there, the gate passes the pulse
       whatever its functional enable says, and a flop that must keep its bit captures instead.
       The tester's idle period is the only margin, and nothing measures it.
     - moderate
     - Measure the latest ``scan_en`` arrival at every ``SCE`` pin of flops and gates at each
       corner, and fail where it does not fit within the idle period before the capture pulse.
     - ``check-stagger``, extended with the ``scan_en`` arrivals, and its bad case
     - fixed (c8f4747): ``check-stagger`` measures the latest ``scan_en`` change at every ``SCE``
       pin of flops and gates against the capture pulse and the first shift pulse, with the bad
       case ``check-stagger-scan-en-bad``. Smallest margin 12.66 ns (lane 2, slow)
   * - V3
     - The store unit's port-side registers load on ``st_ready``, which now reaches the enables
       of the store's gates through two cells (fan-out 43, then 41). In the core synthesis all 20 reported paths run from
       ``st_ready`` (3.2 ns input delay) to ``u_store/clockgate$_63`` to ``$_82``, at
       -2.546 ns. A gate's enable is checked at its own clock pin, a tree level ahead of its
       registers (the clock-tree log of the main build: ``core_clk reaches a clock gate 906.2
       ps before its last register``), so an input path loses that much against the same path to
       a flop. The routed netlist of the main build reads +0.237 ns setup in func, but sign-off's
       port budgets were not applied to it.
     - moderate
     - Keep the store's port and skid registers out of gating, or load them from the skid's own
       state, so that ``st_ready`` ends on flop inputs as before.
     - Sign-off ``slack`` and ``clocks`` on the gated top, func and bist at slow with OCV
     - Not changed in the design: sign-off's ``slack`` on the routed top passed 84 of 84 items,
       setup +0.144 ns at slow in func, and ``clocks`` passed 26 of 26
   * - V4
     - Hold in shift at the fast corner now crosses gate subtrees. Chains are stitched by
       location without regard to gates. By the timer, the main build's tree places the
       registers of ``core_clk`` 1.471 ns apart, and its routed clock report gives
       ``fabric_clk`` registers from 0.41 to 1.15 ns with a gate at 0.56 ns. The flow reports
       hold only in func and bist (+0.044 ns after routing), so hold in shift and capture is
       unknown.
     - moderate
     - Run sign-off on the gated top, and repair hold in shift at the fast corner in the flow if
       it misses. Keep hold buffers under the limit.
     - Sign-off ``slack`` in shift and capture at fast, and the hold-buffer check
     - Sign-off ``slack`` passed in shift and capture, hold +0.023 ns at fast, and +0.071 ns
       once the capture stage also repairs the AHB inputs and registers (04f56ee, b58e34e). Hold
       buffers 0.72% of the top's cell area
   * - V5
     - The specification says that the capture alignment absorbs the gates' extra tree level.
       That holds for the group means only. The shift gaps were last measured on an ungated top
       (run 17 checked them only in a mixed form), and with the gated lanes the capture skew was
       0.47 ns against the bound of 0.5 ns. The top's slot C rise against slot B's last fall,
       2.7 ns at slow in section Scan test, depends on the top's earliest register, which a
       deeper tree can move.
     - moderate
     - Build the top on the gated lane's views and rerun the alignment and the stagger check.
     - ``check-stagger`` at slow, typical and fast on the gated top
     - ``check-stagger`` on the gated top passed: smallest gap 2.30 ns (fast), capture skew of
       the group means 0.15 ns (slow)
   * - V6
     - Equivalence of the joined top is not shown. In the main build folder the top's job reads
       ``INCONCLUSIVE`` (the run had not ended by itself). Its log leaves out the hint ladder at
       every stage of the shell run's hints, because there ``vpu_lane is defined nowhere``
       (instance ``u_lane0`` in module ``esker_vpu``), so the 1,075 gates get no hints from that
       run.
     - moderate
     - Give the shell run's hint stages the lane box, or leave its hints out (it holds 91
       cells), then prove the top.
     - ``make equiv-esker_vpu``, and CI's proof of the last netlist
     - ``make equiv-esker_vpu`` on the routed netlist of the gated top: equivalent (exit 0). The
       shell run's hints cannot be read with the lane box, as the review says, and the proof did
       not need them
   * - V7
     - The join decides which modules both netlists hold unchanged before it renames anything. On a copy
       of the shell netlist with one extra wire in ``vpu_sync``, the join printed ``1 shared and
       equal, 1 renamed: vpu_sync``. It kept ``vpu_sync_core`` with no instance and dropped the
       core's ``vpu_reset_sync``, so the store unit's reset synchronizer was bound to the shell's
       ``vpu_sync``. Today both texts are equal and nothing is renamed.
     - minor
     - Compare the modules after renaming, or rename every core module that instantiates a
       renamed one, and fail on a module that is defined but never instantiated.
     - A bad case for the join, with one common module changed
     - fixed (437a213): modules are compared after their children are renamed. On the review's
       bad copy the join now renames ``vpu_sync`` and ``vpu_reset_sync`` and keeps both
   * - V8
     - Synchronizer outputs now drive gate enables. ``u_core_up_sync/q`` ends on
       ``clockgate$_46`` with 0.65 ns of setup skew, because the gate's clock pin is early, and
       this shortens the resolution time. Of 13.33 ns that is small, and no synchronizer stage
       itself is behind a gate.
     - minor
     - None needed in the design. The crossing entries of V1 must name the gates' enables as
       qualified by these synchronizers.
     - Netlist count above (no stage behind a gate), and ``signoff run --only crossings``
     - stage count done on the core synthesis; ``signoff run --only crossings`` passed, 11 of 11
   * - V9
     - The lane budgets in the core synthesis constraints rest on figures the lane's views do not
       give. The constraints cite up to 1.2 ns of setup and 2.2 ns from the clock pin to an
       output, but the gated lane's slow view gives up to 0.985 ns (``st_pop``) and 3.77 ns
       (``st_data``, ``bist_fail_info``), with 1.435 to 1.967 ns of internal tree. The 2.6 ns
       input budget holds only because the top's tree reaches the lanes' clock pins about 1.2 ns
       before its own registers, and no document states that offset.
     - minor
     - Derive the lane pin budgets from the views less the lane's insertion delay, and state the
       offset in section Clock gating.
     - Reading, and ``make flat-timing`` on the gated top
     - fixed in the constraints' comment (437a213), which now gives the budgets as allowances and
       leaves the lane pins to the layout's timing on the lanes' views. Flat timing passes in every
       mode
   * - V10
     - The specification contradicts itself. Open items still says that the top gets no clock
       gates and keeps about 17,800 cells of hold multiplexers. Section Scan test still gives the
       top 9,659 flops, against 10,520 registers in ``vpu_core`` alone. Section Clock gating cites
       the run record by file name. The core synthesis constraints say that no path of
       ``vpu_core`` carries an exception other than the two crossings, but the top's
       constraints bound the reset pins and take hold off them, while the core constraints time
       ``core_rst_n`` as a plain input at 1.0 ns.
     - minor
     - Correct Open items and the flop count, cite the run record by its title, and say in the
       constraints that the reset exceptions of the top do not apply in this synthesis.
     - Reading
     - fixed in the specification for release 1.2
   * - V11
     - ``vpu_core`` is synthesized at its own default ``LANE_WIDTH``, so the sizing parameter
       now has two defaults (``esker_vpu`` and ``vpu_core``) that must agree.
     - minor
     - None needed while the join refuses a mismatch.
     - The join's parameter check
     - covered. With ``vpu_core`` set to 64 on a copy, the join stopped with ``vpu_core is
       instantiated with LANE_WIDTH = 32'sh00000020, but synthesized at 64`` and exit 1. With the
       committed RTL it printed ``7 modules of the top and 8 of vpu_core (2 shared and equal, 0
       renamed: none)``

Sixth review: march table push after a core reset
-------------------------------------------------

The ECO that sets the march table's read-back copy to March C- on a core reset and then writes the
same table to the four lanes (``eco/march_readback_rtl.patch``, sections Memory BIST and Clocks,
resets and modes of the specification, and the interface and integration notes of commits 6bf3aba
and af44736) was reviewed against the specification. The review read the patch, the AHB
registers, the lane's table path in ``lane_ctrl`` and ``lane_mbist``, the reset synchronizers and
the top, and worked resets, writes and BIST starts through the push cycle by cycle. On the patched
sources of ``make eco-sources`` it ran the testbench's 12 runs, each with the march guard bound
into the lanes, the four-state reset bench, and a probe bench of its own that compares the copy
with the tables of all four lanes after each case. Four mutants of the patch went through the same
12 runs. It also synthesized the patched ``vpu_core`` with the release's script and constraints in
its own build folder (52,575 cells, 10,526 registers, 1,072 gates, in 9 s) and read the release's
core synthesis and routed netlist. No ECO of the routed database existed yet, so equivalence,
layout, timing, scan and netlist simulations of the ECO were not run.

The patched RTL held in every case below (``core_clk`` 6.45 ns, ``fabric_clk`` 13.33 ns). Core
edges are counted from the rise of the ``core_rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - power-up from both resets, four-state
     - The core domain leaves reset at edge 2 and the lanes at edge 4. The lanes take the push at
       their pins from edge 20 to 35 and hold March C- in all 16 entries from edge 36.
       ``push_done`` rises at edge 34. ``cfg_table_we`` is never unknown after the reset, and the
       lanes' tables are unknown only until the push. The reset bench passes.
   * - clocks running from an unknown state, then both resets
     - March C- in the copy and the lanes after the push
   * - a second core reset at each edge from 0 to 40 after the release, on a table of other
       words, 214 ns and 3 ns long
     - March C- in the copy and all four lanes in all 82 cases
   * - a write of ``MARCH0``, ``MARCH5`` or ``MARCH15`` started at each of 30 fabric edges after a
       core reset
     - The first three answer ERROR and change nothing. The others are held until the push has
       ended, and the copy and the lanes then hold the written word and March C- elsewhere.
   * - a BIST start on one background at each of 26 fabric edges after a core reset, on a table of
       one element
     - Three answer ERROR and 23 are held. Each of these runs March C- (done 661 or 662 cycles
       after its OKAY, 646 at the lanes) without a fail bit.
   * - a core, a fabric or both resets at each of 40 core cycles of a ``MARCH3`` write
     - The copy and the lanes agree in all 120 cases. After a fabric reset alone the entry holds
       the old or the new word.
   * - a second reset of each kind at each of 44 core cycles of a write that the push holds
     - A core reset ends it in ERROR and a fabric reset aborts it. The copy and the lanes agree
       and read back alike in all 132 cases.
   * - a fabric reset at 21 points of the push, and a fabric reset alone
     - The next write takes the usual 5 wait states and lands in the copy and the lanes.
   * - a core reset at 12 points of a running BIST
     - March C- everywhere after the push
   * - capture clocking (``test_mode`` high, ``scan_en`` low) with the resets at the pins
     - The push completes on ``scan_clk``.
   * - the testbench's 12 runs with the march guard
     - All pass and the guard never fires. The resets, AHB reset and scan runs take 21, 496 and
       80 cycles more than on the release RTL.

By reading, the reset table decodes as March C- in the controller's format. An AHB write and a
push write never meet, because the last push write leaves at edge 34 and an AHB write at edge 36
at the earliest. The new update of ``request_seen`` equals the old one whenever ``push_done`` is
high, and a fabric reset alone leaves the push running. The push keeps the top's guarantee that no
table write reaches a lane during a march, since the core reset ahead of it clears every march. The
review found no fault in the patched RTL, but one serious gap in its verification and seven
smaller findings, W1 to W8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - W1
     - No run of the testbench sees the change. Four mutants of the patched file pass all 12 runs:
       the push without its wait (its first write reaches the lanes while they are still in reset,
       so every lane keeps its old entry 0), no push at all, the copy reset to 0 as in release
       1.2, and AHB requests let through during the push. With the last one a ``MARCH`` write lands
       in the copy only, and a BIST start runs the old table or a half-written one, which failed
       in all four lanes in the probe. No run reads ``MARCH`` after a reset, every BIST run writes
       March C- first, and the lanes hold March C- whenever a run resets them.
     - serious
     - The new tests write a table of other words into all 16 entries before each core reset,
       read all 16 words back after power-up and after each reset, start a BIST after a core reset
       without writing the table and check its length and result, and start ``MARCH`` writes and
       BIST starts at every fabric edge of the push. Entries 6 to 15 never run while entry 5 ends
       the algorithm, so one case clears bit 15 of ``MARCH5`` after a reset and checks the run's
       length against the read-back. The four mutants become directed bad cases, as in
       ``sim-mutants``.
     - new runs of the testbench with the march guard, the four mutants as bad cases, sign-off's
       mutant draw on the patched RTL
     - fixed: the bist and ahb_reset runs of the ECO's testbench read the table back after power-up
       and each reset, run it without a rewrite and race writes against the push; the four mutants
       are the cases of ``make eco-bench-faults``, and ``make eco-bench-bad`` fails on release
       1.2's RTL
   * - W2
     - The documents give the end of the push and the delay of the first access in five places, with
       no common starting point, and none gives what the patched RTL does. The push ends at edge 34
       (32 after the synchronized release) and the lanes hold the table from edge 36. No core-domain
       access answers OKAY before edge 42, and one started between the end of the ERROR window and
       edge 28 completes at edge 42 or 43. A ``STATUS`` poll started once the ERROR window has
       passed takes 12 to 14 wait states, and a write started at edge 6 takes 15, against 5 on the
       release RTL. At a fabric period of 9.7 ns the poll takes 20 (6 before), and at 24.3 ns 7. The
       plan says that the push ends 32 cycles after the release, the interface that the table is
       written in the 32 cycles after the release, and the integration notes that the first access
       may wait up to 32 core cycles, that core-domain registers answer with 5 wait states in
       simulation and up to 7 in silicon, and that ``STATUS`` answers OKAY about the fourth fabric
       edge after the later release. It now completes near the twentieth. A master, an interconnect
       timeout or a boot loop set from these figures fails the first access after every core reset.
     - moderate
     - Give the delay once in the plan, counted from the pin's rise, and derive from it the worst
       wait in fabric cycles for the integration notes (about 277 ns from the rise of
       ``core_rst_n`` to the end of the first access, 15 wait states at 75 MHz). Correct the
       sentence on wait states and step 4 of the power-on sequence.
     - a run that starts a ``STATUS`` read at every fabric edge after a core reset and checks its
       end and wait states against the documented bound, at fabric periods of 9.7, 13.33 and
       24.3 ns
     - fixed in the specification, the interface and the integration notes (0dfee82)
   * - W3
     - The patch adds six flops (``push_count[4:0]`` and ``push_done``) and gives 16 bits of the
       copy a reset value of 1 (``march_table[0][1]``, ``[1][3]``, ``[1][4]``, ``[1][12]`` and
       twelve more). The kit's only scan flop with a set, ``sg13g2_sdfbbp_1``, is dont_use, and the
       synthesis of the patch makes those 16 bits inverted registers. On the routed database that
       means six new scan flops to stitch and an inverter on D and on Q of 16 placed
       ``sg13g2_sdfrbpq_1``. Nothing says which chain takes the new flops. Left off, they are
       unknown in capture, because the tester holds the resets high, and ``push_done`` gates every
       core-domain request and ``cfg_table_we``. The specification's counts change as well (10,520
       register bits and 1,075 gates of ``vpu_core``, and the top's 10,528 flops in 27 chains).
     - moderate
     - Make the six flops scan flops on a chain of the west region next to ``u_regs`` (a chain of
       393 becomes 399, under the limit of 400 and within the 10% balance), keep the copy's chain
       order, and update the counts in sections Clock gating and Scan test and the chain lists.
     - ``chain-lists`` and ``check-chains`` on the ECO's final DEF, the floorplan check's chain
       limits, ``sim-scan-top`` on the ECO netlist
     - fixed: the ECO puts the six flops on a top chain after ``all_done_last``, and ``make
       sim-scan-top`` passes on the ECO's netlist
   * - W4
     - The push must also open the clock gates of ``cfg_table_addr`` and ``cfg_table_data``. In the
       routed release these are ``u_core/u_regs/clockgate$_33``, ``$_34`` and ``$_35``, and
       ``$_35`` also gates ``load_lead[2:0]`` behind hold multiplexers. An ECO that only changes
       the input of ``cfg_table_we`` sends 16 writes of address 0 and data 0 (their reset values),
       so entry 0 of every lane becomes 0 and the others keep old words, which only the tests of W1
       would see. A new synthesis of the patch is no guide for the ECO. It drops these gates
       (1,072 gates for 8,396 bits against 1,075 for 8,416) and keeps other copies of the load
       unit's duplicated ``merge`` registers (bits 1 and 5 instead of 3 and 7), in a module that
       the patch does not touch. The request qualifier also changes from the synchronizer's XOR to
       its AND with ``push_done``, which the crossing check must still accept.
     - moderate
     - Add ``push_write`` to the enables of the three gates and to their hold multiplexers, leave
       ``load_lead`` as it is, and prove the ECO netlist against the patched RTL instead of
       comparing it with a new synthesis.
     - ``make equiv-esker_vpu`` of the ECO netlist against the patched RTL, sign-off's register
       match, ``signoff run --only crossings``, ``slack`` in func, bist, shift and capture on the
       ECO layout
     - fixed otherwise: the ECO puts the 20 ``cfg_table`` registers on the ungated core clock as
       the synthesis of the patched RTL does and removes ``clockgate$_33`` and ``$_34``, while
       ``$_35`` keeps ``load_lead``; the equivalence checker proves the ECO's netlist equal to the
       patched RTL
   * - W5
     - The plan says that the copy and the lanes' tables change together and that a write is made in
       the copy in the cycle in which it leaves for the lanes. The lanes take each write two edges
       after the copy, and after a core reset the copy holds March C- at once while the lanes hold
       it only from edge 36. The read-back rests on the hold of requests, which the text gives only
       as a consequence. The plan also gives the push's cost as 16 cycles, while requests are held
       for 32 cycles after the synchronized release, and the reason it gives for the wait, the
       lanes' release two cycles later, does not explain 16 cycles. One cycle of wait is the least
       that works in the RTL, since the mutant without a wait loses entry 0 in every lane.
     - minor
     - Say that the lanes take a write two cycles after the copy, that after a core reset they
       take the table by edge 36, and that every core-domain access waits until then, so that a
       read returns what the lanes will run. Give the cost as 32 cycles of held requests, and the
       wait of 16 as margin over one cycle behind the lanes' later release.
     - reading
     - fixed in the specification (0dfee82)
   * - W6
     - Section Memory BIST over AHB of the integration notes still makes writing the march
       elements a step of every BIST, while the power-on notes say that the table holds March C-
       after a reset. The March C- words are now written out five times, twice in the plan, once in
       the interface and twice in the integration notes.
     - minor
     - Make step 2 apply only to another algorithm, and give the words once, in the plan's table,
       with the other documents pointing to it.
     - reading
     - fixed in the integration notes and the interface (0dfee82)
   * - W7
     - After a scan test the copy and the lanes' tables hold scan data, and only a core reset
       brings back the push. The plan promises the read-back after power-up and after either
       reset, but the integration notes do not say that mission use after a test needs a core
       reset with ``test_mode`` low. The scan run of the testbench resets after each window
       (``reset_after_shift``) but reads no ``MARCH`` word afterwards.
     - minor
     - Add the core reset after test to section Test of the integration notes, and read the table
       back after the scan run's reset in the new tests.
     - scan run with a read-back of ``MARCH0..15`` after its reset
     - fixed: the integration notes (0dfee82), and the scan run of the ECO's testbench reads the
       table back after the reset that follows each shift window (the copy only, since a march in
       test mode reads the SRAM's write bypass)
   * - W8
     - The plan repeats for the table that a write in flight when either reset asserts takes
       effect completely or not at all. For a fabric reset the request payload (fabric side,
       ``fabric_handshake_rst_n``) and ``access_go`` (core side, through ``fabric_rst_core_n``)
       clear asynchronously from the same pin through two reset trees. A core edge between the two
       clears takes a partly cleared ``request_data`` into the copy and, at the same edge, into
       ``cfg_table_data``. The copy and the lanes still agree, but the entry may hold neither word.
       The RTL has no skew between the trees, and no simulation of it can show this. The same
       holds for ``LOAD_LEAD`` in the release RTL.
     - minor
     - Keep the claim that the copy and the lanes agree, and state the all-or-nothing rule as
       holding only when both trees clear between the same two core edges, or drop it for a fabric
       reset alone.
     - reading
     - fixed in the RTL of release 1.5: each end of the handshake is cleared only by its own
       reset, the core side copies the payload as the request arrives, and the specification
       states the all-or-nothing rule without the partly cleared word; the crossings check's
       narrowed entries fail on the earlier netlist (``runs/release_1.5.rst``)

Seventh review: spare cells and the frozen floorplan
----------------------------------------------------

Release 1.4 puts the march table push into the RTL and spare cells into both levels, and keeps the
outline, pins, lane places and power grid of release 1.3. A fresh review got the specification's
section Floorplan with its parts Frozen outline and Spare cells, and worked cases through them:
a change the size of release 1.3's at the north-west corner of the west region, a spare flop in
shift and in capture, tie-cell fanout, the hold-buffer count, the lane's utilization in its frozen
outline, and what sign-off's structure, equivalence and clock checks make of spares. It read the
slow corner's Liberty, release 1.3's routed layouts and its change's cell list and edit script, the
flow's scan stitching and the hold-buffer check, and timed one spare flop with a tied clock on a
small netlist. It ran no layout or sign-off. These cases held: three clusters hold the whole
change type by type (inverters 60 of 59 needed, ``a22oi`` 18 of 18, flops 6 of 6); the corner's
three nearest clusters are 100, 402 and 509 um away; the change's deepest cone, with nets of 402,
710 and 509 um at that corner, arrives at 4.72 ns against 5.57 ns; 16 tie-low cells serve 123 pins
at up to 8 each; the lane rises from 65.5% to 66.4% after placement, inside the floorplan check's
60 to 67%; the chains stay within 400 and their 10% balance.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - The scan stitcher takes every flop with a scan input, so spares placed before it would
       join chains with their clocks tied low, and every such chain stops shifting.
     - serious
     - The stitcher and the chain lists leave out every instance named ``spare_``.
     - ``make check-chains`` (chain lists traced from the final DEFs), scan shift simulations of
       ``make sims``
     - fixed
   * - S2
     - ``dont_touch`` on a flop that sits on a clock net stops the tree builder.
     - serious
     - The spare flops' clocks are tied, so they are on no clock net, and the tree builder sees
       the same sink counts as without spares (lane 3,721, top 10,428 and 110).
     - the flow's clock-tree stage at both levels
     - fixed
   * - S3
     - A spare flop hung on a leaf of the tree up to the fanout of 8 breaks the clock slew limit:
       a ``buf_2`` leaf read 191 ps with 8 sinks and 159 ps with 5, against 150 ps, and the
       routed top's leaves near the north-west corner already carry 3 to 5.
     - serious
     - A leaf takes a spare flop only up to its fullest sibling's sink count, and otherwise the
       change builds a new leaf from the cluster's ``buf_2`` (specification, Spare cells).
     - the rule, for the first change that uses a spare flop; no test yet
     - fixed in the specification
   * - S4
     - The reach assumed the inverter's 5.1 ns/pF for every spare. The complex gates are weaker
       (``nand2_1`` 6.9, ``a22oi_1`` 9.1, ``o21ai_1`` 10.6, ``nor4_1`` 18.5 ns/pF), and a
       ``nor4_1`` driving 560 um breaks the 2.5 ns transition limit (2.59 ns).
     - moderate
     - Long nets, those that leave a cluster, are driven by spare inverters and buffers only.
     - the rule, for the first change; no test yet
     - fixed in the specification
   * - S5
     - A path that needs a cell type held once a cluster in three clusters hops twice, and the
       three clusters nearest a point can lie 710 um apart. With the hops driven by the wrong
       cells the change's ``nor3`` path arrives at 5.77 or 6.56 ns against 5.57 ns.
     - moderate
     - The clusters of a path are taken in the order of their places, so that no hop is longer
       than the pitch (409 um at most), and long nets are driven by inverters and buffers (S4).
     - the rule, for the first change; no test yet
     - fixed in the specification
   * - S6
     - A flop with a tied clock pin reads as an unclocked register in the timer's own setup check,
       and the help does not say that sign-off's constrained check passes it.
     - moderate
     - Run sign-off with the spares in before keeping the form.
     - sign-off's constrained, clocks and slack checks at both levels with the spares in
     - no fault: constrained and clocks pass at the lane and the top
   * - S7
     - The budget named no area. The 12 lane clusters (8,339 um2, 571.5 um2 of spares and 123.4 of
       ties each) are 1.91% of the routed lane, 2.003% of its placed area and 2.17% of its
       synthesized area.
     - minor
     - The specification takes the final layout's standard-cell area without spares and fillers,
       and states the placed-area figure.
     - the spare report of the flow at placement and after fill
     - fixed in the specification
   * - S8
     - The corner was named as the point that binds the pitch, but the west region's north and
       south edges at x = 556 um have their third cluster 556 um away, and a single column 50 um
       from the east strip's west edge leaves a point 582.7 um from its third cluster.
     - minor
     - Name the true binding points and put a single column on the area's centre line.
     - the floorplan check's ``spare_reach`` item
     - fixed in the specification and the flow
   * - S9
     - The top's chains hold up to 394 flops, so seven spare flops in one chain break the limit
       of 400.
     - minor
     - No chain takes more than six spares.
     - the rule, for the first change; ``make check-chains`` then
     - fixed in the specification
   * - S10
     - The hold-buffer check counts by name, so spares are never hold buffers, but its total area
       took the spares in and understated the share by about 1.7% of itself.
     - minor
     - The check leaves spares out of the total too.
     - ``make check-hold-buffers`` and its bad case
     - fixed
