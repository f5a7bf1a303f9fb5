Correlation of the flow's timing with sign-off
==============================================

After its repair on routed wires the flow read the top of run 16 at +0.31 ns of setup in func, and
sign-off read +0.009 ns on the store rotator's path from ``u_lane2/st_data[39]`` to
``u_store/st_data[119]``. The gap was covered by a fixed 0.3 ns margin in the routed repair. This
record finds its cause, and shows the flow's reading before and after the fix on the same layout.

Cause
-----

We timed the routed top of run 16 (``5_2_route.odb``) in the router's timer with the same views,
constraints and derates as the flow, once on the flow's own SPEF and once on sign-off's
``parasitics/slow_1p08V_125C.spef``. With sign-off's file the router reads the path at +0.010 ns,
1 ps from sign-off's own +0.009 ns. With one corner loaded instead of two, the reading is the same.
So the views, derates, uncertainty, mode and port reference agree, and the whole gap lies in the
parasitics.

Sign-off extracts the kit's one rules model and writes each corner's file with a capacitance unit
of 1.12 pF at the slow corner and 0.88 pF at the fast one (``*C_UNIT`` in the header), which scales
every ground and coupling capacitance. The flow read the same extraction at 1.0:

================================================= ===================
parasitics on the path                            setup slack, ns
================================================= ===================
flow's extraction, capacitance as extracted       +0.319
sign-off's extraction, unit set back to 1.0       +0.337
flow's extraction, unit set to 1.12               -0.029
sign-off's extraction as written (1.12)           +0.010
sign-off itself                                   +0.009
================================================= ===================

The scale is worth 0.33 to 0.35 ns on this path. Arc by arc, the lane's clock-to-output into its
160 fF net takes 2.370 ns in the flow and 2.425 ns at sign-off, the next buffer 0.610 against
0.683 ns, and each gate of the rotator 2 to 9% more. The launch clock at ``u_lane2/clk`` arrives at
0.824 against 0.853 ns, and the capture clock at 8.146 against 8.267 ns, which gives back 0.12 ns.
Via resistance does not enter: the router's extraction takes it from the LEF, which has sign-off's
values, and the platform's ``setRC.tcl`` changed nothing.

What is left after the scale is the difference between the two extraction engines. On this path
the data arrive 17 ps earlier in the flow and the capture clock 55 ps earlier. Sign-off's
extraction gives the core clock tree two to three times the resistance (434 against 144 ohms on
``clknet_5_0_0__0954_``, with about the same capacitance), so deep registers are clocked later
there.

Fix
---

``flow/extraction.tcl`` extracts the routed top once with the kit's rules (``STAGE.spef``, which
the typical corner and the checks that read one file keep) and once with a copy of the rules whose
capacitance columns carry each corner's factor (``STAGE_slow.spef``, ``STAGE_fast.spef``). The
routed repair extracts with the slow corner's rules, and the capture repair with the fast one's.
The factors are ``EXTRACTION_SCALE_SLOW`` (1.12) and ``EXTRACTION_SCALE_FAST`` (0.88) in the top's
settings. Scaling the rules and scaling the SPEF unit gave the same -0.0287 ns on the path. The lane
sets no factors, because its repairs go by the router's own foretelling of sign-off.

Run 16, before and after
------------------------

The layout of run 16 after the capture stage (the netlist that sign-off read), in the router's
timer, against sign-off's run. Setup is at the slow corner, hold at the fast one, in ns. The last
column is the router's timer on sign-off's SPEF files.

=============================================== ========= ========== ========= ==============
endpoint                                        sign-off  flow       flow      router on
                                                          before     after     sign-off SPEF
=============================================== ========= ========== ========= ==============
func setup ``u_store/st_data[119]``             +0.009    +0.319     -0.029    +0.010
func setup ``u_load/ld_data[79]``               +0.056    +0.333     +0.034    +0.055
func setup ``u_load/ld_data[41]``               +0.077    +0.315     +0.039    +0.077
func setup ``u_load/element_data[7]``           +0.079    +0.407     +0.072    +0.079
func setup ``u_store/st_data[55]``              +0.081    +0.380     +0.041    +0.082
func hold ``u_load/fifo[1][170]``               +0.082    +0.076     +0.075    +0.064
func hold ``u_load/fifo[2][170]``               +0.088    +0.076     +0.075    +0.070
shift setup ``ahb_hrdata[12]``                  +5.469    +5.664     +5.370    +5.346
shift setup ``u_regs/access_word[3]``           +5.816    +5.821     +5.631    +5.594
shift hold ``u_load/ld_data[160]`` (SCD)        +0.057    +0.145     +0.149    +0.057
shift hold ``u_sched/retired_q[30]`` (SCD)      +0.058    +0.148     +0.153    +0.058
capture setup ``ahb_hrdata[12]``                +5.469    +5.664     +5.370    +5.346
capture hold ``u_load/ld_data[160]`` (SCD)      +0.057    +0.145     +0.149    +0.058
=============================================== ========= ========== ========= ==============

