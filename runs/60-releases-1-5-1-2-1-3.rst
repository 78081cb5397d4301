Run 60: releases 1.5, 1.2 and 1.3
=================================

``make signoff`` of commit 5da45dc in a clean clone with no ``build/``
folder, the three parts side by side at 4 threads each. Before it, run 59's
misses were traced on rebuilds of its layouts, which the flow repeats
exactly (the same setup and hold to the picosecond on all three parts), and
two earlier ``make signoff`` runs, of 1abe218 and of c0c6546, were stopped
(below).

Causes and fixes
----------------

``make signoff`` itself. A clean checkout has no ``build/``, and the target
sent each part's log to ``build/signoff-PART.log`` before anything had made
the folder, so all three parts failed at once::

    /bin/bash: line 1: build/signoff-dmt_encoder.log: No such file or directory

The target now makes the folder first (e502338). This run started from a
clone without one.

16-line part, tie net. The tie cell of the order table's ``A_BM[31:24]``
pins (``u_order.u_sram_3824``) stood 79.5 um or less from its pins after
detailed placement, and then moved with the later legalizations: from
(837.1, 945.0) to (845.3, 956.3) um in the clock tree stage alone, and to
101.5 um from its farthest pin by the end of the flow. The hook after
detailed placement now sets every placed tie cell FIRM (0c68f4d).

Grade, setup. The failing path starts at ``u_tracker.active_enable``, one of
55 registers behind ``u_tracker.u_config_gate``. The gate tree put a
0.85 ns delay cell behind that gate, as behind every first-level gate, so
the registers launched at 3.50 ns at slow, against 1.85 ns at lane 3's
payload FIFO gate::

    3.496   u_tracker.active_enable$_DFF_P_/CLK      (behind u_config_gate and its delay cell)
    7.702   g_lane[3].u_lane.u_payload.u_fifo_gate1.u_cell/GATE
    1.851   clock at the FIFO gate's CLK pin (next edge at 8.101)

The tracker's configuration gate now joins the early gates without a delay
cell, as the applied configuration's gate already did (60bf667). The paths
into those registers had 1.66 ns to spare. A rebuild of run 59's grade with
only this change routed at setup +0.057 ns and hold +0.077 ns, against
-0.252 ns before ECO in run 59.

12-line part, parasitics. The flow's own extraction of the rebuilt layout
also left one branch of ``net13655`` unconnected::

    Found 1 partially unannotated drivers.
     rebuffer13656/X
      _25444_/A2

The router had joined five paths of the net at one point on Metal2, above
the pin of another load, and the extractor connected four of them. The ECO
stage now counts such nets as misses and routes them again (dfff5ff).
Routed again in place, the net took the same paths and stayed partial for
two rounds. Moving its driver one site west before the round's legalization
gave a net that extracted whole: round 1 measured setup +0.412 ns and hold
+0.103 ns, and ``signoff run --only parasitics`` on that layout passed at
all three corners.

12-line part, quarter load. The per-unit split of the rebuilt layout put
the clock tree at 2.466 mW at idle, 4.413 mW at quarter and 7.443 mW at full
load; the tree builder's 70 buffers alone took about 1.2 mW at every load.
Three changes were tried:

- Gating each reorder position by its line's activity (2b9e8bb, then as a
  gate of its own above the slot gates, 71fc8ec) saved nothing: the sample
  stores took 535.6 uW at quarter load against 537.9 uW, because the reader
  already reads no bank for an inactive line. The first form put the slot
  gate enables at -0.096 ns after routing, the second at +0.200 ns. Both
  were taken out again (eb60637).
- ``open_symbol`` moved to the extraction stage's clock (389fc22): its
  twelve flops took 64.5 uW at quarter load on the ungated clock.
- ``sg13g2_buf_2`` for the tree builder on the 12-line part (381297d): on
  one placement the clock tree took 0.25 mW less at every load, and the
  quarter share fell from 39.3% to 38.8% at the clock tree stage. After
  routing it missed setup (below) and was taken out again (c0c6546).

