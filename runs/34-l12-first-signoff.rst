12-line part: first make signoff
================================

This run is ``make signoff`` of commit d218589 from a clean checkout and an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It built the 12-line part to its repaired layout, wrote
the views, ran ``signoff`` with ``--record`` and every project check, and
proved the 16-line sources equal to release 1.3's RTL.

What the tools said
-------------------

::

    eco: routed input: setup +0.170 ns, hold +0.042 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    PASS  drc          3 of 3 items passed, 966 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dmt_encoder_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    cell_breakdown: no kind for 1 cells of sg13g2_buf_16 clk_main_root, such as clk_main_root
    CELL BREAKDOWN FAIL

Every other project check passed: floorplan and scan, the model's known
answers, scan flush, the four-state reset check, gating share (97.4%), tie
bounds, power at three loads (idle 9.1%, quarter 39.1%), the views against
flat timing (1,984 arcs within 1.61 ps), the chip feed, and the clock
report.

Diagnosis and fix
-----------------

The cell breakdown sorts every placed cell into a kind by its name and fails
on a cell that fits none. The buffer added at the ``clk`` pin in run 33,
``clk_main_root``, was not among the names of the clock adjustments made
after the tree. It is now (commit 3a0edc2), and the breakdown of this run's
database then passed, with the buffer among the 48 cells of the early
branch and the clock delays. Run 35 repeats the whole ``make signoff`` on
that commit.