Bist reads as func. In func the worst five setup endpoints moved from 0.24 to 0.33 ns above
sign-off to between 0.04 ns below and 0.01 ns below it. Hold at the fast corner barely depends on
the scale.

Rebuilt from the same global route
----------------------------------

The top of run 16 was routed again from its ``5_1_grt.odb`` with this flow, then through the
capture and fill stages, and judged with ``signoff run --only slack``:

============================== ============== ============== ==============
routed repair                  flow's setup   sign-off       worst endpoint
============================== ============== ============== ==============
0.3 ns on plain wires (run 16) +0.313         +0.009         ``u_store/st_data[119]``
none on scaled wires           +0.004         -0.003         ``u_load/ld_data[142]``
0.1 ns on scaled wires         +0.135         +0.093         (84 of 84 items pass)
============================== ============== ============== ==============

With no margin, sign-off failed by 3 ps. On that layout most of the worst endpoints read within
30 ps of sign-off, but ``u_store/st_data[140]`` and ``st_data[110]`` read 0.08 ns better in the
flow. Their budget counts from ``st_ready``, whose reference register is clocked 0.11 ns later at
sign-off (1.903 against 1.792 ns, again the clock tree's resistance). The top therefore keeps
``ROUTED_SETUP_MARGIN`` at 0.1 ns, and with it the flow's reading came within 0.042 ns of
sign-off's. Hold was +0.057 ns at sign-off in every run.

Flat timing
-----------

``scripts/flat_timing.tcl`` counted the top's port budgets from the mean arrival of every register,
the lanes' included, because the lanes' registers are leaf cells of the flat netlist. Sign-off
counts each level's ports from its own registers. The script now reads the SDC as before the tree
and sets every port delay again against the top register nearest the mean of the top's own
registers. On the layout of run 16 (``5_2_route``):

============================================ ===================== =====================
figure                                       before                after
============================================ ===================== =====================
core_clk mean arrival, registers counted     1.075 ns, 27,797      1.167 ns, 9,549
core_clk reference pin                       not printed           ``u_load/cons_left[11]``
func and bist setup WNS                      +0.112 ns             +0.313 ns
func and bist hold WNS                       +0.092 ns             +0.092 ns
worst setup path                             ``st_ready`` to       ``u_sched/r_op[168]`` to
                                             ``u_store/st_strb``   ``u_sched/halves_a[3]``
``make flat-timing-bad`` (tight clock)       fails, -2.338 ns      fails, -2.137 ns
============================================ ===================== =====================

The path from ``st_ready`` now reads +0.318 ns, as at the top, where it read +0.112 ns. The
reference register is the one that the top's own timing takes, and ``fabric_clk`` has no
registers in the lanes.

Open
----

* The core clock tree's resistance differs between the router's extraction and sign-off's. In the
  test modes the hold into the scan inputs (SCD) reads 0.09 ns better in the flow than at sign-off
  (+0.149 against +0.057 ns), and setup in shift and capture 0.1 to 0.2 ns worse. Extracting with
  ``-lef_res`` doubled the flow's resistance but moved these by under 10 ps. The capture
  stage's 0.1 ns hold margin covers the SCD paths today.
* The flat check still reads each level's ``STAGE.spef`` as extracted, and the lane's views are
  written on the lane's wires as extracted, so both leave out the slow corner's 12%.
* The stagger check and the shift IR check read ``STAGE.spef`` at every corner, as before.
* A rerun of the whole flow and a whole sign-off run on this flow have not been made. The test
  ports of the lanes (``-reference_pin u_laneN/clk``) cannot be set in a flat run, where that is a
  pin of a module, so the flat check stays in func and bist.
