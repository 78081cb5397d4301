160 MHz grade: release 1.0 signed off
=====================================

```make signoff``` of commit 22ac7f1 in a clean checkout with an empty build
folder (8 threads): the grade's flow to the repaired layout, the views,
``signoff run signoff/dmt_encoder_f160.toml -D variant=eco --record``,
every project check, the pin comparison with release 1.3 and both
release-source proofs. The flow took 56 minutes and sign-off with the
checks 40 more. The column is back at 0.3 (run 39), the lock-up latches
have their own leaf buffer where a leaf is full, and the tie groups keep 35
um of margin (run 40).

What the tools said
-------------------

::

    eco: routed input: setup +0.065 ns, hold +0.076 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    PASS  clocks       16 of 16 items passed, 259 s
    PASS  drc          3 of 3 items passed, 1163 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dmt_encoder_f160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_pins: 672 pin shapes and the size of .../dmt_encoder_f160.lef equal eco/release_1_3_pins.txt
    power_loads: idle     7.3% of full load (at most 15%)
    power_loads: quarter  36.4% of full load (at most 40%)
    check_views: all 2304 arcs within 3.0 ps at slow
    check_views: all 2304 arcs within 3.0 ps at fast
    release_equiv: PASS dmt_encoder of design.json equals build/meco/design.json
    release_equiv: PASS dmt_encoder_l12 of design_l12.json equals build/release-l12-source.json

The floorplan and scan check, the model's known answers, the scan flush
(eight chains of 594 or 595 registers, three lock-up latches), the
four-state reset check, the gating share (97.6%), the tie bounds, the chip
feed, the clock report and the cell breakdown passed too. The GDS digest
with the stream's dates zeroed is ``eb1abfdf...07472173``
(``eco/dmt_encoder_f160_release_1_0.gds.sha256``). Then ``signoff run ...
--release`` on the same build compared the figures with those that the
first run wrote::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt_encoder_f160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

=========================================  ==================  ==================
Figure                                     Run 39 (0.33)       Run 41 (release)
=========================================  ==================  ==================
Setup at slow, typical, fast (ns)          +0.051              +0.065, +0.893,
                                                               +1.260
Hold at slow, typical, fast (ns)           +0.065 (fast)       +0.241, +0.135,
                                                               +0.076; shift
                                                               +0.061
Clock slew at typical, port skew           168.6 ps (fail),    95.8 ps, 0.313 ns
                                           0.31 ns
``clk`` insertion at slow, min/mean/max    0.36, 3.02, 3.93    0.39, 2.93, 3.72
Early branch at slow                       0.36 to 0.95 ns     0.39 to 0.99 ns
Placed cells                               33,184              33,217 (888 spare)
Cell area (um2)                            575,346             575,856
Idle, quarter load                         7.3%, 36.4%         7.3%, 36.4%
Static IR drop                             0.073%              0.068% (0.811 mV)
Pins against release 1.3                   260 lines differ    all equal
=========================================  ==================  ==================

The cell breakdown counts 1,189 hold cells, 237 of them at the macro
inputs (207 on bank write data, 30 on addresses) and one on a path from
``pc_ready``, whose stall flop now rides the early branch (fault G1). The
worst paths by class are in the specification (section Timing budgets at
6.25 ns); the tightest are the lanes' payload gate enables at +0.065 ns.

The ``main_valid`` proof (``make prove-main-valid``) gave::

    prove_main_valid_reset: PASS the never_reset copy changes no lane output that dmt_encoder reads, in functional mode
    prove_main_valid_reset: FAIL lane outputs differ within 8 cycles, trace in build/main_valid_stuck/lane_outputs.vcd
    prove-main-valid: main_valid stuck at 1 fails the proof, as it must

Not run: the kit's extra DRC rules, which sign-off leaves out at this size,
and the macros' power at any corner but typical, where it is an estimate.

Correction (run 43): the extra DRC rules did run in this run's ``make signoff``
(862 KLayout rules, 0 markers, by the sign-off report in its build folder);
only the ``--release`` run left them out (590 rules).
