12-line part, release 1.0, signed off
=====================================

This run is ```make signoff``` of commit 3a0edc2 from a clean checkout and an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It built ``dmt_encoder_l12`` to its repaired layout
(flow variant ``eco``), wrote the views, ran ``signoff`` with ``--record``
and every project check, and proved the 16-line sources equal to release
1.3's RTL. Every step passed, and the make ended with status 0.
``signoff run signoff/dmt_encoder_l12.toml -D variant=eco --release`` on the
same build is reported below.

What the tools said
-------------------

::

    eco: targets met, no repair needed
    PASS  drc          3 of 3 items passed, 860 s
    SIGNOFF PASS dmt_encoder_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: all passed
    run_model_kat: passed
    SCAN FLUSH PASS
    xcheck: 1 passed, 0 failed
    GATING SHARE PASS
    CHECK TIES PASS
    POWER LOADS PASS
    check_views: all 1984 arcs within 3.0 ps at slow
    check_views: all 1984 arcs within 3.0 ps at fast
    check-chip-feed: signoff/dmt_encoder_l12.feed.toml matches the straps
    CELL BREAKDOWN PASS
    e172b85d9e3deae67bb02d248d2e8185fddf35712f46dcc75bdcae00ecca3243  .../eco/6_final.gds
    release_equiv: PASS dmt_encoder of design.json equals build/meco/design.json
      Of those cells 15528 are proven and 0 are unproven.

The routed input met the repair's targets, so the variant ``eco`` is the
routed layout unchanged. Every figure and the GDS digest equal run 34's,
which was built from the same flow at commit d218589, so the build repeats
exactly.

Results
-------

=========================================  ==============================
Figure                                     Run 35
=========================================  ==============================
Setup WNS, slow / typical / fast           +0.170 / +1.035 / +1.506 ns
Hold WNS, slow / typical / fast            +0.307 / +0.152 / +0.042 ns
Worst setup endpoint                       ``u_port.stall`` from
                                           ``pc_ready``
Clock slew, port-register skew             90.9 ps, 0.455 ns
``clk`` insertion at slow, min/mean/max    0.370 / 2.774 / 3.762 ns
Placed cells, area                         24,367, 434,549 um2
Standard-cell power, idle / quarter /      2.688 / 11.537 / 29.512 mW
full
Idle, quarter load, % of full              9.1, 39.1
Clock tree at idle / quarter / full        2.140 / 4.086 / 7.151 mW
Macros at full load (typical, estimate)    23.50 mW
IR drop, worst rail                        0.074% (0.885 mV)
Flops behind clock gates                   3,610 of 3,705, 97.4%
Coverage, mutants                          100%, 30 of 30 and 19 of 20
Throughput, lane and block latency         404.9 M line-tones/s, 8, 8
=========================================  ==============================

Quarter load is within 0.27 mW of its limit (40% of 29.512 mW is 11.805
mW). Of the 11.537 mW the clock tree takes 4.09, the read side 3.14 and the
three lanes 1.34 to 1.43 each, so the part's margin is in the clock trunk,
which runs at every load, as the plan predicted.

Not run: the kit's extra DRC rules, which sign-off leaves out for a layout
of over 10,000 cells, and the macros' power at any corner but typical,
where it rests on their Liberty models and is an estimate.

Correction (run 43): the extra DRC rules did run in this run's ``make signoff``
(862 KLayout rules, 0 markers, by the sign-off report in its build folder);
only the ``--release`` run left them out (590 rules).
