Merged flow changes, one capacitance miss
=========================================

This run is ``make signoff`` of commit af15385 from a clean checkout and an
empty build folder: the gate trees by level, shared tie cells, the chip
feed for the IR check and, for the first time with them, the scan chains
ordered by clock branch. Sign-off failed one check, and every project check
passed.

What the tools said
-------------------

::

    Gate trees: 184 gates, 60 nested, 966 buffers, 119 delay cells
    Scan chain 7: 584 registers on clk and fabric_clk, 16923 um between registers ...
    Scan lock-up latch scan_lockup_0: u_reader.block_lines\[6\]$_DFF_P_ to u_control.cfg_target\[1\]$_DFF_P_ ...
    eco: routed input: setup +0.282 ns, hold -0.137 ns, 0 slew, capacitance and fanout misses
    eco: round 1: setup +0.282 ns, hold -0.149 ns, 0 slew, capacitance and fanout misses
    eco: round 2 did not improve on 6_final.odb
    FAIL  electrical   17 of 19 items passed, 106 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_bank.u_sram/B_DOUT[10] 64.79 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_bank.u_sram/B_DOUT[10] 64.79 fF (at most 64)
    SIGNOFF FAIL dmt_encoder (not signed off): 28 passed; failed: electrical; ...

Diagnosis
---------

Bank 0's read data output ``B_DOUT[10]`` drives one repair buffer
(``wire16707``) 218 um away in the upper channel, which drives the capture
register at the east end of the bank. The routed wire carries 61.2 fF, and
with the buffer's pin the net reads 64.5 to 64.8 fF against the macro's
limit of 64 fF. The post-route repair did not see it. The timer's
violation count (``sta::max_capacitance_violation_count``) returned 0 for a
pin whose worst slack (``sta::max_capacitance_check_slack``) was
-0.00079 pF, and ``report_check_types -violators`` listed nothing either,
while the plain report marked the pin as violated.

The repair also read -0.137 ns of hold on the scan input of chain 5's first
register. It timed both corners in one session, where the mean clock
arrival that the port constraints count from mixes the corners. Timed alone,
as ``make extract`` and sign-off time it, the worst hold was +0.144 ns at
slow and +0.048 ns at fast. The repair rounds therefore chased a miss that
did not exist, and kept the routed input.

Fix
---

``flow/eco.tcl`` now counts a slew or capacitance miss from the worst slack
as well as from the count, times setup and hold with each corner in a
session of its own on each round's extraction, and, while the extraction
shows a capacitance miss, moves the buffer that alone loads a macro output
to within 120 um of the pin (a routed wire of that length carries about
35 fF at the 0.28 fF per um seen here). ``repair_design`` alone cannot
mend such a net, because it judges the net on its estimate, which read
under the limit.

The repair was run once on this run's routed database with the new script
(4 threads, a scratch folder), before the next ``make signoff``::

    eco: routed input: setup +0.282 ns, hold +0.048 ns, 1 slew, capacitance and fanout misses
    eco: 20 buffers on macro outputs moved toward their pins
    eco: round 1, 50 nets to route again
    eco: round 1: setup +0.282 ns, hold +0.046 ns, 0 slew, capacitance and fanout misses
    eco: targets met, no repair needed

Sign-off on that repaired layout (``--only electrical,slack,routing,antenna``)
passed electrical, slack and routing, but failed antenna::

    fail nets: 2 nets break an antenna rule: net16704 on Metal3 at g_lane[0].u_bank.read_data[10]$_DFF_P_/D (ratio 236.07, at most 200.00), ...

Each moved buffer now drives a longer route to its capture register. The
repair rounds ran ``check_antennas`` but repaired nothing and did not count
its misses, so ``flow/eco.tcl`` now runs ``repair_antennas`` and the router
again after each round's routing, up to three times, and counts antenna
misses with the electrical ones. The repair with that change, again on
this run's routed database, inserted two diodes and routed again::

    [INFO GRT-0015] Inserted 2 diodes.
    eco: round 1: setup +0.282 ns, hold +0.046 ns, 0 slew, capacitance, fanout and antenna misses

and sign-off (``--only electrical,slack,routing,antenna``) then passed all
four. Both changes went into the next ``make signoff``.

Results
-------

These are the figures of the routed ``base`` database, which the repair
left unchanged, against run 20.

==========================================  ==================  ==================
Figure                                      Run 20              Run 25
==========================================  ==================  ==================
Placed cells                                38,390              31,776
Standard-cell area                          620,913 um2         554,736 um2
Tie cells                                   5,252               705
Hold delay cells                            3,111               1,195
Hold cells on scan inputs                   1,888               125
Hold cells at macro inputs                  124                 262
Lock-up latches                             0                   4
``clk`` insertion at slow, mean / max       3.037 / 4.169 ns    2.930 / 3.726 ns
Port-register skew at slow                  0.455 ns            0.299 ns
Standard-cell power, full load              40.525 mW           39.374 mW
Idle / quarter, % of full load              6.3 / 35.6          6.4 / 35.7
Setup WNS at slow (flow's extraction)       +0.295 ns           +0.282 ns
Hold WNS at fast (flow's extraction)        +0.085 ns           +0.048 ns
==========================================  ==================  ==================

Every project check passed: clock report at both corners, floorplan, model
known answers, scan flush through all eight chains, four-state reset,
gating share 97.6%, three-load power, view check (2,304 arcs within 3 ps at
both corners), chip feed points, cell breakdown. Not run on this layout:
``signoff run --release``, since sign-off failed.
