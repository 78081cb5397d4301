Run 64: the mend of an APPLY adopted before T, tracker flag
===========================================================

``make signoff`` of commit d63143f in a clean clone, the three parts side by
side at 4 threads each. The commit mends design review H15 with the block
tracker's ``target_moved`` flag (run 63 tried a register in every lane).
Its bench is that of d63143f, without the tests of H15.

Result
------

::

    signoff: dmt_encoder_l12 signed off, SIGNOFF PASS and every project check passed
    signoff-part: dmt_encoder SIGNOFF PASS and every project check passed
    signoff-part: dmt_encoder every step passed
    signoff: dmt_encoder_f160 NOT signed off (build/signoff-dmt_encoder_f160.log)

The 16-line and 12-line parts passed. The grade's ECO stage stopped::

    eco: routed input: setup -0.224 ns, hold +0.090 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    eco: round 1: setup +0.153 ns, hold +0.021 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    eco: round 2: setup +0.139 ns, hold +0.020 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    eco: round 2 did not improve on eco_round_1.odb
    eco: round 3 repairs setup with buffers too
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35122_/Y' and net '_07382_' at grid (414000, 579600): found route to 1 pins, expected 2

Round 1 had met sign-off's hold limit but not the ECO's own hold target of
0.03 ns, so the stage went on to a buffering round, in which the resizer
failed on a global route that reached one of a net's two pins.

Fix
---

A round whose buffering repair fails now ends the repair, and the stage
writes the best round so far (8ca6104). On the same routed grade, in the
run's tree, the stage then ended with::

    eco: round 3 stopped in repair_timing: RSZ-0074
    eco: wrote .../dmt_encoder_f160/eco/6_1_fill.odb from eco_round_1.odb

Figures
-------

=====================================  ==================  ==================
Figure                                 16-line             12-line
=====================================  ==================  ==================
Setup at sign-off (slow), ns           +0.370              +0.228
Hold at sign-off, ns                   +0.050              +0.056
Idle, quarter (% of full load)         8.4, 37.1           10.7, 39.7
Run 62, setup and hold                 +0.388, +0.094      +0.449, +0.074
Run 62, idle, quarter                  8.4, 37.0           10.3, 39.5
=====================================  ==================  ==================

Run 65 builds the same sources with the bench tests of H15 and the ECO fix.
Its record has the figures of every part.
