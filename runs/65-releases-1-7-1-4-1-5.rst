Run 65: releases 1.7, 1.4 and 1.5
=================================

``make signoff`` of commit 8ca6104 in a clean clone with no ``build/``
folder, the three parts side by side at 4 threads each. Against run 64 it
adds the four bench tests of design review H15 (bench lines only) and the
ECO stage's stop at its best round when the resizer fails to buffer a net.

Result
------

::

    signoff: dmt_encoder_l12 signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder_l12.log)
    signoff: dmt_encoder signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder.log)
    signoff: dmt_encoder_f160 signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder_f160.log)

``make signoff`` ended without an error. The same grade layout (equal GDS
digest), built in run 64's tree with 8ca6104's ECO stage, had passed the
same checks there, with sign-off figures equal row for row. Each part's
sign-off gave ``SIGNOFF PASS ...: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. The ECO stage::

    dmt_encoder       eco: routed input: setup +0.370 ns, hold +0.013 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder       eco: round 1: setup +0.370 ns, hold +0.050 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_l12   eco: routed input: setup +0.228 ns, hold +0.011 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_l12   eco: round 1: setup +0.228 ns, hold +0.056 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_f160  eco: routed input: setup -0.224 ns, hold +0.090 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_f160  eco: round 1: setup +0.153 ns, hold +0.021 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_f160  eco: round 2: setup +0.139 ns, hold +0.020 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_f160  eco: round 3 stopped in repair_timing: RSZ-0074
    dmt_encoder_f160  eco: wrote .../dmt_encoder_f160/eco/6_1_fill.odb from eco_round_1.odb

The 16-line and 12-line parts met the ECO's targets after one round of
hold repair. The grade's routed input missed setup by 0.224 ns at the
ECO's extraction, against +0.239 ns in run 62. Sizing in round 1 recovered
it, and the stage kept that round.

Before and after
----------------

=====================================  ==================  ==================  ==================
Figure (slow corner unless named)      16-line             12-line             160 MHz grade
=====================================  ==================  ==================  ==================
Setup WNS at sign-off, ns              +0.370              +0.228              +0.153
Hold WNS (fast corner), ns             +0.050              +0.056              +0.019 (shift)
Sign-off                               PASS (29)           PASS (29)           PASS (29)
Idle, quarter (% of full load)         8.4, 37.1           10.7, 39.7          8.2, 37.2
Full load, standard cells, mW          41.210              30.053              47.769
Flops behind clock gates               96.8%               96.6%               96.8%
Clock slew, port skew                  100.6 ps, 0.267 ns  95.5 ps, 0.411 ns   102.2 ps, 0.445 ns
Static IR drop                         0.075%              0.072%              0.067%
Placed cells                           34,904              26,219              36,022
Run 62, setup, hold                    +0.388, +0.094      +0.449, +0.074      +0.239, +0.101
Run 62, idle, quarter                  8.4, 37.0           10.3, 39.5          8.3, 37.2
=====================================  ==================  ==================  ==================

Throughput (539.8, 404.9, 616.9 M line-tones/s) and the lane and block
latencies (7 and 8 cycles) are unchanged. Coverage is 100% of lines and
99.8% of branches on every part, and mutants 29 of 30 and 18 of 20 in
control on the 16-line parts, 30 of 30 and 18 of 20 on the 12-line part.
Both 16-line parts' abstracts have release 1.3's 672 pin shapes and
outline.

GDS digests, recorded in ``eco/``: ``7ba07477...cbf02a`` (16-line release
1.7), ``77e20766...bc7b95`` (12-line release 1.4), ``2717e333...24aeeb``
(grade release 1.5). Run 64 gave the same 16-line and 12-line digests, and
its grade, taken through 8ca6104's ECO stage in run 64's tree, the same
grade digest.

What failed or was not checked
------------------------------

The 12-line part's quarter load (39.7%) and the grade's port-register skew
(0.445 ns) stand close to their limits, and the grade's hold after the ECO
(+0.021 ns at its extraction) is under the stage's own target of 0.03 ns.
The bench tests of H15 reach the fault at one to five of their 20 offsets.
The ``--release`` sign-off runs were not made.
