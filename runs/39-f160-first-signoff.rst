160 MHz grade: first make signoff
=================================

``make signoff`` of commit a50121c in a clean checkout with an empty build
folder (8 threads): the grade's flow to the repaired layout with the column
at 0.33 of the width and the applied configuration launched without a delay
cell (run 38), the views, ``signoff run signoff/dmt_encoder_f160.toml -D
variant=eco --record`` and every project check. The run took 55 minutes to
the routed database and 37 more for sign-off and the checks.

What the tools said
-------------------

The routed layout met every target of the flow, so the post-route repair
changed nothing::

    eco: routed input: setup +0.051 ns, hold +0.065 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed

Sign-off passed 28 checks and stopped on one::

    ERROR clocks       0 of 1 items passed, 108 s
            error run: [[timing.offset]] u_port.stall matches no register
    SIGNOFF FAIL dmt_encoder_f160 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

With the entry corrected to ``u_port.stall*`` and ``--only clocks`` run
again on the same layout, the check found one clock pin too slow::

    FAIL  clocks       14 of 16 items passed, 263 s
            fail slew/func/typ_1p20V_25C: 168.58 ps (at most 150), scan_lockup_0/GATE_N; 1 of 4681 pins over

The project's checks all passed but one, the pin comparison::

    check_pins: FAIL /work/rel-f160/build/views/dmt_encoder_f160/dmt_encoder_f160.lef differs from eco/release_1_3_pins.txt in 260 lines

with ``clk`` at x = 1,481.66 um against release 1.3's 1,457.66 um, every
north pin moved, and two TopMetal1 straps ending 0.41 um apart from
release 1.3's.

Diagnosis and fixes
-------------------

* The stall flop's instance is ``u_port.stall$_DFF_PN0_``, so the offset
  entry needs a wildcard, as the other entries have.
* The lock-up latch of chain 7's change to ``fabric_clk`` hung on the bank
  0 capture gate's trunk net, because each leaf under it already had eight
  loads, and it sat at the trunk's far end. A latch now takes a leaf
  buffer of its own on that trunk, beside its register, and the clock
  slew upsizing runs again after the chains are stitched.
* The flow places the north pins and ends the straps from the column, so
  only release 1.3's 0.3 keeps the drop-in. A floorplan at 0.3 gave an
  abstract equal to release 1.3's table (``check_pins: 672 pin shapes and
  the size ... equal``).

Figures of this layout
----------------------

=========================================  ===============================
Figure                                     Run 39 (column at 0.33)
=========================================  ===============================
Setup, hold (sign-off, slow and fast)      +0.051 ns, +0.065 ns
Placed cells                               33,184, 575,346 um2
Idle, quarter load                         7.3%, 36.4% of full load
Static IR drop                             0.073% (0.875 mV)
Views against flat timing                  2,304 arcs within 2.25 ps
``clk`` insertion at slow                  mean 3.02 ns, early branch
                                           0.36 to 0.95 ns
Scan flush, reset check, gating, ties      pass, pass, 97.6%, pass
=========================================  ===============================

Not kept: this layout, whose pins are not release 1.3's.
