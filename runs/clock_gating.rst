Run 17: clock gating
====================

The freeze hold and the load enables of the wide register groups now go through the kit's
integrated clock gate ``sg13g2_slgcp_1`` in place of hold multiplexers. The RTL keeps its plain
enables, and synthesis infers the gates for every enable of eight bits or more. The lane was
built from synthesis to GDS with ``make BUILD=build THREADS=8 gds-vpu_lane`` on the RTL of commit
f10737c and judged with ``signoff run --only rtl,structure,slack,clocks,electrical``. The top was
synthesized only.

Gates in the lane
-----------------

The lane gets 520 gates for 4,136 of its 4,558 register bits. Sets under eight bits (40 bits in
all) keep their multiplexers. The count of eight follows from the clock tree: the kit's fanout
limit of 8 binds the tree's leaves, so a gate of eight registers or more takes the place of a
leaf buffer, while a smaller set would only add a sink to the level above. Without the limit
synthesis made 860 gates and 308 more cells. The setting does not depend on the lane width.

========================== ========== ========= =====================
unit                       cells      cells     gated bits (gates)
                           before     after
========================== ========== ========= =====================
``lane_mac``               15,391     13,688    824
``lane_store_queue``       4,921      2,497     1,009
``lane_operand_xbar``      3,214      2,305     512
``lane_alu``               3,889      2,897     316
``lane_ctrl``              2,697      1,182     683
``lane_mbist``             2,206      1,642     280
``lane_writeback``         1,754      1,187     256
``lane_bank`` (four)       1,264      652       256
SRAM wrappers, top cells   1,004      893       0
total                      36,340     26,943    4,136 (520)
========================== ========== ========= =====================

Each gate's test enable is tied to ``scan_en`` in the scan step, right after the flop swap, so
that every flop shifts and capture keeps the functional enable. The gates join the ``scan_en``
tree that placement builds: after placement it reaches all 520 gates and 4,558 flops through 866
buffers with a fanout of 8 at most. The slot gates of the test controller keep their own test
enable.

The clock tree builder built a tree behind every gate, so the guard that buffers a gate left
driving its registers straight added nothing. The gated and free branches came out balanced.
Mean clock arrivals after routing:

=========== ================ =================
corner      4,136 gated      422 free flops
            flops
=========== ================ =================
slow        1.473 ns         1.460 ns
fast        0.648 ns         0.639 ns
=========== ================ =================

The gates add a level to the tree, and the DOUT capture flops, which are gated too, came out
0.08 ns ahead of the registers' mean. With the SRAM clocks at their old target of 0.6 ns ahead of
the mean, the DOUT paths missed setup by 0.14 ns after the tree, so the lane now aims them 0.8 ns
ahead.

Results of the lane
-------------------

Before is the lane of run 15, as recorded in ``signoff.csv`` and measured again with the same
sign-off checks on its layout.

================================== ============== ==============
figure                             before         after
================================== ============== ==============
cells after synthesis              36,340         26,943
cells in the final netlist         43,943         34,469
standard cell area                 651,422 um2    589,899 um2
design area after routing          852,310 um2    790,842 um2
setup slack, slow                  +0.475 ns      +0.498 ns
hold slack, fast                   +0.053 ns      +0.078 ns
clock latency, slow                1.383 ns       1.601 ns
clock skew                         0.137 ns       0.161 ns
port skew                          0.066 ns       0.077 ns
clock slew at the registers, typ   55.5 ps        67.6 ps
hold buffers                       1,341 (1.56%)  711 (0.90%)
================================== ============== ==============

Sign-off on the gated lane::

    PASS  structure    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       20 of 20 items passed

The equivalence proof (``make equiv-vpu_lane``) proves the final, scanned and routed netlist equal
to the RTL with ``scan_en`` held at 0, with the gates read as enables of their flops. A copy of
the netlist with one gate's enable tied high was refused. The scan shift simulation
(``make sim-scan-lane``) passes. It first gave 570 capture misses, because the bench expected
every flop to take its D pin, and it now expects a flop behind a closed gate to keep its bit. A
copy with one gate's test enable tied low failed the load of its chain, and the broken-chain
case still fails. The hold-buffer check passes at 0.90%.

Stagger
-------

The stagger check needs both levels, and the top was not rebuilt. Its lane arrivals were taken
on the gated lane and checked against the top of run 16, whose capture alignment allows for the
old lane latency. The gaps pass (smallest 2.27 ns, lane 0 to lane 1 at the fast corner), lane 1's
clock falls 18.69 ns after the pad's edge at the slow corner, and the capture skew of the group
means is 0.47 ns at the slow corner against the bound of 0.5 ns, because the lanes now run
about 0.35 ns later than the alignment expects. A top built on the gated lane's views aligns
to them.

Why the top gets no gates
-------------------------

The same setting gives the top no gate at all, and its cell counts stay those of run 16. Two
things stand in the way.

First, the RTL. Every register of the top is clocked from the group clock muxes in
``rtl/vpu_test_ctrl.sv`` (``u_mux_top_core`` and ``u_mux_top_fabric``, each a ``vpu_clock_mux``
around the kit cell ``sg13g2_mux2_2``). Synthesis takes a register whose clock comes out of a
cell as having no clock, and gates no enable of it. A clock created on the mux outputs, a clock
sense there and dropping the cells' dont-touch changed nothing. A mux written as logic makes the
clock a function of ``test_mode``, which synthesis does not gate behind either. No setting or
constraint gets round this.

Second, the constraints. In a copy of the RTL outside the repository, with the top's muxes
passed by, synthesis gated only the dispatch queue and the store unit (707 bits, each gate
beside its multiplexer), and counted 840 bits with an untimed enable. The top's constraints give
``test_mode`` and ``scan_en`` only case analysis, and the reset pins only a delay bound with
hold false, so the logic they reach counts as untimed. With input delays on these four pins and
without the reset exceptions, synthesis gated 8,955 bits with 1,141 gates:

======================== ============ ==================
unit                     run 16 and   muxes passed by,
                         with gating  inputs timed
======================== ============ ==================
``vpu_chain_sched``      21,631       16,530
``vpu_lsu_load``         17,709       10,714
``vpu_lsu_store``        9,424        6,880
``vpu_bank_calendar``    7,049        4,691
``vpu_ahb_regs``         2,024        2,038
``vpu_dispatch_queue``   1,674        830
top cells                92           63
total                    59,678       41,822
======================== ============ ==================

The AHB registers got no gate in either case, and we have not looked into why. No constraint for
the top is committed, because it changes nothing while the muxes stand in the RTL.

Not run
-------

The lane's views, the top's layout and its sign-off checks, the top's scan, reset and BIST
simulations, the IR drop of scan shift, and a whole sign-off. The stagger check ran only in the
mixed form above. The guard that buffers a gate without a tree never acted on this layout.
