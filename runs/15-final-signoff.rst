Sign-off of the second-review RTL, with the repair stage
=========================================================

This run is ``make signoff`` on commit b7ca30d, from an empty build folder:
synthesis to GDS with the flow of run 13, the post-route repair (variant
``eco``), the hand-off views, the whole sign-off with ``--record`` on the
repaired variant, and the project's checks. Its RTL adds the lane restart fix
of commit 931a63b to run 13's, and its bench judges each domain's ports only
from the domain's first reset on.

What the tools said
-------------------

::

    ok   utilization 56.1% of the core
    eco: before repair  worst slack max 0.449  worst slack min 0.007
    [INFO RSZ-0038] Inserted 2 buffers in 19 nets.
    SIGNOFF FAIL dmt_encoder (not signed off): 27 passed; failed: slack, clocks
    fail setup/func/slow_1p08V_125C: -0.26346 ns (at least 0), u_reader.read_step[1]$_SDFF_PP0_/Q to
         u_reader.u_block_gate.u_cell/GATE; 5 of 9790 endpoints miss, by 0.5149 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.56374 ns (at most 0.5), g_lane[0].u_lane.offer_seen$_DFF_PN0_/CLK
         at 2.46, mean 3.024; 3 of 728 port registers over
    fail output_hold/shift/slow_1p08V_125C: -1.8165 ns (at least 0), u_port.pc_valid$_DFFE_PN0P_/Q to pc_valid
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    clock_report: 3 port registers outside the allowance at slow
    check_floorplan: all passed
    run_model_kat: passed
    SCAN FLUSH PASS
    xcheck: 1 passed, 0 failed
    gating_share: 4528 of 4667 flip-flops behind clock gates, 97.0% (target at least 90%)
    power_loads: verilator build failed, see build/verif/power_loads/build.log

Diagnosis
---------

Gate-level simulation, equivalence, size, electrical rules and the clock slew
now pass, and so do both power targets, with the quarter load close to its
limit. Three items fail.

The setup miss is on the enable of the read side's block gate. The repair
stage fixed 4 slew and 14 capacitance misses of the flow's view, but it sized
its new buffers on wire-load estimates (EST-0027), and one of them, an
``sg13g2_buf_1`` driving 163 fF, landed on this path. The flow's worst setup
slack was +0.449 ns before the repair; after it this path read +0.130 ns in
the flow's own timing of the extraction and -0.263 ns in sign-off. The repair
must estimate its new nets from their routes and time the result again
before it is written.

The port-skew miss is new with the lane restart fix: each lane's single
register behind its new offer gate arrives about 0.56 ns ahead of the mean of
the port registers.

The shift-mode output hold of the ``pc_*`` outputs is the open item of the
specification's shift budget (see ``signoff/pending``).

The power script's first attempt in this run stopped in Verilator's build of
the bench (the fault of run 13). It was run again on this run's repaired
database with the bench of commit 11d8747, whose only change is the rewrite
of the two forked window accesses:

::

    power_loads: idle     standard cells   2.715 mW (clock 1.910, sequential 0.794, combinational 0.011)
    power_loads: quarter  standard cells  15.988 mW (clock 4.611, sequential 7.258, combinational 4.119)
    power_loads: workload standard cells  40.112 mW (clock 8.864, sequential 20.678, combinational 10.570)
    power_loads: idle     6.8% of full load (at most 15%)
    power_loads: quarter  39.9% of full load (at most 40%)
    POWER LOADS PASS

Results
-------

=========================================  ===============  =================
figure                                     run 13           run 15
=========================================  ===============  =================
setup WNS func, slow                       +0.221 ns        -0.263 ns
hold WNS func, slow / fast                 +0.220 / +0.071  +0.070 / +0.049
clock slew at typical                      105.9 ps         93.8 ps
port-register skew, slow                   0.386 ns         0.564 ns
macro clock pins against the clk mean      not reported     -0.36 to -0.71 ns
placed cells                               37,311           37,292
standard-cell area                         608,708 um2      608,940 um2
utilization at placement                   56.0%            56.1%
standard-cell power idle, % of full        not measured     6.8
standard-cell power quarter, % of full     not measured     39.9
flops behind clock gates                   97.0%            97.0%
gate-level simulation                      failed (bench)   24 of 24
DRC markers, LVS                           0, clean         0, clean
=========================================  ===============  =================

Not run on this layout: the clock report at the fast corner (the script
stops at the first corner that fails). The hand-off views were written.
