Run 14: port buffers and the capture clocks
===========================================

Both whole sign-off runs failed ``electrical/port_buffers``: 273 ports of the lane and 514 of the
top met logic with no buffer between. The stagger check also found the five scan groups
1.37 ns apart in capture at the slow corner, because the tree is built in func only and
``scan_clk`` reached the group muxes unbalanced.

The placement stage now puts a buffer (``sg13g2_buf_2``) on every switching port before the
first repair, with ``insert_buffer`` for the inputs that ``buffer_ports`` skips under case
analysis (``scan_clk``, ``scan_en`` and ``test_mode``), each moved onto its pin and legalized.
The routed judgement fails on a port without its buffer. At the top, ``scan_clk`` now runs on a
trunk of three ``sg13g2_buf_4`` repeaters: its single port buffer had driven 1.1 mm of wire at a
slew of 1.32 ns, which no repair saw because ``scan_clk`` is held low in func. After the tree,
delay is added ahead of each stagger mux's capture input until the group means line up. The
global-route repair keeps 25% of the capacitance limit in hand, since one pin read 315 fF
against 300 fF at sign-off after a 240 fF estimate.

========================================== ================ ================
figure                                     before           run 14
========================================== ================ ================
lane electrical                            36 of 37         37 of 37
lane slack                                 84 of 84         84 of 84
lane setup slack                           +0.404 ns        +0.002 ns
top electrical                             36 of 37         37 of 37
top slack                                  73 of 96         80 of 96
capture skew of group means, slow/typ/fast 1.37/0.83/0.52   0.08/0.04/0.05
smallest shift gap, fast                   1.83 ns          2.30 ns
flat timing after routing, setup           -0.059 ns        +0.031 ns
========================================== ================ ================

The stagger check, flat timing, the floorplan, hold-buffer and equivalence checks, the early
sign-off runs and the scan, reset and BIST simulations all pass on run 14. The lane's setup
slack of +0.002 ns at sign-off is on an internal path (``u_ctrl/ex[5][47]`` to
``u_xbar/operand_a[37]``) that the flow reads at +0.25 ns and that moved between +0.002 and
+0.26 ns between reruns, so it passes with almost no margin. The top still misses setup by
0.579 ns on the store descriptor from ``u_sched`` to ``u_store``, hold between groups in shift,
and hold by 0.63 ns from ``scan_in`` into the lanes in capture, which the flow repairs in func
only. No whole sign-off run has been made on run 14.
