Run 62: releases 1.6, 1.3 and 1.4
=================================

``make signoff`` of commit b318256 in a clean clone with no ``build/``
folder, the three parts side by side at 4 threads each. Against run 61 it
adds only an empty ``signoff/pending``, the verdict reader's handling of
checks with nothing to judge, and nothing that a flow stage reads, so it
repeats run 61's layouts: all three GDS digests are equal.

Result
------

::

    signoff: dmt_encoder signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder.log)
    signoff: dmt_encoder_l12 signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder_l12.log)
    signoff: dmt_encoder_f160 signed off, SIGNOFF PASS and every project check passed (build/signoff-dmt_encoder_f160.log)

Each part's sign-off gave ``SIGNOFF PASS ...: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, and ``make signoff`` ended
without an error. The ECO stage found every target met on the routed
input and repaired nothing::

    dmt_encoder       eco: routed input: setup +0.388 ns, hold +0.094 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_l12   eco: routed input: setup +0.449 ns, hold +0.074 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    dmt_encoder_f160  eco: routed input: setup +0.239 ns, hold +0.101 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses

The project checks that passed on every part: floorplan, model known
answers, scan flush, four-state reset, gating share, ties, power at three
loads, views against flat timing, chip feed, clock report, cell breakdown,
path classes, reset clears, GDS digest, and on the 16-line parts the pin
comparison with release 1.3 (672 pin shapes and the outline equal)::

    power_loads: quarter  37.0% of full load (at most 40%)        16-line
    power_loads: quarter  39.5% of full load (at most 40%)        12-line
    power_loads: quarter  37.2% of full load (at most 40%)        160 MHz grade

Before and after
----------------

=====================================  ==================  ==================  ==================
Figure (slow corner unless named)      16-line             12-line             160 MHz grade
=====================================  ==================  ==================  ==================
Setup WNS at sign-off, ns              +0.388              +0.449              +0.239
Hold WNS (fast corner), ns             +0.094              +0.074              +0.101
Sign-off                               PASS (29)           PASS (29)           PASS (29)
Idle, quarter (% of full load)         8.4, 37.0           10.3, 39.5          8.3, 37.2
Full load, standard cells, mW          41.055              30.091              47.560
Flops behind clock gates               96.8%               96.6%               96.8%
Clock slew, port skew                  103.0 ps, 0.419 ns  102.9 ps, 0.420 ns  98.3 ps, 0.307 ns
Static IR drop                         0.055%              0.057%              0.080%
Placed cells                           34,867              25,914              35,888
Run 60, setup                          -0.034              +0.359              +0.159
Run 60, idle, quarter                  8.3, 37.0           10.7, 40.2          8.5, 37.3
=====================================  ==================  ==================  ==================

Throughput (539.8, 404.9, 616.9 M line-tones/s) and the lane and block
latencies (7 and 8 cycles) are unchanged. The 16-line part's ``pc_ready``
path into the stall register, -0.034 ns in run 60, stood at +0.439 ns.

GDS digests, recorded in ``eco/`` and matched by ``make check-release`` on
the run's build: ``67b33ca6...e10788`` (16-line release 1.6),
``913fbb01...a875f1`` (12-line release 1.3), ``365d131c...c42d8b``
(grade release 1.4).

The checks again at 927addb
---------------------------

After the run, the clone was moved to 927addb, which adds the miter fix and
two bench tests (testbench and bench lines only), and ``make signoff-checks
VARIANT=eco`` ran for each part on run 62's databases, with its sign-off
output in a folder of its own. Every part gave ``SIGNOFF PASS ...: 29
passed`` (bench 16 of 16 items and gatesim 24 of 24, the four new tests
among them) and ``signoff-part: PART SIGNOFF PASS and every project check
passed``. The pin comparison, which ``signoff-part`` runs, was not repeated
there; the layouts are those that run 62 compared.

What failed or was not checked
------------------------------

CI on b318256 failed one step: the ``main_valid`` proof's miters lacked
the new ``restart_fresh`` port (bb06bfb). Its mutant sample also left two
mutants of the changed RTL alive, ``owed_held[1]`` stuck at 1 in lane 1's
count of an offered block (16-line parts) and the ``tlast_taken`` term
stuck at 1 in lane 0 (12-line part). The bench tests of 927addb kill both;
they and the miter fix came after this run, so its bench did not have
them. The ``--release`` sign-off runs were not made.
