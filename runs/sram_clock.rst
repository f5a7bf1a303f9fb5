Lane clock tree: SRAM clocks ahead of the registers
===================================================

The tree builder, left alone, balanced the SRAM clock pins with the registers and spent skew on
timing: latency 1.31 to 2.09 ns, skew 0.78 ns, with the SRAMs at 1.25 ns. We now take the SRAM
clock pins off the net before the tree is built, bound the skew at 0.25 ns, and hang each SRAM
on a buffer of its own fed from a point of the finished tree.

The first choice of the tap by an estimate of wire delay (0.3 ps/um from the driver) put the
SRAMs only 0.04 to 0.20 ns ahead. Tapping the root net, which the port drives, slowed the whole
tree by 0.28 ns. The flow now leaves the root out, ranks the inputs of the tree's cells by the
estimate, and measures the five best for each SRAM against the registers' mean, which moves with
each new branch.

================== ============ ============== ==========================
SRAM               clock ns     ahead ns       registers' mean ns
================== ============ ============== ==========================
``u_bank0``        0.493        0.593          1.086
``u_bank1``        0.624        0.462          1.086
``u_bank2``        0.488        0.598          1.086
``u_bank3``        0.625        0.461          1.086
================== ============ ============== ==========================

Before the tree, hold at the SRAM inputs missed by up to 0.64 ns (``u_mbist/bist_din`` into
``A_DIN`` and ``A_BIST_DIN``). After it, hold repair found two SRAM pins short by 0.08 ns and
mended them with four buffers, and hold was 0.06 ns over both corners. The port registers lie
within 0.037 ns of the clock's mean.

Banks 1 and 3 are 0.46 ns ahead, not 0.6 ns: no point of the tree near them was earlier. The
early amounts are from placement estimates and are not yet checked on extracted wires.