Rebuilds at the clock tree stage read about 0.8 to 0.9 points lower than
after routing (39.5% against 40.4% on run 59's layout, 39.3% against 40.1%
on 71fc8ec's).

The first ``make signoff``, of 1abe218
--------------------------------------

Started from a clean clone, it made ``build/`` and ran all three parts. It
was stopped after two findings:

- The 16-line part stopped in detailed placement. Legalization had left the
  tie cell of lane 0's ``bank_write_data[27]`` reset pin 130.7 um from its
  one load::

      g_lane\[0\].u_lane.bank_write_data\[27\]$_SDFF_PP0__1167 drives net1166: 1 pins, farthest 130.7 um
      Error: detail_place.tcl, 42 detail_place: 1 tie nets exceed 8 pins or 100 um (listed above)

  The hook after detailed placement now moves such a tie cell to the free
  site nearest its loads before the checks (8c86e09). On that database the
  cell moved back to 10.6 um and every placement check passed. The 12-line
  part's and the grade's longest tie nets were 85.6 and 87.1 um there.
- The 12-line part, with ``sg13g2_buf_2`` in the tree, routed at setup
  -0.279 ns (the reorder's slot gate enables) and -0.118 ns (the stall
  flop), and hold -0.014 ns at the order table's ``A_DIN[41]``.

The second ``make signoff``, of c0c6546
---------------------------------------

The 12-line part went through: SIGNOFF PASS with 29 checks, and every
project check but the quarter load::

    eco: routed input: setup +0.072 ns, hold +0.078 ns, 0 slew, capacitance, fanout, antenna and partial-parasitics misses
    SIGNOFF PASS dmt_encoder_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    power_loads: idle     10.6% of full load (at most 15%)
    power_loads: FAIL quarter: 40.2% of full load exceeds 40.0%

The standard cells took 3.175, 12.083 and 30.074 mW at idle, quarter and
full load; ``open_symbol`` on the extraction clock took the idle
sequential power from 0.799 to 0.728 mW.

The other two parts missed setup after routing, and the run was stopped
during their sign-off:

- 16-line part, -0.231 ns into the stall flop. The placer put the
  ``sg13g2_nor3_2`` that drives its ``D`` at (1275.8, 669.1) um, 640 um
  from the flop beside the ``pc_ready`` pin, and the wire took 1.20 ns.
  Two ECO rounds by sizing found nothing. With the ECO change of f202185 a
  third round could buffer, but ``repair_timing`` failed to build the
  buffered net (RSZ-0075) and only swapped one cell's pins, which brought no
  gain. That round routed no net again after the swap, which 380f2db mends.
  The sign-off then failed ``slack`` as expected (38 of 39 items).
- Grade, -0.204 ns into ``u_tracker.lane_join[2]``, behind the configuration
  gate that no longer had a delay cell, beside several framer port paths
  near -0.17 ns. The rebuild of run 59 with the gate change alone had this
  endpoint at +0.110 ns. 5da45dc keeps the delay cell for ``lane_join``;
  the paths from it to the lanes had 1.07 to 1.30 ns to spare.

What the tools said
-------------------

``make signoff`` of 5da45dc, from a clone with no ``build/`` folder::

    dmt_encoder       eco: routed input: setup -0.034 ns, hold +0.076 ns
    dmt_encoder       eco: round 2: setup -0.052 ns (with buffering), kept 6_final.odb
    dmt_encoder       SIGNOFF FAIL dmt_encoder (not signed off): 28 passed; failed: slack
            fail setup/func/slow_1p08V_125C: -0.034085 ns (at least 0), pc_ready to u_port.stall$_DFF_PN0_/D; 1 of 10189 endpoints miss
    dmt_encoder_l12   eco: routed input: setup +0.358 ns, hold +0.033 ns; targets met, no repair needed
    dmt_encoder_l12   SIGNOFF PASS dmt_encoder_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    dmt_encoder_l12   power_loads: FAIL quarter: 40.2% of full load exceeds 40.0%
    dmt_encoder_f160  eco: routed input: setup +0.159 ns, hold +0.079 ns; targets met, no repair needed
    dmt_encoder_f160  SIGNOFF PASS dmt_encoder_f160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: dmt_encoder_f160 passed (build/signoff-dmt_encoder_f160.log)

Every project check passed on the 16-line part and the grade (floorplan,
model known answers, scan flush, four-state reset, gating share, ties, power
at three loads, views against flat timing, chip feed, clock report, cell
breakdown, path classes, reset clears, pins against release 1.3), and on the
12-line part all but the quarter load. The 16-line part's one tie net past
the bound was brought back from 130.7 to 10.6 um after detailed placement,
and its longest tie net stayed within the bound to the end.

Before and after
----------------

=====================================  ==================  ==================  ==================
Figure (slow corner unless named)      16-line             12-line             160 MHz grade
=====================================  ==================  ==================  ==================
Setup WNS at sign-off, ns              -0.034              +0.359              +0.159
Hold WNS (fast corner), ns             +0.074              +0.033              +0.080
Sign-off                               FAIL (slack)        PASS (29)           PASS (29)
Idle, quarter (% of full load)         8.3, 37.0           10.7, 40.2          8.5, 37.3
Flops behind clock gates               96.8%               96.6%               96.8%
Clock slew (typical), port skew        98.0 ps, 0.289 ns   100.9 ps, 0.442 ns  98.1 ps, 0.361 ns
Static IR drop                         0.078%              0.069%              0.237%
Placed cells                           34,798              25,978              35,940
Run 59, setup                          +0.257              +0.412              -0.245
Run 59, idle, quarter                  8.9, 37.3           11.0, 40.4          8.6, 37.4
=====================================  ==================  ==================  ==================

Throughput (539.8, 404.9, 616.9 M line-tones/s) and the lane and block
latencies (7 and 8 cycles) are unchanged.

What failed or was not checked
------------------------------

The grade is signed off as its release 1.3 (GDS digest
``bdaae02c...e267e`` in ``eco/dmt_encoder_f160_release_1_3.gds.sha256``).
The 16-line part misses setup by 0.034 ns on the ``pc_ready`` path into the
stall flop, whose ``D`` logic the placer set far from the flop; no flow step
yet places that logic beside the flop. The 12-line part misses the quarter
load by 0.2 points. Both stand in ``signoff/pending``. ``make signoff``
therefore still ends with an error for those two parts. ``make
check-release PART=dmt_encoder_f160`` on the run's build matched the
recorded digest; the grade's ``--release`` sign-off was not run. CI (``.ci/run``, fresh clone, empty HOME) on 5da45dc beside
the sign-off run: 16 passed, 0 failed, in 14 minutes 47 seconds.
