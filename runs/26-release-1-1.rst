Release 1.1, signed off
=======================

This run is ``make signoff`` of commit 6d6d492 from a clean checkout and an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It holds the four changes since release 1.0: delay cells
in the gate trees by a gate's level, shared tie cells, scan chains stitched
again after the clock tree by clock branch, and the IR check fed at the
chip's TopMetal2 crossings, with the post-route repair as mended after run
25. It gave SIGNOFF PASS and every project check passed.

What the tools said
-------------------

::

    ties: 703 tie cells after sharing (4549 removed, 0 added), 163 of them beside macro pin edges
    Gate trees: 184 gates, 60 nested, 966 buffers, 119 delay cells
    Scan chain 7: 584 registers on clk and fabric_clk, 16923 um between registers ...
    eco: routed input: setup +0.282 ns, hold +0.048 ns, 1 slew, capacitance, fanout and antenna misses
    eco: 20 buffers on macro outputs moved toward their pins
    eco: round 1, 50 nets to route again
    eco: round 1: setup +0.282 ns, hold +0.046 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  ir           2 of 2 items passed, 369 s
            drop/VSS  0.051333 % (at most 3), 0.616 mV
            drop/VDD  0.049083 % (at most 3), 0.589 mV
    PASS  drc          3 of 3 items passed, 1066 s
    SIGNOFF PASS dmt_encoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock_report: port registers within the allowance at slow
    clock_report: port registers within the allowance at fast
    SCAN FLUSH PASS
    gating_share: 4565 of 4676 flip-flops behind clock gates, 97.6% (target at least 90%)
    power_loads: idle     6.4% of full load (at most 15%)
    power_loads: quarter  35.7% of full load (at most 40%)
    check_views: all 2304 arcs within 3.0 ps at slow
    check_views: all 2304 arcs within 3.0 ps at fast
    check-chip-feed: signoff/dmt_encoder.feed.toml matches the straps
    CELL BREAKDOWN PASS

``make signoff`` ended with status 0. Up to the repair the run rebuilt run
25's layout exactly. The repair then found the same capacitance miss at
bank 0's ``B_DOUT[10]``, moved the 20 buffers that stood more than 120 um
from the macro outputs they load, inserted two antenna diodes on the
longer routes, and ended with no miss.

Results
-------

Timing and electrical figures are sign-off's; power is the bench's activity
on the repaired netlist at the typical corner (``scripts/power_loads.sh``).

==========================================  ==================  ==================
Figure                                      Run 20 (1.0)        Run 26 (1.1)
==========================================  ==================  ==================
Setup WNS, slow / typical / fast            +0.295 / +1.042     +0.282 / +1.033
                                            / +1.478 ns         / +1.471 ns
Hold WNS, slow / typical / fast             +0.250 / +0.157     +0.137 / +0.083
                                            / +0.085 ns         / +0.046 ns
Port-register skew at slow                  0.455 ns            0.303 ns
Clock slew at typical                       99.1 ps             104.4 ps
``clk`` insertion at slow, mean / max       3.037 / 4.169 ns    2.925 / 3.717 ns
``clk`` insertion at fast, mean / max       1.197 / 1.627 ns    1.149 / 1.429 ns
Static IR drop, worst rail                  0.08% (every        0.051% (chip
                                            strap fed)          crossings only)
Placed cells                                38,390              31,778
Standard-cell area                          620,913 um2         554,747 um2
Tie cells                                   5,252               705
Hold delay cells                            3,111               1,195
Hold cells on scan hops                     1,888               125
Hold cells at macro inputs                  124                 262
Scan chain lengths                          641/642 and 187     584 or 585
Lock-up latches                             0                   4
Standard-cell power, idle / quarter / full  2.538 / 14.410      2.509 / 14.074
                                            / 40.525 mW         / 39.373 mW
Idle / quarter, % of full load              6.3 / 35.6          6.4 / 35.7
Clock-tree power, idle / full               1.889 / 9.233 mW    1.861 / 8.646 mW
DRC, LVS                                    0, clean            0, clean
==========================================  ==================  ==================

