Run 15: timing of the top in every mode
========================================

Run 14 left the top with 16 of 96 slack items failing at sign-off, nine unlisted crossings and
port skew in the test modes. Run 15 was built from commit 25ffbd3 with the power grid of run 14
(``make THREADS=8 gds``) and judged with ``signoff run --only slack,electrical,clocks,crossings``
at both levels.

Causes and fixes
----------------

The store descriptor from ``u_sched`` to ``u_store`` crosses the die on a chain of seven
``sg13g2_buf_1`` repeaters, each driving about 100 fF. The flow read the path at +0.03 ns and
sign-off at -0.579 ns, because sign-off takes the wires at their largest capacitance (106 against
95 fF on one stage) and each weak buffer pays for it:

::

   flow:     load_slew51836/X (sg13g2_buf_1)   0.095 pF   0.740 ns
   sign-off: load_slew51836/X (sg13g2_buf_1)   0.106 pF   0.994 ns

Global route now sizes every ``buf_1`` and ``buf_2`` on a net longer than 150 um up to
``sg13g2_buf_4`` before its setup repair (2,493 buffers at the top). In the lane, the repairs and
reports now read timing as the router foretells sign-off, which raised the lane's setup slack at
sign-off from +0.002 to +0.475 ns. At the top that reading asked for 15% on every late path and
left global route 1.75 to 6 ns short, so the top keeps plain tables and the long-wire sizing.

The recovery path from the test controller's reset synchronizer into the store unit's own
synchronizer ran through about 40 repeaters. The store unit now takes the reset pin itself and
releases it through its own two stages (RTL change in commit 5384cbf).

In shift, the kit's scan flops and the lanes' views time the functional inputs although
``scan_en`` holds every mux on its scan input. Every chain stays in its group, so paths between
the five group clocks are declared false in shift. The tester holds both reset pins high through
shift and capture, so the test constraints hold them by case analysis, which removed the
recovery misses from ``core_rst_n`` (-1.04 ns).

The lanes' scan ports in the test modes counted from the group clock at its stagger mux, 0.7 ns
before it reaches the lane, so hold from ``scan_in`` into the lanes missed by up to 0.9 ns. They
now count from the clock at the lane's own pin, and the clock-tree stage repairs hold in capture
on paths that start at ports (241 cells).

In test mode the top's fabric tree and core tree both run on the top group's clock, and the
fabric tree was 1.06 ns shorter at the slow corner. The clock-tree stage now puts six delay cells
ahead of the fabric clock mux's test input, which leaves the two means 0.09 ns apart and closed
the port skew (0.699 ns in run 14 against 0.6 ns allowed).

The scan stitching now ends every chain on a core-clock flop outside any synchronizer, which
removed the nine crossings from fabric flops and a synchronizer stage into ``scan_out``.

The top is now built on the lane's views from its routed layout, written one corner a session,
where run 14 used views from the lane's clock tree. Those gave 0.1 to 0.2 ns more clock-to-output
and 0.09 to 0.13 ns more clock latency than the routed lane.

Results
-------

========================================== ================= =================
figure                                     run 14            run 15
========================================== ================= =================
top slack items passing                    80 of 96          84 of 84
top setup, slow (func and bist)            -0.579 ns         +0.176 ns
top hold, worst mode and corner            -12.1 ns (shift)  +0.0005 ns
                                                             (capture, fast)
top crossings                              9 unlisted        11 of 11 pass
top port skew, test modes                  0.699 ns          0.148 ns
top electrical                             37 of 37          37 of 37
lane slack items passing                   84 of 84          84 of 84
lane setup, slow                           +0.002 ns         +0.475 ns
lane hold, fast                            +0.105 ns         +0.053 ns
flow, top after detailed routing           +0.03 ns setup    +0.502 ns setup,
                                                             +0.080 ns hold
flat timing after routing (func)           +0.031 / +0.057   +0.433 / +0.092
smallest shift gap, fast                   2.30 ns           2.27 ns
capture skew of group means, slow          0.08 ns           0.19 ns
hold buffers, lane and top                 0.22% and 0.23%   1.56% and 0.29%
========================================== ================= =================

The stagger, hold-buffer and flat timing checks pass on run 15. The hold of 0.0005 ns is on
``scan_in[40]`` into lane 1 in capture at the fast corner, where the repair had stopped at its
margin of 0.05 ns. The capture repair now keeps 0.1 ns. The lane's hold buffers rose sevenfold
with the foretold timing and stay under the 2% bar.

Not run on this layout: sign-off's IR drop, DRC, LVS and the whole runs. The grid of run 15 is
the one of run 14, which misses the top's IR drop limit.
