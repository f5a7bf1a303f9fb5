Flat timing of the test modes
=============================

Flat timing used to run in func and bist only, at the slow corner, on the top's routed netlist
(``5_2_route``) and on the typical extraction of both levels. We now time all four modes at the
slow and fast corners, on the top's capture stage (``5_3_capture``, the final netlist) with the
lane's routed netlist, and on each level's ``_slow`` and ``_fast`` SPEF. A run also fails on any
endpoint or register that no clock times. These figures are from a copy of the release 1.0 build
(run 21), timed with ``make flat-timing`` and ``make flat-timing-bad`` at 4 threads.

Func and bist
-------------

The old reading of +0.454 ns came from the typical wires. The top extracts its slow corner with
the capacitance scaled by 1.12, and on that file the routed top already reads +0.176 ns, so the
change of stage adds little. The new worst setup lies within 5 ps of the top's sign-off, though
on another path. Sign-off reads the path from ``u_load/fifo_read[0]`` at +0.245 ns.

=============================== ========== ========= =====================================
reading                         setup, ns  hold, ns  worst setup path
=============================== ========== ========= =====================================
before: ``5_2_route``, typical  +0.454     +0.182    (not printed)
wires, slow corner
``5_2_route``, slow wires       +0.176     +0.182    ``u_load/fifo_read[0]`` to
                                                     ``u_load/ld_data[245]``
after: ``5_3_capture``, slow    +0.179     +0.182    the same
after: ``5_3_capture``, fast    +1.981     +0.062    ``u_lane0/u_ctrl/ld0_row_bytes[3]``
                                                     to ``scan_out[33]``
top's sign-off, slow and fast   +0.184     +0.064    ``u_sched/st_issue[15]`` to
                                                     ``u_regs/dispatch_enable``
=============================== ========== ========= =====================================

Shift and capture
-----------------

The top's test constraints are read as they are. The group clocks are generated at the stagger
muxes, the five groups' false paths in shift are the only exceptions, and the lanes' scan port
budgets move from the lane's clock pin (a module pin here) to the lane's clock root buffer. No
endpoint is left untimed in either mode. In capture the paths from top flops to lane flops hold by
+0.719 ns at slow and +0.173 ns at fast, and those from lane flops to top flops by +0.771 and
+0.343 ns.

=========== ========== ========== ========== ==========
mode        flat       top's      flat       top's
and corner  setup, ns  sign-off   hold, ns   sign-off
=========== ========== ========== ========== ==========
shift slow  +6.014     +5.874     +0.117     +0.219
shift fast  +8.205     +8.029     -0.124     +0.039
capture     +6.014     +5.874     +0.110     +0.219
slow
capture     +8.205     +8.029     +0.060     +0.039
fast
=========== ========== ========== ========== ==========

The sign-off figures are those of ``signoff run --only slack`` at the top on the same build. They
are the release figures again (setup +0.184 ns, hold +0.039 ns over all modes).

Shift misses hold at fast by up to 0.124 ns on 22 of the 24 scan inputs of lanes 2 and 3, each
into the first flop of a lane chain. These lanes take their clock through the 11-cell delay line of
their slot, and the port budget counts from the lane's clock pin, which lies behind the line. The
flat report of the worst path::

      0.000    0.000   clock scan_clk_lane3 (rise edge)
      3.121    3.121   clock network delay (propagated)
      0.000    3.121 v input external delay
      ...
               3.987   data arrival time
      0.000    0.000   clock scan_clk_lane3 (rise edge)
      4.151    4.151   clock network delay (propagated)
      0.050    4.201   clock uncertainty
      0.000    4.201   clock reconvergence pessimism
     -0.090    4.111   library hold time
              -0.124   slack (VIOLATED)

The lane's root buffer is reached at 3.121 ns early and 3.450 ns late, and the path from there to
the capturing flop is the lane's own tree. The 0.33 ns between early and late is the derate on the
clock path that the reference pin and the flop share, and the router's timer credits none of it
to a budget with a reference pin. Sign-off's timer credits it. Its report of the same path at the
top, with the lane as its model::

      0.0500    3.5137   clock uncertainty
     -0.3098    3.2039   clock reconvergence pessimism
      0.4448    3.6488   library hold time
                0.1814   slack (MET)

The router's timer, given sign-off's own netlist, lane model, SPEF and constraints, reads that path
at -0.126 ns with no credit, so the difference lies in the timer and not in the flat netlist.
With the credit the flat path would read about +0.20 ns. In capture the delay lines are bypassed,
the shared clock path of lane 3 is 0.05 ns apart, and the same inputs hold by +0.148 ns at fast.
The typical corner, run once with ``FLAT_CORNERS=typ``, reads shift hold at -0.018 ns for the same
reason.

``flat-timing-shift`` is listed in ``signoff/pending`` until flat timing credits the
reconvergence (sign-off's timer could stand in for the router's in this step, after the script is
moved to its commands) or the layout adds about 0.13 ns of hold on these inputs. The timer change
below closed it.

Bad cases
---------

==================== ======= ======================================================================
case                 mode    result
==================== ======= ======================================================================
``tight_clock``      func    setup -2.271 ns
``tight_scan_clock`` shift   setup -5.986 ns, from ``u_lane1/u_ctrl/table_data[5]`` to
                             ``scan_out[44]``
``test_mode_low``    capture 81,679 untimed endpoints and registers
==================== ======= ======================================================================

Run times
---------

Each mode takes about 10 s for its two corners (func 10.5 s, bist 11.1 s, shift 8.5 s, capture
9.0 s) and ``flat-timing-bad`` 15 s, so the flat steps of ``make ci`` take about 56 s where they
took 15 s.

Not checked
-----------

