First whole sign-off of the lane
================================

The lane was built to GDS with ``make THREADS=4 gds-vpu_lane`` (59 s from synthesis, the
lane RTL of commit a945b27 and the flow of the working tree after commit bdc4db5, with the
repair and scan changes that followed in flight) and judged with
``signoff run signoff/vpu_lane.toml -j 4``, which took 40 minutes. It gave SIGNOFF FAIL with 26
checks passed and three failed::

    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 273 ports meet logic with no buffer or pad between: bist_busy, ...
    FAIL  gatesim      0 of 16 items passed
            fail synth/test=workload: fails from ones: %Error: vpu_chain_sched.sv:1797: Assertion
            failed in esker_vpu_tb.dut.u_sched: scheduler: more store credits than queue entries
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vpu_lane

Timing passed in all four modes at all three corners, and DRC, LVS, antennas, routing, the grid,
IR drop, equivalence, crossings, coverage and mutants passed.

=================================== ==================
figure                              value
=================================== ==================
setup slack, func and bist, slow    +0.404 ns
hold slack, fast                    +0.016 ns
setup slack, shift and capture      +4.91 ns
clock skew / latency                0.153 / 1.148 ns
clock slew at the registers, typ    51.9 ps
static IR drop at the workload      0.10% (1.23 mV)
power at the workload               61.0 mW
utilization                         64.8%
DRC markers                         0
lines / branches covered            98.8% / 96.0%
mutants caught (all / control)      100% / 80%
=================================== ==================

Causes and fixes:

* ``port_buffers``: the lane's outputs (BIST status, store data) and inputs meet their
  registers with no buffer between, because the lane flow never buffers its ports. The
  fix is a port buffer on each switching port in the placement stage.
* ``gatesim``: from the all-ones start state, the reset synchronizers start released, so the
  scheduler's assertions are live before the bench asserts ``core_rst_n`` 5 ns into the run,
  and the credit counter holds all ones. The RTL assertion is right for a reset design. The
  bench is to assert the resets before the first clock edge, so that no flop is judged before
  reset has acted.
* ``record``: a whole run with ``--record`` writes runs/signoff.csv once the others pass.

The IR figure is the lane's alone, fed at its TopMetal1 pins as ideal sources. The drop at the
top's taps adds to it.
