Clock power at the tree
=======================

The power script on the flow's clock tree (``4_cts.odb`` on the freeze
placement, with placement parasitics) missed both load targets, and the
clock was most of idle power::

    power_loads: idle     standard cells   9.269 mW (clock 8.429, sequential 0.830, combinational 0.010)
    power_loads: quarter  standard cells  27.614 mW (clock 16.390, sequential 7.148, combinational 4.076)
    power_loads: workload standard cells  58.255 mW (clock 27.577, sequential 20.518, combinational 10.160)
    power_loads: FAIL idle: 15.9% of full load exceeds 15.0%
    power_loads: FAIL quarter: 47.4% of full load exceeds 40.0%

Where the clock power went
--------------------------

Instance power from ``report_power`` on the routed database that the
power script had measured before (9.217, 27.379 and 57.673 mW), with each
tree cell sorted by the nearest clock gate above it, gave the split below
(mW, typical corner, with the bench's activity).

====================================  =====  ======  =======  ======
tree cells                            cells  idle    quarter  full
====================================  =====  ======  =======  ======
``sg13g2_buf_16`` ahead of the gates  298    8.118   8.118    8.118
``sg13g2_buf_16`` behind one gate     988    0.003   5.088    8.845
``sg13g2_buf_16`` behind two gates    412    0.001   2.028    8.696
clock gates and the rest              459    0.254   0.968    1.452
====================================  =====  ======  =======  ======

The tree builder used ``sg13g2_buf_16`` everywhere, at about 27 uW each
when it runs every cycle. It built three or four levels under each gate
(13 buffers for a gate of 32 registers), so the lanes' root gates, with a
second level of gates below them, were clocked 10 to 14 buffers ahead of
the other gates. It balanced the rest against them with 209 delay buffers,
most of them ahead of the first-level gates, and with a second tree over
the whole core for the 127 ungated registers, ten buffers deep (``Clock
net "clk_regs"``, ``Path depth 10 - 10``). The trees behind the gates stop
with them, but the 298 buffers ahead of the gates cost the same 8.1 mW at
idle and at quarter load as at full load.

Change
------

A new script, ``flow/gate_trees.tcl``, runs before the tree builder
(``PRE_CTS_TCL``). It builds every gate's tree as leaves of at most eight
sinks (``sg13g2_buf_4``) under a root buffer, marks those nets so that the
tree builder leaves them, and puts one ``sg13g2_dlygate4sd3_1`` behind each
first-level gate that drives registers. That delay cell stands for the
second-level gate and its root buffer on the way to the lane stages, and it
runs only while its gate is open. The registers that hang straight on a
clock pin are grouped by 300 um squares, and each group gets two delay
cells and its own tree. The tree builder then sees only gates, groups and
macros, builds one tree for each clock, and needs no delay buffers. It uses
``sg13g2_buf_4`` only, 200 um apart.

``flow/post_cts.tcl`` gains two steps. Tree buffers that give a clock pin
an edge slower than 0.19 ns at the slow corner are upsized (5 in this run).
After repair, scan inputs that hold repair left short get a delay cell of
their own. They are the chain hops from the output register on its early
branch into the tone register::

    Gate trees: 163 gates, 741 buffers, 154 delay cells
    Direct registers: 13 groups behind delay cells
    [INFO CTS-0098] Clock net "clk"
    [INFO CTS-0099]  Sinks 130
    [INFO CTS-0102]  Path depth 7 - 7
    Clock slew, round 1: 5 tree buffers upsized
    fabric_clk root delayed by 13 buffers: clk 3.343 ns, fabric_clk 3.334 ns at slow
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Scan hold, round 1: 20 scan inputs delayed
    Scan hold, round 2: 2 scan inputs delayed
    Scan hold, round 3: 1 scan inputs delayed

An intermediate run kept the tree builder's balancing and its second tree
for the ungated registers. It met timing but reached 40.3% at quarter
load, with 2.15 mW of clock ahead of the gates, so the direct registers
were given their own groups.

Results
-------

Power is from ``scripts/power_loads.sh`` on each ``4_cts.odb`` (bench
activity, typical corner, placement parasitics). Timing is from one corner
a session, with ``constraints/func.sdc`` and placement parasitics.

=========================================  ===============  ===============
figure                                     before           this run
=========================================  ===============  ===============
idle, standard cells (clock), mW           9.269 (8.429)    2.747 (1.915)
quarter, standard cells (clock), mW        27.614 (16.390)  15.452 (4.240)
full, standard cells (clock), mW           58.255 (27.577)  38.629 (7.967)
idle against full                          15.9%            7.1%
quarter against full                       47.4%            40.0%
setup WNS, slow                            +0.068 ns        +0.022 ns
hold WNS, slow and fast                    +0.084, +0.041   +0.160, +0.059
``clk`` mean insertion, slow               3.207 ns         3.344 ns
``fabric_clk`` against ``clk``, slow       +0.043 ns        -0.006 ns
output register insertion, slow            0.71 to 1.26 ns  0.67 to 1.21 ns
framer port registers against mean, slow   -0.23/+0.35 ns   -0.28/+0.09 ns
macro clock pins against mean, slow        +0.13/+0.22 ns   -1.33/-1.29 ns
clock pins over 0.15 ns, typical           5                0
cell area without macros                   604,267 um2      561,471 um2
cells                                      33,785           34,121
=========================================  ===============  ===============

Quarter load is 15.452 mW against 38.629 mW, 40.001%, and the script still
reports it as a miss::

    power_loads: idle     7.1% of full load (at most 15%)
    power_loads: quarter  40.0% of full load (at most 40%)
    power_loads: FAIL quarter: 40.0% of full load exceeds 40.0%

What is open
------------

The quarter-load target is missed by 0.001 points at the tree. About
1.9 mW of clock still runs ahead of the gates, mostly the switching of the
one tree's wires to 107 first-level gates, 13 register groups and the
macros. Each 0.1 mW less there takes 0.16 points off the quarter figure.
A trial with one delay cell per register group (no ``sg13g2_dlygate4sd1_1``)
and an ``sg13g2_buf_8`` as the early branch's second buffer gave 2.688,
15.400 and 38.593 mW (7.0% and 39.9%), with setup and
hold met at both corners (+0.016 ns setup at slow). It was not taken,
because the stall register (``u_port.stall``, a precoder port register)
then sat 0.550 ns before the mean at the slow corner, outside the 0.5 ns
allowance. A group of its own for the registers beside the output
register, with both delay cells, would keep that register in place.

The macros' clock pins hang on the tree builder's tree without a gate's
delay, so they are clocked about 1.3 ns before the registers' mean at the
slow corner (0.55 ns at the fast one), where the flow's tree had them 0.1
to 0.2 ns after it. Setup and hold into and out of the macros are met at both
corners, and the bank read paths gain the difference, but the macro
inputs' hold delay cells were sized for the old clock. Give the macros a
group of their own if routing shows a miss there.

Nothing here was routed. The figures rest on placement parasitics, and the
routed clock nets decide the final quarter figure. Sign-off's own power
and clock checks were not run on this tree.
