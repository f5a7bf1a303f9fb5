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
