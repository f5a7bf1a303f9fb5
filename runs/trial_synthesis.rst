Trial synthesis and the lane width
==================================

The first synthesis of the whole design, with ``LANE_WIDTH`` at its planned 64 bits, came out
well above the estimate of the requirements. The counts below are from the synthesis of
commit ceb9d5c (``make synth``, slow corner, 6.45 ns, scan flops not yet swapped in), with the
lane as a hardened block at the top. Cells include buffers and ties.

========================= ========= ========== ==========
unit                      cells     registers  estimate
========================= ========= ========== ==========
``vpu_lane`` (one)        36,340    4,558      26,000
``esker_vpu`` own logic   59,422    9,660      28,000
whole design              204,782   27,892     132,000
========================= ========= ========== ==========

By unit, the lane is ``lane_mac`` 15,391, ``lane_store_queue`` 4,921, ``lane_alu`` 3,889,
``lane_operand_xbar`` 3,214, ``lane_ctrl`` 2,697, ``lane_mbist`` 2,206 and ``lane_writeback``
1,754, with about 320 for each bank's capture logic and 141 for each SRAM wrapper. The top is
``vpu_chain_sched`` 21,655, ``vpu_lsu_load`` 17,465, ``vpu_lsu_store`` 9,471,
``vpu_bank_calendar`` 6,995, ``vpu_ahb_regs`` 2,012 and ``vpu_dispatch_queue`` 1,680.

Most of the excess is storage and the multiplier, not control. The load return FIFO alone is
2,048 flops, the store queue 1,008 flops a lane, and the Booth multiplier of 64-bit lanes about
13,000 cells before its pipeline registers. A plain AND-array multiplier was tried first and was
17,700 cells, so the Booth array stays.

