Gate trees by level, shared ties, chip feed
===========================================

This run is ``make signoff`` of commit cffbd59 from a clean checkout and an
empty build folder. It joins three changes since release 1.0: the gate trees
give delay cells by a gate's level, tie cells are shared (run 21), and the
IR check feeds the block only at the chip's TopMetal2 crossings (run 23).
The scan chains were still stitched by placement.

Cause
-----

``flow/gate_trees.tcl`` asked whether a gate was nested while it built the
trees in database order. Once a lane's root gate had its tree, its nested
gates hung on a buffer rather than on the root gate's output, so 56 of the
60 nested gates took the delay cell meant for first-level gates. A lane's
stage registers then waited a second gate, a buffer and a delay cell, about
0.6 ns more than the first-level registers, and set the tree's latest
insertion (4.17 ns at slow in run 20).

Fix
---

The gate trees step finds every gate's level before it builds any tree. A
nested gate's registers get no delay cell, because the second gate and the
buffer ahead of it are their delay. The tree step then needed to delay 4
port registers toward the mean instead of 45, and took no delay cell out of
a late branch.

What the tools said
-------------------

::

    Gate trees: 184 gates, 60 nested, 971 buffers, 119 delay cells
    Port registers delayed toward the mean: 4
    ties: 703 tie cells after sharing (4549 removed, 0 added), 163 of them beside macro pin edges
    eco: routed input: setup +0.166 ns, hold +0.064 ns, 0 slew, capacitance and fanout misses
    eco: targets met, no repair needed
    PASS  ir           2 of 2 items passed, 366 s
            drop/VSS  0.049833 % (at most 3), 0.598 mV
            drop/VDD  0.0485 % (at most 3), 0.582 mV
    SIGNOFF PASS dmt_encoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    power_loads: idle     6.3% of full load (at most 15%)
    power_loads: quarter  35.7% of full load (at most 40%)

``make signoff`` ended with status 0, with every project check passing.

Results
-------

==========================================  ==================  ==================
Figure                                      Run 20              Run 24
==========================================  ==================  ==================
``clk`` insertion at slow, mean / max       3.037 / 4.169 ns    2.925 / 3.664 ns
``clk`` insertion at fast, mean / max       1.197 / 1.627 ns    1.147 / 1.418 ns
Port-register skew at slow                  0.455 ns            0.282 ns
Clock-tree power, full load (typical)       9.233 mW            8.590 mW
Clock-tree power, idle (typical)            1.889 mW            1.853 mW
Standard-cell power, full load              40.525 mW           39.654 mW
Idle / quarter, % of full load              6.3 / 35.6          6.3 / 35.7
Setup WNS at slow                           +0.295 ns           +0.166 ns
Hold WNS at fast                            +0.085 ns           +0.077 ns
Tie cells                                   5,252               703
Hold delay cells                            3,111               2,830
Hold cells at macro inputs                  124                 253
Hold cells on scan hops                     1,888               1,788
Placed cells                                38,390              33,385
Standard-cell area                          620,913 um2         581,259 um2
Static IR drop, worst rail                  0.08% (every        0.050% (chip
                                            strap fed)          crossings only)
==========================================  ==================  ==================

The lanes' stage registers now launch about 0.5 ns earlier against the bank
clock pins, so the hold repair put 129 more delay cells on the bank inputs
(253 against 124). The gate trees and the tree step saved 157 cells, and
the hold cells on flop data inputs and logic fell by 309, so the change
removed 281 hold cells in all. The setup margin fell from +0.295 to
+0.166 ns at slow. The worst endpoint is now the enable of a clock gate in
the control registers (``u_control.u_sent_gate``, a gate enable checked
against the gate's own clock), ahead of the precoder outputs at +0.311 ns.

Not checked in this run: the scan chains ordered by clock branch, which
came after it.
