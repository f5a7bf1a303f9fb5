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
