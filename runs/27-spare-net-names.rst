Spare tie nets named like their cells
=====================================

This run is ``make signoff`` of commit c0024a4 from a clean checkout and an
empty build folder. It was the first build with the spare clusters and the
revision tie pairs. Placement, the tree, routing and the repair went through
(the repair found nothing to do), and sign-off's layout checks passed, but
every check that reads the final netlist stopped.

What the tools said
-------------------

::

    ERROR rtl          0 of 1 items passed, 7 s
            error run: yosys exited with 1: .../layout/final.v:128549: ERROR: Cannot add
            cell `\spare_channel0_0_tie0' because a signal with the same name was already
            created at .../layout/final.v:31337.7-31337.28!
    FAIL  parasitics   0 of 3 items passed, 134 s
            fail slow_1p08V_125C: 140 of 32451 loaded nets have no or partial parasitics
            (unrouted or open?): spare_west_3_tie1, spare_west_3_tie3, spare_west_5_tie0, ...
    PASS  lvs          11 of 11 items passed, 328 s

The same error stopped ``structure``, ``crossings``, ``equiv``, ``power``,
``ir`` and the netlist part of ``gatesim``.

Cause and fix
-------------

``flow/spares.tcl`` named each cluster's tie nets after their tie cells
(``spare_west_3_tie1`` for both), 140 names in all. The netlist written from
the database then declares each name twice, which Yosys refuses, and the
extraction's name map gave the cell's name to the net, so those nets read as
unextracted. The flow's own SPEF had all of them, and LVS, which compares
connections, passed.

The tie nets are now named ``<cluster>_tie<n>_low``, and the placement check
(``require_distinct_names`` in ``flow/checks.tcl``) stops the flow on any
net that shares a cell's name. Run on this run's final database, the check
failed with 140 nets, as it should. Run 28 is the same design with the fix.

Not checked in this run: DRC (stopped before it finished, once run 28 had
started) and the project's own scripts.
