160 MHz grade: tie net over its bound
=====================================

``make signoff`` of commit 9fff424 (column at 0.3) in a clean checkout
stopped after detailed placement, 13 minutes in::

    g_lane\[0\].u_lane.bank_write_data\[26\]$_SDFF_PP0__1166 drives net1165: 4 pins, farthest 106.8 um
    Error: detail_place.tcl, 42 detail_place: 1 tie nets exceed 8 pins or 100 um (listed above)

The tie cells are grouped after global placement, 20 um inside the 100 um
bound, and legalization then moves them. In the upper channel, among bank
0's write data registers, it moved this one far enough to take its net to
106.8 um. The groups are now formed 35 um inside the bound. Nothing else
was judged in this run.
