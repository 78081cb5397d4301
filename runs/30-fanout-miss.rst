Release 1.3, one fanout over the limit
======================================

This run is ``make signoff`` of commit 54f70c3 from a clean checkout and an
empty build folder, the first clean build of release 1.3. It rebuilt
release 1.2 from commit dac5c69, and the GDS digest equalled run 28's
record, so the base layout was reproduced exactly. The patch then matched
the rebuilt netlist, routed with no violation, and sign-off passed every
check but one.

::

    check-base-1.2: GDS digest equals release 1.2's
    check-meco-connections: eco/meco_connections.tcl matches release 1.2's netlist
    meco: 12 spares used, 33 nets to route again
    FAIL  electrical   13 of 19 items passed, 95 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place14315/X 9 (at most 8)
    PASS  frozen       11 of 11 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  gatesim      24 of 24 items passed, 270 s
    PASS  drc          3 of 3 items passed, 1097 s
    SIGNOFF FAIL dmt_encoder-meco (not signed off): 29 passed; failed: electrical; ...

Cause and fix
-------------

The patch writer opens ``REPLACED``'s clock gate from the control reset,
and took the branch of the reset tree nearest the cluster. That branch,
driven by ``place14315``, already had 8 loads, the library's limit, and the
gate's enable made 9. The writer now takes only a branch with room for the
new load, here the reset tree's root net with 6, and fails on any net that
a patch would take over 8 loads; it was seen failing on this case. Run 31
is the clean build with the fix.

The project's own checks passed on this build: clock report, floorplan,
model known answers, scan flush (201 passed), four-state reset check,
gating share, tie bounds and power (idle 6.8%, quarter 36.0% of 39.65 mW).
