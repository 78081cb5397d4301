Shared tie cells
================

This run is ``make place``, ``make cts`` and ``make grt`` of commit e957dcb
from an empty build folder. It is compared stage by stage with the databases
of run 20, which the same flow scripts built without tie sharing.

Cause
-----

The floorplan step's ``repair_tie_fanout`` gives every tied pin a tie cell
of its own. Run 20 placed 5,252 of them (38,117 um2), 13.7% of its 38,390
placed cells: 4,027 hold the reset of a flop that has none in the RTL, 1,220
tie macro pins (BIST inputs, bit masks, the unused side of each port and
``A_DLY``/``B_DLY``), three tie flop data inputs and two drive block pins.

Fix
---

``flow/ties.tcl`` runs before the placement repair (``PRE_RESIZE_TCL``), so
that global placement still sees short two-pin tie nets. It collects the
loads of every ``sg13g2_tiehi`` and ``sg13g2_tielo`` net, apart by value and
with each macro's pins apart from the standard cells, and splits them by
place into groups. A group holds at most 8 pins, and every pin lies within
100 um (Manhattan) of the group's centre. One tie cell, kept from the group,
is moved to that centre and drives the whole group; the freed tie cells and
their nets are removed. The tie cells of a macro stand in the first row
beyond its pin edge, above the middle of their pins. Nets that drive a block
pin are left alone.

The bounds are set in ``flow/config.mk``. The tie cells have no timing arc
and no limit of their own, so the library's defaults apply: 8 loads and
0.3 pF. Less the 30% that repair keeps in hand, 0.21 pF remains. Eight of the
largest tied pins (``RESET_B``, 4.8 fF) take 39 fF, which leaves 171 fF, or
830 um of Metal3 at 0.205 fF/um at max RC. With every pin within 100 um of
its tie cell, even eight separate wires fit. The groups are formed 10 um
inside the bound, since legalization still moves the tie cells and their
loads.

The first placement with the script stopped after detailed placement. One
group of four flop resets straddled the order table, its centre fell on the
macro, and legalization put the tie cell on one side, 142 um from the pins
on the other. Groups whose centre falls on a macro or a hard placement
blockage, grown by the 10 um row cut, are now split further.

``require_short_ties`` in ``flow/checks.tcl`` stops the flow on a tie cell
that drives more than 8 pins or a pin farther than 100 um from it. It runs
at the end of the sharing and again after detailed placement.

What the tools said
-------------------

::

    ties: 5252 tie cells before sharing, 5250 tied pins on 5250 of them
    ties: 703 tie cells after sharing (4549 removed, 0 added), 163 of them beside macro pin edges
    global_place: 703 tie cells, 5102 um2, largest fanout 8, longest distance 81.5 um
    detail_place: check_setup clean
    detail_place: 703 tie cells, 5102 um2, largest fanout 8, longest distance 96.0 um
    cell_breakdown: tie cells by load: port 2, macro pins 163, flop resets 538

    [INFO GRT-0018] Total wirelength: 2270239 um      (run 20: 2267330 um)
    Total           959682        224959           23.44%             0 /  0 /  0

The first placement, before the fix:

::

      u_reader.block_lines\[0\]$_DFF_P__3897 drives net3896: 4 pins, farthest 142.3 um
    detail_place: 688 tie cells, 4993 um2, largest fanout 8, longest distance 142.3 um
    Error: detail_place.tcl, 42 detail_place: 1 tie nets exceed 8 pins or 100 um (listed above)

The check also failed, as it must, on two scratch inputs: the sharing run on
run 20's global placement with the distance bound set to 5 um, and the
check alone on a shared database with the fanout bound set to 6.

::

    global_place: 5252 tie cells, 38117 um2, largest fanout 1, longest distance 9.6 um
    Error: try.tcl, 2 global_place: 1220 tie nets exceed 8 pins or 5 um (listed above)
    scratch: 688 tie cells, 4993 um2, largest fanout 8, longest distance 87.8 um
    Error: check_only.tcl, 3 scratch: 639 tie nets exceed 6 pins or 100 um (listed above)

Results
-------

Timing was read in one session per database: both corners' Liberty, the
stage's database and SDC, ``flow/parasitics.tcl``, propagated clocks after
the tree, placement estimates, and global-route estimates at global routing.
Hold at placement is before any hold repair. The placement report's own
setup figure is given in parentheses.

==========================================  ==================  ==================
Figure                                      Run 20              Run 21
==========================================  ==================  ==================
Tie cells, placement to global routing      5,252               703
Tie cell area                               38,117 um2          5,102 um2
Tie cells at macro pins                     1,220               163
Placed cells, placement                     33,604              29,055
Cell area, placement                        544,814 um2         511,799 um2
Utilization, placement                      56.3%               54.4%
Setup WNS slow, placement                   +0.207 (+0.423) ns  +0.196 (+0.422) ns
Hold WNS slow / fast, placement             -0.676 / -0.287 ns  -0.693 / -0.292 ns
Placed cells, clock tree                    38,062              33,495
Cell area, clock tree                       616,014 um2         582,751 um2
Setup WNS slow, clock tree                  +0.022 ns           +0.023 ns
Hold WNS slow / fast, clock tree            +0.020 / +0.012 ns  +0.025 / +0.014 ns
Placed cells, global routing                38,381              33,787
Cell area, global routing                   620,864 um2         587,857 um2
Setup WNS slow, global routing              -0.077 ns           +0.045 ns
Hold WNS slow / fast, global routing        +0.276 / +0.056 ns  +0.299 / +0.067 ns
Global routing overflow                     0                   0
Global routing wire length                  2,267,330 um        2,270,239 um
==========================================  ==================  ==================

The largest tie net at placement carries 68 fF (``report_net``, slow
corner), and the worst slew at a tied pin is 14 ps. No tie net gained an
antenna diode or a repair buffer through global routing, where the same
check found 703 tie cells, largest fanout 8 and longest distance 96.0 um.
The rest of the design is unchanged. The placement repair added the same
137 cells as in run 20. Setup repair after the clock tree inserted 86
buffers (run 20: 83), and hold repair 97 after the clock tree and 92 at
global routing (run 20: 94 and 91).

``check_setup`` lists no register input as unconstrained in either run, so
the listing of tied inputs in ``require_constrained`` is not exercised by
the flow. The three flops whose data input is tied now sit on shared nets of
8 loads, and the query that the check uses still finds an ``sg13g2_tiehi``
driving each of them.

Not checked
-----------

The early sign-off run on the placed database (``make early``) passed its
constraint checks:

::

    PASS  constrained  19 of 19 items passed, 27 s
    PASS  sdc          21 of 21 items passed, 28 s
    SIGNOFF PARTIAL dmt_encoder (not signed off): 4 passed; not applicable: placement; ...

Detailed routing, the fill, extraction, the post-route repair and the full
sign-off were not run on this build, so DRC, antennas after routing, routed
timing, slew, capacitance and fanout at sign-off, and power are not known.
