First whole sign-off of the top
===============================

The top and its lanes were built to GDS with ``make THREADS=8 gds`` from commit e3fbd3c (run 13
of the flow) and judged with ``signoff run signoff/esker_vpu.toml -j 6``. The lanes are the
hardened block of the same build, timed by their Liberty views. This run decided most of the
open work of the top. Lock, design, size, antenna, grid, placement, equivalence, bench,
parasitics, corners, power, exceptions, constraints, SDC, routing, macros, coverage, RTL
comparison and mutants passed. These failed:

======================= ===================================================================
check                   first lines of the report
======================= ===================================================================
structure               32 unread inputs not listed: ``ahb_haddr[10]`` and 27 more
crossings               9 crossings with no entry in func and bist: ``u_regs.bus_state[1]``
                        (fabric_clk) to ``scan_out[4]`` (core_clk), and
                        ``u_regs.u_core_up_sync.metastable`` to ``scan_out``
electrical              514 ports meet logic with no buffer: ``ahb_haddr[0]`` and 509 more
slack, func and bist    setup -0.547 ns, ``u_regs/backgrounds[5]`` to
                        ``u_lane0/cfg_bist_backgrounds[5]``, 9 endpoints; recovery -0.192 ns,
                        the core reset synchronizer to ``u_store/u_reset_sync``
slack, shift            hold -12.8 ns, ``u_lane2/st_valid`` to ``u_lane1/st_pop``, 137
                        endpoints; setup -0.667 ns, lane 1's BIST status into ``u_regs``;
                        output hold -0.571 ns, ``u_regs/u_core_up_sync/metastable`` to
                        ``scan_out[1]``; recovery and removal on the reset pins
clocks                  port skew in shift and capture for ``scan_clk_top``: 1.057 ns at slow
                        (0.6 allowed), the AHB registers against the core registers
lvs                     nothing shows that ``vpu_lane`` is clean: its own run must pass first
gatesim                 ``final/test=scan``: the lane's one-request-a-bank assertion fires
ir                      1.87% on VDD and 1.83% on VSS at the workload, against 0.8%
======================= ===================================================================

The slack check lists 23 failing items of 96. The table gives the first of them in each mode.

Causes, as far as they are known, and what follows:

* The AHB inputs that the slave does not decode are now listed in the configuration, and a
  structure run passes (commit after this record).
* The crossings are chain ends: the stitching let a chain end on a fabric-domain flop or on a
  synchronizer's first stage, whose output then reaches ``scan_out`` under core_clk's output
  budget. The stitching must end every chain of the top on a core-domain flop that is not a
  synchronizer stage.
* Port buffers are missing at both levels. The flow is being changed to buffer every switching
  port.
* The func setup miss is the BIST configuration bus from the AHB registers at the north end of
  the west region to lane 0 at the south edge. The flow's own timing after routing met it, so
  sign-off's extraction reads this 2 mm net slower. It needs a register stage near the lanes or
  a stronger repair on that bus.
* In shift, the kit's scan flops time D unconditionally, so functional paths between groups
  are checked although ``scan_en`` holds every mux on its scan input. The lanes' timing views
  have the same property at their pins. The shift constraints need an exception with that
  reason, or views that know it.
* The top's AHB registers and core registers are on two clock trees that join only at the test
  clock mux, so in test modes they are 1 ns apart.
* The scan run of the bench shifts in the middle of a march. The RTL has no chains and keeps
  its state, but the scanned netlist shifts the top's micro-op registers, and the lane's
  assertion sees two requests on one bank. The run is right for the RTL and not for a
  scanned netlist.
* IR drop: the five taps per rail sit on the north and south edges, and the worst drop is at a
  clock buffer on the west edge halfway up the die, 1.1 mm from the nearest tap. The top grid
  needs wider TopMetal1 and TopMetal2 straps towards the middle of the die.