Port registers and macro clock pins on the new tree (``make clock-report``)::

    Port registers against their clock's mean, slow corner (ns)
    interface  clock        registers    early     late    outside
    framer     clk                720   -0.304   +0.285          0
    precoder   clk                  1   -0.275   +0.000          0
    control    fabric_clk          95   -0.168   +0.026          0

    Precoder output register on its early branch: 178 registers, insertion 0.565 to 1.189 ns from the pin

    Macro clock pins against the clk mean, slow corner (ns)
    g_lane[0].u_bank.u_sram/A_CLK                clk       2.629   -0.297
    g_lane[0].u_bank.u_sram/B_CLK                clk       2.631   -0.295
    g_lane[1].u_bank.u_sram/A_CLK                clk       2.340   -0.585
    g_lane[1].u_bank.u_sram/B_CLK                clk       2.339   -0.586
    g_lane[2].u_bank.u_sram/A_CLK                clk       2.248   -0.677
    g_lane[2].u_bank.u_sram/B_CLK                clk       2.239   -0.686
    g_lane[3].u_bank.u_sram/A_CLK                clk       2.247   -0.679
    g_lane[3].u_bank.u_sram/B_CLK                clk       2.244   -0.681
    u_order.u_sram/A_CLK                         clk       2.753   -0.172

    Port registers against their clock's mean, fast corner (ns)
    interface  clock        registers    early     late    outside
    framer     clk                720   -0.102   +0.112          0
    precoder   clk                  1   -0.100   +0.000          0
    control    fabric_clk          95   -0.065   +0.013          0

    Precoder output register on its early branch: 178 registers, insertion 0.213 to 0.474 ns from the pin

    Macro clock pins against the clk mean, fast corner (ns)
    g_lane[0].u_bank.u_sram/A_CLK                clk       0.995   -0.154
    g_lane[0].u_bank.u_sram/B_CLK                clk       0.996   -0.153
    g_lane[1].u_bank.u_sram/A_CLK                clk       0.921   -0.228
    g_lane[1].u_bank.u_sram/B_CLK                clk       0.921   -0.228
    g_lane[2].u_bank.u_sram/A_CLK                clk       0.902   -0.247
    g_lane[2].u_bank.u_sram/B_CLK                clk       0.900   -0.250
    g_lane[3].u_bank.u_sram/A_CLK                clk       0.903   -0.246
    g_lane[3].u_bank.u_sram/B_CLK                clk       0.903   -0.246
    u_order.u_sram/A_CLK                         clk       1.093   -0.056

Hold delay cells by the pin they delay (``scripts/cell_breakdown.tcl``):

=============================  ============  ============
Pin                            Run 20 (1.0)  Run 26 (1.1)
=============================  ============  ============
Flop data input (D)            820           616
Scan input (SCD)               1,888         125
Logic input                    275           188
Macro ``A_DIN``                112           230
Macro ``A_ADDR``               2             23
Macro ``B_ADDR``               10            8
Macro ``A_WEN``                0             1
Output port                    2             3
Flop scan enable (SCE)         1             1
Clock gate enable              1             0
Total                          3,111         1,195
=============================  ============  ============

Standard-cell power by unit, mW, typical corner:

===================  ======  =======  ======  ======  =======  ======
Unit                 Idle    Quarter  Full    Idle    Quarter  Full
                     1.0     1.0      1.0     1.1     1.1      1.1
===================  ======  =======  ======  ======  =======  ======
Lane 0               0.104   1.450    5.136   0.104   1.422    5.066
Lane 1               0.103   1.370    4.913   0.103   1.346    4.831
Lane 2               0.104   1.400    5.006   0.104   1.369    4.891
Lane 3               0.104   1.399    4.961   0.104   1.373    4.871
Read side            0.065   4.077    11.064  0.064   4.018    10.876
Order table          0.018   0.025    0.031   0.018   0.023    0.023
Control              0.119   0.139    0.140   0.119   0.137    0.129
Resets and other     0.032   0.040    0.042   0.032   0.040    0.042
Clock tree           1.889   4.510    9.233   1.861   4.346    8.646
Total                2.538   14.410   40.525  2.509   14.074   39.373
===================  ======  =======  ======  ======  =======  ======

Full load fell by 1.15 mW and quarter load by 0.34 mW, so the quarter ratio
rose from 35.6% to 35.7%, 4.3 points inside the limit. Most of the saving is
in the clock tree (0.59 mW at full load), where the lanes' nested gates lost
their delay cells, and in the read side and lanes, where about 1,900 fewer
hold delay cells toggle with the registers that drive them. The shared tie
cells carry no activity, so they save area and leakage only.

The lower hold margin at fast (+0.046 ns against +0.085 ns) is on the path
from ``scan_in[5]`` into the first register of chain 5, in both modes. The
scan input is timed from the clock's mean arrival, and the chain's first
register is clocked up to 0.2 ns after it, so the path holds by its port
buffer only. It lies above the repair's hold target of 0.03 ns, so the
repair left it alone. The 262 hold cells at the macro inputs, twice release
1.0's, follow from the lanes' stage registers now being clocked about 0.5 ns
earlier against the bank clock pins.

Not run in this run: the kit's extra DRC rules (sign-off leaves them out for
a design of more than 10,000 cells).