We keep ``LANE_WIDTH`` at 64. A 32-bit lane would bring the total nearer the estimate, roughly
halving the MAC and the operand path, but it is not implemented: the lanes elaborate only at 64
bits, and 32-bit lanes need the sequencer to issue a row every second cycle and a calendar
horizon of about 144 cycles. So the design is about 55% over the cell estimate with the
parameter at its planned value. Both levels stay within the size bars of the specification's
limits (1.5 times 52,000 cells for the lane and 1.5 times 56,000 for the top's own logic),
although the top's own logic is just over the planned 56,000.

Inferred clock gating was tried on the lane alone and gave 25,906 cells instead of 32,691 for
the same RTL, mostly by removing the freeze hold multiplexers. It is not in the flow yet,
because the scan stitching would then have to drive every inferred gate's test enable.

Counts with clock gating at both widths
---------------------------------------

Synthesis now infers clock gates on the kit's integrated gate for every enable of eight bits or
more (``clock_gating.rst``), and the lanes elaborate at 32 and 64 bits. We synthesized both
widths with gating in, from the RTL of the lane-width branch at commit 90d4729 with the
synthesis script of commit ffb5fdc (slow corner, 6.45 ns, scan flops not yet swapped in, the
lane as a hardened block at the top). Cells include buffers, ties and clock gates.

========================= ========== ========== ==========
unit                      64-bit     32-bit     estimate
========================= ========== ========== ==========
``vpu_lane`` (one)        26,943     17,853     26,000
``esker_vpu`` own logic   59,447     68,403     28,000
whole design              167,219    139,815    132,000
========================= ========== ========== ==========

By unit at 32 bits, the lane is ``lane_mac`` 6,843 (13,688 at 64), ``lane_store_queue`` 2,497,
``lane_operand_xbar`` 1,848, ``lane_mbist`` 1,641, ``lane_alu`` 1,457 (2,897), ``lane_ctrl``
1,135 and ``lane_writeback`` 1,053, with about 155 for each bank's capture logic and 141 for
each SRAM wrapper. The top is ``vpu_chain_sched`` 22,447 (21,584 at 64), ``vpu_lsu_load``
17,779, ``vpu_bank_calendar`` 14,903 (7,070), ``vpu_lsu_store`` 9,398, ``vpu_ahb_regs`` 2,055
and ``vpu_dispatch_queue`` 1,679.

The 32-bit design is nearer the requirements' 132,000 cells, so ``LANE_WIDTH`` is set to 32. It
is still 7,815 cells (6%) over, and all of it is in the top's own logic, which is 40,403 cells
over its estimate of 28,000 while the four lanes together are 32,588 under theirs. The causes, by
unit:

- The top gets no clock gates. Every top register is clocked through the test controller's
  clock multiplexers, and synthesis gates nothing behind a clock that leaves a cell. A trial with
  the multiplexers bypassed and the test pins timed gave 41,822 cells for the top at 64 bits,
  so about 17,800 cells of hold multiplexers remain in the top.
- The load return FIFO is 2,048 flops of storage (eight 256-bit entries), which alone is more
  than a third of ``vpu_lsu_load``.
- The calendar's horizon doubles at 32 bits (160 cycles of reservations for four banks), which
  doubles ``vpu_bank_calendar``.
- The scheduler holds the per-register landing times, read counts and bypass windows of all 32
  registers, which the estimate did not count.

Counts with clock gating at both levels
---------------------------------------

The top's own logic is now the module ``vpu_core``, which is synthesized apart with its clock
ports as clocks, so its registers get clock gates as the lane's do. ``make count-width``
synthesizes the lane, ``vpu_core`` and the top shell at both lane widths into
``count_width/32`` and ``count_width/64`` under the build folder. The width is set as a
parameter of each level's top, so the RTL defaults stay at 32. The shell takes the lanes and
``vpu_core`` as boxes. The counts below were run on commit fde92f5 (slow corner, 6.45 ns, scan
flops not yet swapped in).

Cells are counted as synthesis counts them in each level's flat cell report, so they include
buffers, ties, clock gates and the four SRAM macros of each lane. The shell's count leaves out
its five boxes. Registers are the flops of the same report, and gated bits are the registers
that the netlist clocks from a clock gate. The whole design is four lanes, ``vpu_core`` and the
shell. The target fails if a synthesis fails or a report can't be read.

================================ ========== ==========
count                            32-bit     64-bit
================================ ========== ==========
``vpu_lane`` (one) cells         17,814     27,028
``vpu_lane`` (one) registers     3,721      4,570
``vpu_lane`` (one) clock gates   426        521
``vpu_lane`` (one) gated bits    3,382      4,148
``vpu_core`` cells               52,600     44,119
``vpu_core`` registers           10,520     9,657
``vpu_core`` clock gates         1,075      1,013
``vpu_core`` gated bits          8,413      7,915
top shell cells                  86         86
top shell registers              10         10
top shell clock gates            3          3
top shell gated bits             0          0
whole design cells               123,942    152,317
whole design registers           25,414     27,947
whole design clock gates         2,782      3,100
whole design gated bits          21,941     24,507
whole design against 132,000     -8,058     +20,317
================================ ========== ==========

The 32-bit design is 8,058 cells (6.1%) under the requirements' 132,000 and the 64-bit design
20,317 cells (15.4%) over, so ``LANE_WIDTH`` stays at 32, as the RTL has it.

Gating in ``vpu_core`` takes 15,717 cells from the top's own logic at 32 bits and 15,242 at
64. The earlier counts, with gates in the lanes only, compare as follows (top's own logic is
``vpu_core`` and the shell together).

======================= ============ ========= ============ =========
unit                    32-bit       32-bit    64-bit       64-bit
                        lanes only   both      lanes only   both
======================= ============ ========= ============ =========
``vpu_lane`` (one)      17,853       17,814    26,943       27,028
top's own logic         68,403       52,686    59,447       44,205
whole design            139,815      123,942   167,219      152,317
======================= ============ ========= ============ =========

The lane moved by up to 85 cells between the two runs, which were made on different
commits. ``vpu_core`` is larger at 32 bits than at 64 mostly because the calendar's horizon
doubles, and ``vpu_bank_calendar`` gets no clock gate at either width (1,916 registers at 32
bits and 1,148 at 64, all on the plain clock).

By unit, from the by-module cell reports, with each unit's own submodules in its count and the
number of copies in parentheses:

================================== ========== ==========
lane unit                          32-bit     64-bit
================================== ========== ==========
``lane_mac``                       6,854      13,651
``lane_store_queue``               2,492      2,483
``lane_operand_xbar``              1,836      2,393
``lane_mbist``                     1,646      1,624
``lane_alu``                       1,450      2,905
``lane_bank`` (4)                  1,188      1,200
of which ``vpu_sram_64x64`` (4)    564        564
``lane_ctrl``                      1,140      1,241
``lane_writeback``                 1,009      1,187
``vpu_reset_sync``                 3          3
``vpu_lane`` own logic             196        341
================================== ========== ==========

================================== ========== ==========
``vpu_core`` unit                  32-bit     64-bit
================================== ========== ==========
``vpu_chain_sched``                32,406     23,816
of which ``vpu_bank_calendar``     14,812     7,019
``vpu_lsu_load``                   10,688     10,773
``vpu_lsu_store``                  6,789      6,819
``vpu_ahb_regs``                   1,870      1,858
``vpu_dispatch_queue``             829        826
``vpu_core`` own logic             18         27
================================== ========== ==========

The shell's three clock gates are the scan slot gates of ``vpu_test_ctrl``, which the RTL
instantiates. They drive the group clock multiplexers, so no register of the shell is behind
them, and synthesis infers no gate in the shell.

The shell is synthesized here without the lane's timing view, because there is no 64-bit lane
layout. At 32 bits we checked it against the flow's own synthesis of the top with the routed
lane's view (``make synth-esker_vpu`` on the same RTL), which also gives 86 cells besides the
boxes.

Some figures were not checked further:

- The gated bits counted in the netlist are 1 to 8 fewer than the synthesis log's own gating
  figures (3,382 against 3,383 for the lane and 8,413 against 8,416 for ``vpu_core`` at 32
  bits). We did not look into the difference.
- ``vpu_ahb_regs`` gets 52 gates for 409 of its 435 registers at 32 bits but 11 gates for 88
  at 64, although its RTL does not depend on the width. Its cell count hardly changes.
- These are synthesis counts only. No 64-bit layout or timing was run.
