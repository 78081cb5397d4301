Run 61: the mended lanes laid out on every part
================================================

``make signoff`` of commit 91b8400 in a clean clone, the three parts side
by side at 4 threads each. It was the first layout of the mend of f126403
(only a lane that is off when ``rst_n`` ends takes blocks as cut off, design
review H14) and of b79d48d, which sets the gates between ``pc_ready`` and
the stall register down beside it after global placement. The testbench of
d6977d4 (``active_reset_cut``, ``active_reset_hold``) was pulled into the
clone while the parts routed. That commit changes only the testbench and
the bench lines of the design files, which no flow stage reads, so the
layouts are those of 91b8400. The 12-line part's sign-off run had already
read its bench lines, so its bench ran without the two new tests.

Causes and fixes
----------------

Stall path. Global placement had set the last gates into the stall
register far from it in run 60, next to the gates of their other inputs.
Set down beside the register, the seven cells of the 16-line part put the
path at +1.195 ns with ideal clocks on a trial placement of the mended
sources, against -0.511 ns before. After routing the path stood at +0.439 ns at slow::

    slack  max  setup  0  0.439247  u_port.stall$_DFF_PN0_/D  pc_ready

Pending rows. Both misses of run 60 were gone, so the sign-off command
failed the 16-line part on its own pending row::

    FAIL  slack        39 of 40 items passed, 380 s
            fail pending/*: nothing fails under the pending row dmt_encoder:slack: remove the row

b318256 empties ``signoff/pending``. The verdict reader of 91b8400 also
listed the checks with nothing to judge (status ``n/a``) as not passed;
b318256 skips them.

Quarter load of the 12-line part. 11.883 of 30.091 mW, 39.5% of full load,
against 40.2% in run 60 (12.104 of 30.090 mW). No change of this run was
aimed at it, so the fall comes with the new layout, and the margin is half
a point.

What the tools said
-------------------

::

    dmt_encoder       eco: routed input: setup +0.388 ns, hold +0.094 ns; targets met, no repair needed
    dmt_encoder       SIGNOFF FAIL dmt_encoder (not signed off): 28 passed; failed: slack
    dmt_encoder_l12   eco: routed input: setup +0.449 ns, hold +0.074 ns
    dmt_encoder_l12   SIGNOFF PASS dmt_encoder_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    dmt_encoder_f160  eco: routed input: setup +0.239 ns, hold +0.101 ns
    dmt_encoder_f160  SIGNOFF PASS dmt_encoder_f160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: dmt_encoder NOT signed off (build/signoff-dmt_encoder.log)

Every project check passed on all three parts, the pin comparison with
release 1.3 on the 16-line parts too.

What failed or was not checked
------------------------------

The 16-line part failed sign-off on its pending row alone. The 12-line
part's bench ran without the two new tests. Run 62 repeats the run from a
clean clone of b318256.
