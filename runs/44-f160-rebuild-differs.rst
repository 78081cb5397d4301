160 MHz grade: a second build of the same flow differs
=======================================================

``make signoff`` of commit e694ede in a clean checkout with an empty build
folder (8 threads). Between release 1.0's commit 22ac7f1 and e694ede only
the placement report, documents, records and the new path-class and
extra-rule settings changed, none of them read by the flow before sign-off,
so the layout was expected to equal release 1.0's. It did not::

    eco: routed input: setup +0.096 ns, hold +0.068 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    gds_digest: 7924112c863a2406c698ecde5ba85095bcb4d2d3e9e1affce764e628d80204e8

against release 1.0's ``eb1abfdf...07472173`` and run 41's routed setup of
+0.065 ns. The run was stopped during sign-off, once the cause was found. By
then 24 of sign-off's checks had passed on this layout, among them slack,
clocks, electrical, routing, antenna, power, equiv and gatesim; drc, lvs,
ir, mutants and the project's checks had not finished and were not
judged.

Cause
-----

Stage by stage against run 41's build: synthesis (but for the path in a
comment), floorplan and every placement database are equal byte for byte,
and ``4_1_cts.odb`` is the first that differs. Its DEF is equal, and so is
its log, line for line. The database lists the same cells in another
order: hold cells such as ``hold18729`` sit in other slots. Global route's
repair then visits the cells in that order, and its slacks part by 0.1 ps
at its 70th iteration; from there on the two builds take different paths.

The clock tree step removes chains of ``rebuffer`` cells
(``flow/post_cts.tcl``) and sorted them for removal by their object
handles, ``lsort -unique`` on strings such as ``_5618c2a8d1e0_p_odb__dbInst``
that hold memory addresses. Those differ from one process to the next, so
the cells were removed in another order, the freed slots were taken by the
later hold cells in another order, and everything after followed. The
12-line part's and the 16-line releases' flows have no such step, which is
why their rebuilds came out equal to their records.

Fix and check
-------------

The chain is now sorted by cell name. The clock tree step run twice from
this run's placed database with the fix (two build folders side by side, 8
threads each) gave ``4_1_cts.odb`` equal byte for byte
(``a6be04e9af6a1b4e9ae7dbb078ac3988`` both), with the same 225 chained
cells removed as before. Whole builds follow in the next runs.

Release 1.0 of the grade cannot be rebuilt bit for bit from its commit:
its layout is one draw of that order. Its sign-off (run 41) stands for the
layout it judged, whose digest is recorded.
