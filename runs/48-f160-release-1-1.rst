160 MHz grade: release 1.1 signed off
=====================================

``make signoff`` of commit da68f5e in a clean checkout with an empty build
folder (8 threads): the grade's flow to the repaired layout, the views,
``signoff run signoff/dmt_encoder_f160.toml -D variant=eco --record``,
every project check, the pin comparison with release 1.3 and both
release-source proofs. The flow is 7cd2b1f's, so this is the third build of
that flow after runs 46 and 47. The flow took 68 minutes, and sign-off with
the project's checks 63 more; CI ran beside it for its first 22 minutes.

What the tools said
-------------------

::

    eco: routed input: setup +0.103 ns, hold +0.065 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    gds_digest: 218ac261cbdf1b21b4c6c8454d82d2a56ed64fa308afcde654947e76ac6fcc19
    PASS  drc          3 of 3 items passed, 2171 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dmt_encoder_f160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    power_loads: idle     7.2% of full load (at most 15%)
    power_loads: quarter  36.4% of full load (at most 40%)
    check_views: all 2304 arcs within 3.0 ps at slow in func mode
    check_views: all 2368 arcs within 3.0 ps, scan ports within 10.0 ps, at slow in shift mode
    check_pins: 672 pin shapes and the size of .../dmt_encoder_f160.lef equal eco/release_1_3_pins.txt
    release_equiv: PASS dmt_encoder of design.json equals build/meco/design.json
    release_equiv: PASS dmt_encoder_l12 of design_l12.json equals build/release-l12-source.json

The GDS digest equals runs 46 and 47's, and ``make
check-release-f160-1.1`` on this build printed ``check-release-f160-1.1:
GDS digest equals the 160 MHz grade's release 1.1``. The floorplan and
scan check, the model's known answers, the scan flush (eight chains of 594
or 595 registers, three lock-up latches), the four-state reset check, the
gating share (97.6%), the tie bounds (939 tie cells, longest 87.0 um), the
chip feed, the clock report, the cell breakdown, the views at the fast
corner in both modes and the path classes passed too. Sign-off's drc ran
the main and the extra rules, 862 KLayout rules, with 0 markers.

Then ``signoff run ... --release`` on the same build compared the figures
with those that the first run wrote::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt_encoder_f160: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run's drc ran 590 rules: a release of over 10,000 cells leaves the
extra rules out whatever the configuration says, so the ``[decks]
extra_rules = true`` of run 43 does not bring them into a release (the
correction is in run 43's record). The extra rules are judged by the plain
``make signoff``, as above.

Results
-------

=========================================  ==================  ==================
Figure                                     Run 41 (1.0)        Run 48 (1.1)
=========================================  ==================  ==================
Setup at slow, typical, fast (ns)          +0.065, +0.893,     +0.103, +0.898,
                                           +1.260              +1.261
Hold at slow, typical, fast (ns)           +0.241, +0.135,     +0.198, +0.116,
                                           +0.076; shift       +0.065; shift
                                           +0.061              +0.060
Clock slew at typical, port skew           95.8 ps, 0.313 ns   96.9 ps, 0.316 ns
``clk`` insertion at slow, min/mean/max    0.39, 2.93, 3.72    0.39, 2.94, 3.73
Early branch at slow                       0.39 to 0.99 ns     0.39 to 0.99 ns
Placed cells                               33,217 (888 spare)  33,214 (888 spare)
Cell area (um2)                            575,856             575,724
Hold cells, at macro inputs                1,189, 237          1,189, 237
Idle, quarter load                         7.3%, 36.4%         7.2%, 36.4%
Full-load standard-cell power              46.12 mW            46.11 mW
Static IR drop                             0.068% (0.811 mV)   0.069% (0.823 mV)
Pins against release 1.3                   all equal           all equal
=========================================  ==================  ==================

The placement and tree columns of the path classes equal run 41's to the
picosecond, as expected: run 44 found every database up to the tree, and
the tree's DEF, equal to run 41's, and the layouts part at the clock
tree's cell order. The worst path is
again a lane's payload gate enable from the block tracker's ``fresh`` flag
(``u_tracker.fresh`` to ``g_lane[2].u_lane.u_payload.u_fifo_gate0``), now
+0.103 ns. The precoder outputs are driven 1.19 to 1.70 ns after the
``clk`` edge at the pin at slow and 0.48 to 0.72 ns at fast (``report_checks
-format end`` on the final database with ``constraints/func.sdc``, each
corner's extraction and 5% on-chip variation, run by hand rather than by
a committed script), and ``pc_ready`` keeps +0.231 ns.

Not run: the macros' power at any corner but typical, where it is an
estimate, and the kit's density rules, which sign-off does not check.
