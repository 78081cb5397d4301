Closure run, signed off
=======================

This run is ``make signoff`` of commit 799ad0e from a clean clone with an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It rebuilt the block from the RTL to GDS, ran the
post-route repair, wrote the views, ran the whole sign-off with
``--record`` on the repaired variant, and every project check. It is the
first run with SIGNOFF PASS.

What the tools said
-------------------

::

    Removed g_lane_0__u_lane_u_look_gate_u_cell_delay ahead of late port registers ... (lanes 0 to 3)
    Port registers delayed toward the mean: 45
    eco: routed input: setup +0.295 ns, hold +0.085 ns, 0 slew, capacitance and fanout misses
    eco: targets met, no repair needed
    PASS  lock         2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1263 s
    SIGNOFF PASS dmt_encoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock_report: port registers within the allowance at slow
    clock_report: port registers within the allowance at fast
    check_floorplan: all passed
    run_model_kat: passed
    SCAN FLUSH PASS
    xcheck: 1 passed, 0 failed
    gating_share: 4565 of 4676 flip-flops behind clock gates, 97.6% (target at least 90%)
    power_loads: idle     6.3% of full load (at most 15%)
    power_loads: quarter  35.6% of full load (at most 40%)
    POWER LOADS PASS
    check_views: all 2304 arcs within 3.0 ps at slow
    check_views: all 2304 arcs within 3.0 ps at fast
    CELL BREAKDOWN PASS

``make signoff`` ended with status 0. Not applicable, with sign-off's
reasons: ``frozen`` (the configuration freezes nothing), ``rebuilt`` (no
committed view is listed), ``levels`` (no hardened block inside),
``faults`` (no project fault is listed) and ``record`` (the figures were
written to ``runs/signoff.csv``, not compared).

Diagnosis
---------

The two fixes since run 18 worked as intended. The tree step took the delay
cell out of each lane's look-gate branch, and the offer registers now sit
within 0.143 ns of the clock's mean; port-register skew is 0.455 ns, set by
the stall register that ``pc_ready`` feeds, on the early side. The repair
stage, now blind to antenna diodes as fanout, found nothing to repair and
wrote the routed database unchanged, so the flow's routed timing went to
sign-off as it was, and the two agreed: setup +0.295 ns and hold +0.085 ns
in the flow's timing and in sign-off's.

Standard-cell power by unit, mW, typical corner, from this run's database
and the bench's activity (macros an estimate from their Liberty models):

===================  ==========  ==========  ==========
Unit                 Idle        Quarter     Full
===================  ==========  ==========  ==========
Lanes 0 to 3         0.415       5.619       20.016
Read side            0.065       4.077       11.064
Clock tree           1.889       4.510       9.233
Order table,         0.169       0.204       0.213
control, other
Total                2.538       14.410      40.525
SRAM macros          0.002       1.930       31.337
===================  ==========  ==========  ==========

Results
-------

=========================================  ===============  ===============
figure                                     run 18           run 20
=========================================  ===============  ===============
setup WNS func, slow / typical / fast      +0.284 ns        +0.295 / +1.042
                                                            / +1.478 ns
hold WNS func, slow / typical / fast       +0.243 / +0.153  +0.250 / +0.157
                                           / +0.084 ns      / +0.085 ns
hold WNS shift, fast                       +0.084 ns        +0.085 ns
port-register skew, slow                   0.521 ns         0.455 ns
clock slew at typical                      98.9 ps          99.1 ps
static IR drop                             not read         0.08% (0.93 mV)
placed cells                               38,459           38,390
standard-cell area                         621,746 um2      620,913 um2
standard-cell power idle, % of full        6.3              6.3
standard-cell power quarter, % of full     35.6             35.6
flops behind clock gates                   97.6%            97.6%
DRC, LVS                                   0, clean         0, clean
SIGNOFF verdict                            FAIL (clocks)    PASS
=========================================  ===============  ===============