The lane writes the same wires into its three SPEF files, because its settings scale no corner,
so the lane copies are timed on typical wires at both corners. The lanes' own sign-off times them
on scaled wires. Typical is left out of ``make flat-timing``, because every mode's setup and hold
at typical lay between slow and fast here.

The timer change
----------------

Flat timing now runs in OpenSTA 3.1 (``sta``, see ``tools/README.rst``) in place of the router's
timer, with clock reconvergence pessimism removal on (``sta_crpr_mode same_transition``). The
script reads the same netlists, SPEF and constraints, picks the same reference registers and keeps
the untimed check with its exemptions.

Before the port a small netlist showed what OpenSTA credits. With the clock created at a port and
eleven buffers ahead of the flop, a budget whose reference pin was the flop's root buffer got no
credit in either mode of the removal. With a generated clock on a mux behind the buffers, as at our
stagger muxes, the budget got the early and late spread at the mux output, 0.110 ns there, whether
its reference pin shared the network behind the mux with the flop or not, and nothing for that
network. On the release build the open path now reads::

      0.072    2.940 ^ u_test_ctrl/u_stagger_lane3/u_cell/X (sg13g2_mux2_2)
      ...
               3.984   data arrival time
      0.080    3.249 ^ u_test_ctrl/u_stagger_lane3/u_cell/X (sg13g2_mux2_2)
      ...
      0.000    4.151 ^ u_lane3/u_mbist/bist_fail_info[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      0.050    4.201   clock uncertainty
     -0.309    3.891   clock reconvergence pessimism
     -0.090    3.802   library hold time
               0.182   slack (MET)

The credit is the spread at the stagger mux (3.249 against 2.940 ns), which holds the slot gate
and the delay line. The last 0.02 ns of the 0.33 ns at the lane's root buffer, on the group mux and
the top's clock buffers, is not credited. The arrival and the capture clock match the router's to
3 ps, and sign-off reads the path at +0.181 ns with 0.310 ns of credit. The scan inputs into the
lanes now hold by +0.181 ns or more at fast, those of lanes 2 and 3 by +0.182 ns or more.

=========== ============ ============ ============ ============ =============================
mode        setup, ns    setup, ns    hold, ns     hold, ns     worst paths in OpenSTA
and corner  router       OpenSTA      router       OpenSTA
=========== ============ ============ ============ ============ =============================
func slow   +0.179       +0.180       +0.182       +0.182       setup and hold as before
func fast   +1.981       +2.058       +0.062       +0.062       setup ``st_ready`` to
                                                                ``u_store/st_strb[27]``, hold
                                                                as before
shift slow  +6.014       +6.024       +0.117       +0.237       as before
shift fast  +8.205       +8.206       -0.124       +0.079       hold ``u_regs/march_table[5][4]``
                                                                to ``u_regs/request_data[0]``
capture     +6.014       +6.024       +0.110       +0.237       as before
slow
capture     +8.205       +8.206       +0.060       +0.079       hold as in shift
fast
=========== ============ ============ ============ ============ =============================

Bist reads as func throughout. No mode has an untimed endpoint or register. The credit also
reaches the top's own ports in shift and capture, whose budgets count from a top register on
``scan_clk_top``, a clock generated behind the slot C gate. ``ahb_hwdata[30]`` to
``u_regs/scratch[30]`` gets 0.131 ns in shift at slow (+0.117 to +0.237 ns) and 0.049 ns at fast
(+0.063 to +0.110 ns). In func and bist the clocks are created at their ports, and hold reads as
before. Where the worst setup path stays the same, it moves by 10 ps at most.

The outputs read differently. OpenSTA takes the arrival at an output budget's reference pin on the
data's side, the late one in setup, where the router's timer took the early one. In func at fast
the reference ``u_store/merge_bytes[111]`` is reached at 0.833 ns early and 0.922 ns late, so
``scan_out[33]`` reads +2.071 ns where it read +1.981 ns, and ``st_ready`` is the worst path now.
Sign-off reads +0.184 ns setup and +0.039 ns hold over every mode. Flat setup lies 4 ps below it,
and every flat hold lies above it.

============================ ======= =================================================================
case                         mode    result
============================ ======= =================================================================
``tight_clock``              func    setup -2.270 ns
``tight_scan_clock``         shift   setup -5.976 ns, from ``u_lane1/u_ctrl/table_data[5]`` to
                                     ``scan_out[44]``
``test_mode_low``            capture 81,679 untimed endpoints and registers, as before
``unshared_reference``       shift   hold -6.533 ns, from ``scan_in[69]`` into lane 3, no credit
============================ ======= =================================================================

``unshared_reference`` is new. It counts the lanes' scan ports from ``scan_clk`` at the undelayed
input of each stagger mux, which the lanes' flops share only up to the clock trunk, and must fail
hold with the removal on. The same_pin mode of the removal gave the same figures in every mode and
corner.

Each run now takes about a minute, half of it reading SPEF on one thread, where the router took
about 5 s. The two corners of a mode run side by side with 2 threads each at ``THREADS=4``, and the
four bad cases with one thread each.

=========================== ========= =========
target                      runs, s   target, s
=========================== ========= =========
``flat-timing-func``        60, 60    60
``flat-timing-bist``        64, 74    74
``flat-timing-shift``       62, 66    67
``flat-timing-capture``     62, 58    62
``flat-timing-bad``         65 to 91  91
=========================== ========= =========

The flat steps of ``make ci`` take about 6 minutes where they took 56 s. The output budgets with a
reference pin read up to their reference's derate spread more kindly than under the router's timer
(0.088 ns at fast in func). The worst output hold at fast is +0.188 ns (``st_addr[3]``), so it
holds under either reading. The typical corner and the lane's scaled wires remain unchecked, as
above.
