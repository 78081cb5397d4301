Flow timing against sign-off, and the repair in rounds
======================================================

This run is ``make place`` and ``make final`` from an empty build folder,
with synthesis and placement at commit 36946a9 (the RTL of run 15) and the
clock tree, routing and extraction with the flow of commits 1f1f71c and
954b4b1. Its routed database was then timed by ``signoff run --only
slack,clocks`` (own ``--out``), and repaired by ``make eco`` with the
repair stage of commit d92431b. It decided three things: why the flow's
timing read better than sign-off's, how the post-route repair must judge
its work, and that each lane's offer register now meets the port-register
skew.

What the tools said
-------------------

::

    ok   setup/func/slow_1p08V_125C: 0.33017 ns
    fail hold/func/slow_1p08V_125C: -0.018064 ns, u_reader.release_buffer$_DFF_P_/Q to
         g_lane[0].u_bank.u_sram/B_ADDR[7]; 1 of 9786 endpoints miss
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail pending/output_hold/shift/*: nothing fails under the pending row ...: remove the row
    fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    figures: setup_slack_ns=0.33017 hold_slack_ns=-0.018092 port_skew_ns=0.3013 clock_slew_ps=90.2

    Port register g_lane[0].u_lane.offer_seen$_DFF_PN0_: clock 2.841 to 3.316 ns against the mean 3.378 ns, 5 buffers
    Port registers delayed toward the mean: 40

    eco: routed input: setup +0.330 ns, hold -0.018 ns, 1 slew, capacitance and fanout misses
    eco: round 1: setup -0.128 ns, hold +0.054 ns, 0 slew, capacitance and fanout misses
    eco: round 2: setup +0.330 ns, hold +0.058 ns, 0 slew, capacitance and fanout misses
    eco: wrote .../eco/6_1_fill.odb from eco_round_2.odb

Diagnosis
---------

Sign-off extracts with the platform's rules and the kit's via resistances,
and scales capacitance by the SPEF's unit: ``*C_UNIT 1.12 PF`` for max RC at
the slow corner, ``0.88 PF`` for min RC at the fast one. The flow read one
nominal SPEF at both corners, so its loads were 1/1.12 of sign-off's at the
slow corner, the "11% lower" of earlier runs, and its long paths read up to
0.45 ns better. ``flow/extract.tcl`` now writes each corner's SPEF with
sign-off's unit, ``flow/corner_timing.tcl`` times each corner in a session
of its own, and ``flow/parasitics.tcl`` scales the estimates before routing
by the same factors. A first version scaled the fast SPEF with a second
``adjust_rc``, which scales the extracted values afresh and so gave 0.786 in
place of 0.88; the capacitance unit replaced it.

The five worst endpoints of each kind, flow against sign-off on the same
routed database:

====================================================  ==========  ==========
Endpoint (clk)                                        Sign-off    Flow
====================================================  ==========  ==========
setup, slow: ``pc_line[7]``                           +0.330      +0.330
setup, slow: ``pc_line[1]``                           +0.342      +0.342
setup, slow: ``pc_line[10]``                          +0.364      +0.364
setup, slow: ``pc_line[4]``                           +0.368      +0.368
setup, slow: ``pc_tone[8]``                           +0.369      +0.369
hold, slow: ``g_lane[0].u_bank.u_sram/B_ADDR[7]``     -0.018      -0.018
hold, slow: ``g_lane[1].u_lane.gain3[3]``             +0.045      +0.045
hold, slow: ``g_lane[0].u_lane.bank_write_data[12]``  +0.111      +0.111
hold, slow: ``u_order.u_sram`` (two data pins)        +0.118      +0.118
hold, fast: ``g_lane[0].u_bank.u_sram/B_ADDR[7]``     +0.026      +0.026
hold, fast: ``g_lane[1].u_lane.gain3[3]``             +0.033      +0.033
hold, fast: ``g_lane[3].u_lane.bank_write_data[20]``  +0.051      +0.051
hold, fast: ``g_lane[0].u_lane.bank_write_data[12]``  +0.069      +0.069
hold, fast: ``g_lane[0].u_lane.bank_write_data[5]``   +0.078      +0.078
====================================================  ==========  ==========

All agree within 1 ps, except the order table's fifth slow hold endpoint,
where the comparison paired two different data pins of one macro (2 ps).
The margins in ``flow/config.mk`` are now derived from this agreement.

The repair's first round fixed the one fanout miss (a placement buffer
driving nine loads) and the hold miss, but its new fanout buffer was sized
on wire-load estimates (EST-0027), and the read side's block-gate enable
fell to -0.128 ns on the round's own extraction. The repair therefore now
judges every round on a fresh extraction, in a session of its own because
an extraction inside the routing session re-encodes the wires and the
router then stops (DRT-1010), keeps going while rounds gain or until two in
a row lose, and writes the best round. The second round sized the new
buffer up on its extracted wire and met both targets.

The lanes' offer registers, each alone behind its own clock gate, were
0.53 ns ahead of the clock's mean after the tree. ``flow/post_cts.tcl`` now
delays every port register more than 0.3 ns ahead of its clock's mean by
tree buffers at its clock pin, until it is within 0.15 ns: 40 registers,
the offer registers with five buffers each. Port-register skew is 0.301 ns
(limit 0.5), and the project's clock report passes at both corners.

Results
-------

=========================================  ===============  =============================
figure                                     run 15           run 17
=========================================  ===============  =============================
setup WNS func, slow (sign-off)            -0.263 ns        +0.330 ns
hold WNS func, slow / fast (sign-off)      +0.070 / +0.049  -0.018 / +0.026 before repair
hold WNS after repair, slow (flow)         not measured     +0.058 ns
flow against sign-off, worst endpoints     up to 0.45 ns    within 2 ps
port-register skew, slow                   0.564 ns         0.301 ns
shift-mode output hold, ``pc_*``           -1.817 ns        met (pin budget)
placed cells                               37,292           37,497
=========================================  ===============  =============================

Not run on this build: sign-off of the repaired variant, DRC, LVS, the
bench at gate level and power. The run's RTL is that of run 15; the
closure run that follows (run 18) carries the power changes of the RTL.
