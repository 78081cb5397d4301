Chertan-DMTE integration
========================

``dmt_encoder`` is delivered as one hard block of 1,646.4 x 1,107.54 um on
IHP SG13G2, hardened flat with its five SRAM macros inside. The chip has one
instance. Signals inside the block route on Metal1 to Metal5, its power grid
ends in vertical TopMetal1 straps that are its supply pins, and TopMetal2 is
left to you. What the ports do is specified in Chertan-DMTE interface,
and the structure behind them in Chertan-DMTE specification.

The current releases are 1.7 of the 16-line part, 1.4 of the 12-line part
and 1.5 of the grade, all built by run 65, and you integrate their views.
The figures below were measured on the repaired layout (flow variant
``eco``) of release 1.4 of the 16-line part, built by run 51, unless a
figure names another run or release. Release 1.7 has release 1.4's outline,
pins and IR feed points.

Pins
----

Every signal pin is a 0.2 um wide, 1.0 um deep shape at the die edge, on the
Metal2 track grid on the north edge and on the Metal3 track grid on the west
and east edges. The origin is the block's lower left corner.

=========================  =====  ======  ====================
Ports                      Edge   Layer   Position (um)
=========================  =====  ======  ====================
``fr_*`` of lane 0         west   Metal3  y 637.6 to 803.5
``fr_*`` of lane 1         west   Metal3  y 467.5 to 633.4
``fr_*`` of lane 2         west   Metal3  y 210.4 to 376.3
``fr_*`` of lane 3         west   Metal3  y 40.3 to 206.2
``pc_data[63:0]``          east   Metal3  y 15.1 to 359.1
Precoder handshake, tags   east   Metal3  y 364.6 to 528.4
``pc_data[127:64]``        east   Metal3  y 533.8 to 877.8
Test ports, resets         north  Metal2  x 35.5 to 479.5
``s_axil_*``, ``irq``      north  Metal2  x 519.8 to 1,264.3
``fabric_clk``             north  Metal2  x 1,437.6
``clk``                    north  Metal2  x 1,457.8
=========================  =====  ======  ====================

Each lane has 80 framer pins at a pitch of 2.1 um, its descriptor stream
first and then its payload stream, starting next to its channel between the
SRAM banks. Lanes 0 and 2 run north from there, and lanes 1 and 3 south. The
precoder bus is in bit order at a pitch of 5.46 um, bit 0 lowest, with
``pc_valid``, ``pc_ready``, ``pc_last``, ``pc_tone`` and ``pc_line`` from
south to north between its halves. The test ports and resets run from west
to east as ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
and ``fabric_rst_n``, and the control port is at a pitch of 7.02 um. Place
the framer against the west edge and the precoder against the east edge.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of 32
TopMetal1 straps, 3.2 um wide, running north to south over the core from
y = 14.5 um to 1,093.1 um. The straps of the two nets alternate every
25.2 um, so each net has a strap every 50.4 um. The SRAMs' array supply is
tied to ``VDD`` inside the block.

Your TopMetal2 grid must run east to west across the block, cross every
strap of both nets, and connect to each with TopVia2 at every crossing. The
abstract leaves TopMetal2 and TopVia2 free over the whole block and
obstructs Metal1 to TopMetal1 over the whole outline, with the straps as
pins inside the obstruction, so they can be reached only from above.

Over the block the grid must have the following straps. Their position in y
is yours.

==================  ===========================================
Item                Value
==================  ===========================================
Width               10 um
Pitch per net       100.8 um, ``VDD`` and ``VSS`` alternating
                    every 50.4 um
TopVia2 per         5, in one column across the 3.2 um strap
crossing
==================  ===========================================

The width is set mainly by the vias. A TopVia2 is 0.9 um
square, 1.06 um from the next, with 0.5 um of both metals around it, so a
3.2 um strap takes one column and a 10 um strap five rows (0.44 ohm per
crossing at 2.2 ohm per via). At 10 um a strap needs no slits (those start
above 30 um), and the 40.4 um gap between neighbours is well over the 5 um
that wide TopMetal2 lines need. The grid covers 20% of TopMetal2 over the
block.

The pitch is set by your drop across the block. At full load the block
draws 55 mA per rail (66.07 mW at 1.2 V). Spread over the 10 or 11 straps of
a net that cross the block, each 2.39 ohm over the block's width at
0.0145 ohm per square and fed from both edges, your straps drop at most
about 1.6 mV (0.14%) at the block's centre, a small part of your 2.5%. The
TopVia2 arrays add about 0.07 mV on average. Along each of the block's
straps the crossings are then 100.8 um apart, close to the pitch of the
block's Metal5 straps (90.72 um) that bring the current up to them.

The static IR drop limit is 3% of the supply on each rail, from the chip's
supply to every cell, and the drops of the chip and the block add. Of the 3%,
0.5% is kept for the block, so your grid must hold the drop at the block's
TopMetal1 straps to 2.5%. The block's drop was measured by its sign-off IR
check at full-load power, on the repaired layout of run 20, with the supply
held only at the crossings of the grid above (run 23). The sign-off
configuration feeds the block at the second alignment below in every run.

=====================================  ==================  ==================
Feed                                   ``VDD``             ``VSS``
=====================================  ==================  ==================
Grid, lowest ``VDD`` strap at 25.2 um  0.051% (0.608 mV)   0.078% (0.933 mV)
Grid, lowest ``VDD`` strap at 75.6 um  0.052% (0.625 mV)   0.079% (0.952 mV)
Every strap along its whole length     0.050% (0.594 mV)   0.078% (0.933 mV)
=====================================  ==================  ==================

The worst, 0.079% on ``VSS``, is well within the block's 0.5%. Almost all of
the block's drop is in its Metal1 rails and lower vias, so the feed points
hardly change it. On the layout of release 1.1 (run 26) the same check, at
the second alignment, read 0.049% (0.589 mV) on ``VDD`` and 0.051%
(0.616 mV) on ``VSS``.

Clocks
------

Both clocks enter on the north edge above the read side. Each pin drives one
buffered tree, and a clock gate's registers hang on shallow trees of their
own below it. Insertion delay from the pin to the register and SRAM clock
pins, as minimum, mean and maximum, or as a range:

=========================================  ==================  ==================
Clock pins                                 Slow (ns)           Fast (ns)
=========================================  ==================  ==================
``clk``, all registers                     0.37, 2.93, 3.86    0.17, 1.18, 1.50
``clk``, precoder output register          0.37 to 0.93        0.17 to 0.40
``clk``, SRAMs                             2.30 to 2.58        0.94 to 1.07
``fabric_clk``, registers                  2.74, 3.06, 3.22    1.08, 1.23, 1.29
=========================================  ==================  ==================

The figures are those of ``make clock-report`` on the layout of release
1.4 (run 51).

The Liberty views carry the same range as the clock tree path of each clock
pin, so your clock tree can balance the block's registers against your own.

``fabric_clk`` must be made from the source of ``clk``, divided by 2, with
its rising edges on rising edges of ``clk``. The block times every path
between the two domains in one ``clk`` period, with the common edges
arriving at the two pins at the same time. An offset between the two pins
comes off the margin of those paths.

The precoder output register hangs on an early branch of the ``clk`` tree
near the entry, so that the precoder bus can be timed against the clock at
the pin (below). Its clock arrives 1.8 to 2.4 ns ahead of the mean of the
``clk`` registers at the slow corner.

Port timing
-----------

The block's constraints give each interface a share of its clock period
outside the block.

=====================  ==================================  =====================
Ports                  Reference                           Outside the block
=====================  ==================================  =====================
``pc_*``               ``clk`` at the block pin            4.64 ns of 7.142 ns,
                                                           each way
``fr_*``               ``clk``, mean arrival at the        3.21 ns (45%)
                       block's registers
``s_axil_*``, ``irq``  ``fabric_clk``, mean arrival at     7.14 ns (50% of
                       the block's registers               14.284 ns)
=====================  ==================================  =====================

The framer and control budgets count from the mean insertion in the table
above, so balance the framer's and the control master's registers with the
block's registers.

The precoder bus counts from the ``clk`` edge at the block pin, in both
modes. At a load of 20 fF and with 5% on-chip variation, the block drives
``pc_*`` between 1.32 and 2.01 ns after that edge at the slow corner and
between 0.50 and 0.82 ns at the fast corner, and it takes ``pc_ready`` up to 4.64 ns after the edge.
The 4.64 ns outside the block must hold the wire to the precoder and its
first multiply, because the precoder registers nothing before that multiply,
and on the way back the precoder's clock to output and the wire of
``pc_ready``. Clock the precoder's registers at the time of the block's
``clk`` pin, not at the block's mean insertion.

Resets
------

Assert both ``rst_n`` and ``fabric_rst_n`` at power-up, with both clocks
running, and hold each low for at least three cycles of its clock. Release
them in either order. No lane is active until software writes ``APPLY``.

Each reset enters a two-stage synchronizer on its own clock, so a domain
enters and leaves reset on the second edge of its clock after the pin
changes. A reset of one domain alone does the following.

====================  ========================================================
Reset alone           Effect
====================  ========================================================
``rst_n``             The compute domain (lanes, banks and read side) is
                      reset. Every ``fr_*_tready`` and ``pc_valid`` is low
                      while it lasts. Afterwards the compute side adopts the
                      configuration last applied since the control domain's
                      reset, or none, and the active lanes resynchronize at
                      the start of a symbol. ``ERROR`` and the block
                      counters keep their values, and a window access
                      completes with SLVERR meanwhile.
``fabric_rst_n``      The control registers return to their reset values and
                      nothing is applied, so traffic goes on with the
                      configuration in force. The AXI4-Lite ready and valid
                      outputs and ``irq`` are low while it lasts.
====================  ========================================================

With ``test_mode`` at 1 the synchronizers are bypassed and the resets act
directly on the registers.

Scan
----

Every flop is a scan flop, in eight chains of 593 or 594 registers. The
chains are stitched after the clock tree is built. Each one covers a region
of the core and follows the clock tree there, leaf buffer by leaf buffer
and clock gate by clock gate, so that neighbouring registers on a chain are
clocked through the same branch. Chain 7 starts on the ``clk`` registers
next to the control port and ends on the ``fabric_clk`` registers.

=====  ===============================  ============================  ==========================  =========
Chain  Ports                            Clock                         Region, x by y (um)         Registers
=====  ===============================  ============================  ==========================  =========
0      ``scan_in[0]``, ``scan_out[0]``  ``clk``                       18 to 392 by 45 to 370      593
1      ``scan_in[1]``, ``scan_out[1]``  ``clk``                       16 to 393 by 370 to 669     593
2      ``scan_in[2]``, ``scan_out[2]``  ``clk``                       16 to 393 by 669 to 1002    593
3      ``scan_in[3]``, ``scan_out[3]``  ``clk``                       393 to 769 by 79 to 945     593
4      ``scan_in[4]``, ``scan_out[4]``  ``clk``                       770 to 1272 by 151 to 945   594
5      ``scan_in[5]``, ``scan_out[5]``  ``clk``                       1273 to 1614 by 113 to 514  593
6      ``scan_in[6]``, ``scan_out[6]``  ``clk``                       1273 to 1614 by 514 to 892  594
7      ``scan_in[7]``, ``scan_out[7]``  ``clk``, then ``fabric_clk``  127 to 1513 by 945 to 1085  593
=====  ===============================  ============================  ==========================  =========

The regions and lengths are those of release 1.2 (run 28), spare flops included. The order is worked out again
at every build from the placement and the tree, so the registers at the ends
of a chain can change from one build to the next. Read them from the
netlist with ``scripts/scan_flush.sh``, which traces every chain.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clock pins at
25 MHz from one source with rising edges aligned. ``scan_en`` also opens
every clock gate through its test enable. A full load takes 594 shift
cycles, 23.8 us. ``scan_in[7]`` is timed against ``clk`` and
``scan_out[7]`` against ``fabric_clk``. The shift budgets are in
``dmt_encoder_shift.sdc``.

Lock-up latches
~~~~~~~~~~~~~~~

A hop into a register that is clocked later than the one before it, by
more than one hold delay cell could make up, has a lock-up latch
(``sg13g2_dllrq_1``, reset tied high) instead. The latch is clocked from the first
register's branch and is open while that clock is low, so it holds the bit
through the high phase and adds no shift cycle. The hop where chain 7
changes clock has one, and so does the hop out of the precoder output
register, which is clocked about 2 ns early at the slow corner (see Clocks).
Every chain starts and ends on a register clocked within 0.2 ns of its
clock's mean arrival at the slow corner, because the scan ports are timed
from that mean, so the hop from the first register into the rest of its
chain, or from the precoder output register into the last one, can need a
latch too. Release 1.2 has three.

=================  =====  ==========  ==========================================  =======================================================
Latch              Chain  At (um)     From                                        To
=================  =====  ==========  ==========================================  =======================================================
``scan_lockup_0``  7      900, 945    ``u_order.staged_low[29]``                  ``u_control.showtime_stage[8]``, on ``fabric_clk``
``scan_lockup_1``  6      1604, 537   ``u_port.g_slot[2].data_store[4]``          ``u_reorder.g_position[6].g_slot[0].sample_store[31]``
``scan_lockup_2``  5      1440, 461   ``u_port.pc_tone[7]``                       ``u_reorder.g_position[13].g_slot[1].sample_store[13]``
=================  =====  ==========  ==========================================  =======================================================

Two of the latches have a tie cell of their own beside them
(``scan_lockup_tie_*``), where no tie-high net within 50 um had a load to
spare.

Spare cells
-----------

From release 1.2 the block carries 35 clusters of spare cells for changes
made in metal alone. Their mix, spacing and clock gates are given in the
specification, section Spare cells. Each cluster is named
``spare_<region>_<index>``, and its cells by kind and number, for example
``spare_north_4_nand0`` or ``spare_east_6_flop1``. The table is that of run
28 (release 1.2).

==========  ========  ============  ===========  ======================  ===================
Region      Clusters  Grid          Spare flops  Gate clock              Flop reset
==========  ========  ============  ===========  ======================  ===================
West        12        2 x 6         24           ``clk``                 compute
East        10        2 x 5         20           ``clk``                 compute
North band  7         7 x 1         14           ``fabric_clk``          control
Channel 0   3         3 x 1         6            ``clk``                 compute
Channel 1   3         3 x 1         6            ``clk``                 compute
All         35                      70
==========  ========  ============  ===========  ======================  ===================

The 770 spare cells take 11,685 um\ :sup:`2`, 2.1% of release 1.1's
standard-cell area, and no logic cell lies farther than 221 um from a
cluster. The spare flops are in the scan chains like every other flop, so a
chain's order and length change with them.

Release 1.3 patch
~~~~~~~~~~~~~~~~~

Release 1.3 uses 12 of the 770 spare cells, in three clusters of the north
band, and re-pins two existing gates. The patch is
``eco/meco_connections.tcl`` of commit 0b480c4, written by that commit's
``eco/write_connections.py``.

=======================  ============  ====  =========  ==========================================
Kind                     Cell          Used  Remaining  Use in release 1.3
=======================  ============  ====  =========  ==========================================
Scan flop with reset     sdfrbp_1      2     68         ``REPLACED``, ``IRQ_ENABLE`` [13]
Clock gate               slgcp_1       2     33         their clocks
NAND2                    nand2_1       2     68         clear of ``REPLACED``, read bit 13
AOI22                    a22oi_1       2     33         next ``REPLACED``, read select
Inverter                 inv_1         2     68         next ``REPLACED``, ``irq``
AOI21                    a21oi_1       1     34         ``irq``
NOR2                     nor2_1        1     69         read bit 13
OAI21, XOR2, MUX2        (each)        0     35         none
Buffer, delay cell       (each)        0     35         none
Antenna diode            antennanp     0     70         none
=======================  ============  ====  =========  ==========================================

``spare_north_3``'s gate is now open whenever the control domain is out of
reset, and ``spare_north_2``'s on every ``IRQ_ENABLE`` write, so the other
flop of each cluster can only serve a register clocked the same way. The
remaining clusters are as release 1.2 left them.

Views
-----

``make views`` writes the views to ``build/views`` from the final database
of a flow variant (``VARIANT=eco`` for the repaired layout).

===============================  ==============================================
File                             Content and how it was made
===============================  ==============================================
``dmt_encoder.gds``              Layout with the cell and SRAM layouts merged,
                                 from the flow's final stage
``dmt_encoder.lef``              Abstract from ``write_abstract_lef``, with
                                 Metal1 to Metal5 obstructed over the whole
                                 outline. ``scripts/check_lef.tcl`` checks
                                 its pins, supplies and obstructions as it is
                                 written.
``dmt_encoder.v``                Netlist without physical-only cells
``dmt_encoder_slow.spef``        Max RC, from OpenRCX with the platform's rules
                                 and capacitance scaled by 1.12
``dmt_encoder_fast.spef``        Min RC, the same extraction scaled by 0.88
``dmt_encoder_func.sdc``         The block's functional constraints, as
                                 sign-off reads them, written by ``make
                                 views`` from ``constraints/func.sdc`` with
                                 the part's own ``clk`` period in the file
                                 (7.142 ns, or 6.25 ns in
                                 ``dmt_encoder_f160_func.sdc``). It reads no
                                 environment variable, and ``make
                                 check-views`` holds its periods and port
                                 budgets to the part's.
``dmt_encoder_shift.sdc``        The block's scan shift constraints
``dmt_encoder_slow.lib``         Timing model of the functional mode at the
                                 slow corner, from ``write_timing_model``
``dmt_encoder_fast.lib``         The same at the fast corner
``dmt_encoder_shift_slow.lib``   Timing model of scan shift at the slow
                                 corner, from ``constraints/shift.sdc``
``dmt_encoder_shift_fast.lib``   The same at the fast corner
===============================  ==============================================

The constraints source the sign-off tool's ``sdc.tcl`` and name clock pins
inside the block, so they serve timing of the block alone.

Each reset clears its registers at an edge of its own clock, and the
clears reach the other domain and the SRAMs through the registers' clear
arcs. Timers leave these arcs out by default, and the SDC, being standard
SDC, does not turn them on. The flow and ``make reset-clear-timing`` time
them inside the block (see the specification, Clocks). The Liberty models
hold no such internal path. If you time the block flat from its netlist and
SPEF, enable preset and clear arcs in your timer (in OpenSTA, ``set
sta_preset_clear_arcs_enabled 1``). The clears of the block's output port
registers reach the pins later than the port budgets, so do not rely on an
output of the block in the cycle in which one of its resets asserts.

Each Liberty model is written in an OpenROAD session of its own, with only
its corner's libraries loaded and timed on its own extraction: slow
(1.08 V, 125 C) on max RC and fast (1.32 V, -40 C, SRAMs at -55 C) on min RC.
A session with both corners would give the fast model the slow corner's
clock to output. The models are written from the handed-off
``_func.sdc`` without its input drivers and with the output loads set to 0 before the
extraction is read, because ``write_timing_model`` would count a driver into
every arc and a load into every clock-to-output table.

The shift models are written the same way, each in a session of its own,
from ``constraints/shift.sdc``: ``scan_en`` and ``test_mode`` held at 1,
both clock pins at the shift rate with rising edges aligned, every clock
gate open through its test enable. They hold the arcs that shift uses, the
scan ports' among them, for the chip's scan timing; their libraries are
named ``PART_shift_slow`` and ``PART_shift_fast``, the cell is the same.
Shift models are written from run 45 on; the releases of the 140 MHz parts
before run 51, rebuilt from their own commits, have the functional models
only.

A model holds the clock tree path of ``clk`` and ``fabric_clk``, setup and
hold of each input against the rising edge of its clock as single values for
a rising and a falling input, and clock to output of each output as a table
over its load. The pin capacitance of an input is that of its net inside the
block. The models carry no derating and no clock uncertainty, so apply your
own to the instance. They model the functional mode, with ``scan_en`` and
``test_mode`` held at 0, so the scan ports have no arcs.

``make check-views`` reads each model into a one-instance wrapper and times
it against the flat block with the same clocks, loads and zero port delays,
at the same corner and extraction. Every port arc of ``fr_*``, ``pc_*``,
``s_axil_*`` and ``irq`` must agree within 3 ps. Ten control pins have no
arc at all: ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and
``s_axil_wstrb`` are not read, and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are constant.

==============  =====  ===============================  ======================
Ports           Arcs   Worst difference, slow (ps)      Worst difference,
                                                        fast (ps)
==============  =====  ===============================  ======================
``fr_*``        1,280  1.47                             1.28
``pc_*``        636    2.28                             2.30
``s_axil_*``    384    0.69                             0.63
``irq``         4      0.09                             0.27
==============  =====  ===============================  ======================

Setup and hold arcs agree to within 0.01 ps. The differences are all in
clock to output, where the model adds the port's load to the output driver
as a lumped capacitance.

The 12-line part
----------------

``dmt_encoder_l12`` is delivered the same way as a hard block of 1,464.96 x
986.58 um with four SRAM macros inside. Everything above holds for it
except what this section gives. Its figures are those of its release 1.1
(run 51), unless a figure names another run. Release 1.1 and the current
release 1.4 (run 65) keep release 1.0's outline and pins.

Pins of the 12-line part
~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ======  ====================
Ports                      Edge   Layer   Position (um)
=========================  =====  ======  ====================
``fr_*`` of lane 0         west   Metal3  y 429.7 to 595.6
``fr_*`` of lane 1         west   Metal3  y 259.6 to 425.5
``fr_*`` of lane 2         west   Metal3  y 25.2 to 191.1
``pc_*``                   east   Metal3  y 15.1 to 678.7
Test ports, resets         north  Metal2  x 35.5 to 454.2
``s_axil_*``, ``irq``      north  Metal2  x 494.2 to 1,238.7
``fabric_clk``             north  Metal2  x 1,334.2
``clk``                    north  Metal2  x 1,354.2
=========================  =====  ======  ====================

Lanes 0 and 1 start next to the upper channel, lane 0 running north and
lane 1 south. Lane 2 starts next to the lower channel and runs south beside
bank 2. The precoder bus is in bit order at a pitch of 4.2 um with the
handshake and tags between its halves, as on the 16-line part.

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

``VDD`` has 28 and ``VSS`` 29 TopMetal1 straps over the core, on the same
pitch as the 16-line part's. The IR check feeds each rail only where a
TopMetal2 grid of 10 um straps every 100.8 um per net, the lowest ``VDD``
strap at y = 75.6 um, crosses the straps: 252 points on ``VDD`` and 261 on
``VSS`` (``signoff/dmt_encoder_l12.feed.toml``). With that feed the block's
worst drop is 0.066% (0.793 mV), inside the 0.5% kept for the block. If
your 12-port card's grid has another pitch or offset, run ``make chip-feed
PART=dmt_encoder_l12`` with ``PITCH`` and ``OFFSET`` set and run the IR check
again.

Clocks of the 12-line part
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==================  ==================
Clock pins                                 Slow (ns)           Fast (ns)
=========================================  ==================  ==================
``clk``, all registers                     0.37, 2.80, 3.76    0.17, 1.15, 1.47
``clk``, precoder output register          0.37 to 0.92        0.17 to 0.40
``clk``, SRAMs                             2.15 to 2.49        0.90 to 1.06
``fabric_clk``, registers                  2.44, 2.84, 3.01    0.97, 1.15, 1.21
=========================================  ==================  ==================

The figures are those of ``make clock-report PART=dmt_encoder_l12`` on the
layout of the 12-line part's release 1.1 (run 51). The ``fabric_clk`` mean
lies 0.040 ns after the ``clk`` mean at the slow corner and 0.004 ns before
it at the fast one. Port registers lie within 0.38 ns of their clock's
mean.

Port timing, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets and the resets are those of the 16-line part. The scan
ports are the same eight chains, of 463 or 464 registers, the spare flops
included, with four lock-up latches.

Spare cells of the 12-line part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ========  ============  ============================  ===================
Region      Clusters  Grid          Spare flops (clock)           Flop reset
==========  ========  ============  ============================  ===================
West        8         2 x 4         16 (``clk``)                  compute
East        5         1 x 5         10 (``clk``)                  compute
North band  8         8 x 1         8 (``clk``), 8                compute, control
                                    (``fabric_clk``)
Channel 0   3         3 x 1         6 (``clk``)                   compute
Channel 1   2         2 x 1         4 (``clk``)                   compute
All         26                      52
==========  ========  ============  ============================  ===================

Each north-band cluster has one spare gate for each clock, so that a change
in the band finds a spare flop on either clock. The 580 spare cells take
8,927 um\ :sup:`2`, 2.1% of the placed cell area. Every register has a spare
flop of its own clock within 206 um, and every logic cell a spare cell
within 186 um, against the 233 um that a spare gate's wire may run.

Views of the 12-line part
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views PART=dmt_encoder_l12 VARIANT=eco`` writes the same set of
views, named ``dmt_encoder_l12.*``, to ``build/views/dmt_encoder_l12``.
``make check-views`` found all 1,984 port arcs within 3 ps of flat timing at
both corners in functional mode, and all 2,048 in shift mode (run 51).

The 160 MHz grade
-----------------

The 160 MHz grade of the 16-line part is the same block, ``dmt_encoder``,
for a chip whose precoder runs from a 160 MHz compute clock. It drops into
release 1.3's place: the outline, every pin (name, layer and rectangle),
the TopMetal1 straps and the feed points are release 1.3's, so your
floorplan, pin assignment and TopMetal2 grid stay as they are. ``make
check-pins`` compares the grade's abstract with a table written from
release 1.3's (``eco/release_1_3_pins.txt``), all 672 pin shapes and the
size. Its figures are those of release 1.2 (run 51), and
its views are in ``build/views/dmt_encoder_f160`` after ``make views
PART=dmt_encoder_f160 VARIANT=eco``: ``dmt_encoder_f160.gds``, ``.lef``,
``.v``, ``_func.sdc``, ``_shift.sdc``, ``_slow.lib`` and ``_fast.lib``
(library ``dmt_encoder_f160_slow`` and ``dmt_encoder_f160_fast``, cell
``dmt_encoder``), the shift models ``_shift_slow.lib`` and
``_shift_fast.lib``, and the SPEF at both corners.

Software tells the grades apart by ``REVISION``: 0x0000_0185 on the grade's
release 1.5 and 0x0000_0107 on the 16-line part's release 1.7, with the same
``ID``. The grade's function is release 1.7's. The interface's ``REVISION``
table gives the values and functions of the earlier releases (Chertan-DMTE
interface, ``REVISION``).

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

``clk`` runs at 160 MHz (6.25 ns) and ``fabric_clk`` at 80 MHz (12.5 ns),
divided 2:1 from the same source with rising edges aligned, and shift at
25 MHz on both pins as before.

=========================================  ==================  ==================
Clock pins                                 Slow (ns)           Fast (ns)
=========================================  ==================  ==================
``clk``, all registers                     0.37, 2.95, 3.84    0.17, 1.18, 1.52
``clk``, precoder output register and      0.37 to 0.96        0.17 to 0.42
stall flop
``clk``, SRAMs                             2.28 to 2.44        0.92 to 1.04
``fabric_clk``, registers                  2.69, 3.06, 3.24    1.08, 1.24, 1.31
=========================================  ==================  ==================

The figures are those of ``make clock-report PART=dmt_encoder_f160
VARIANT=eco`` on release 1.2 (run 51). The ``fabric_clk`` mean lies
0.11 ns after the ``clk`` mean at the slow corner and 0.06 ns after it at
the fast one. Port registers lie within 0.31 ns of their clock's mean.

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Each interface keeps its share of the shorter period.

=====================  ==================================  =====================
Ports                  Reference                           Outside the block
=====================  ==================================  =====================
``pc_*``               ``clk`` at the block pin            4.063 ns of 6.25 ns,
                                                           each way
``fr_*``               ``clk``, mean arrival at the        2.813 ns (45%)
                       block's registers
``s_axil_*``, ``irq``  ``fabric_clk``, mean arrival at     6.25 ns (50% of
                       the block's registers               12.5 ns)
=====================  ==================================  =====================

The precoder's wire and first multiply must fit in 4.06 ns at the slow
corner, not the 4.64 ns of the 140 MHz parts, because the precoder
registers nothing before that multiply. A precoder built for 4.64 ns fails
at 160 MHz by 0.58 ns, and neither block's sign-off sees it, so check it in
the chip's timing. On release 1.2 (run 51) the block drives ``pc_*``
between 1.25 and 1.62 ns after the ``clk`` edge at the pin at the slow
corner, with 20 fF and 5% on-chip variation, and between 0.49 and 0.68 ns
at the fast corner. It takes ``pc_ready`` up to 4.063 ns after that edge,
with 0.53 ns to spare at the slow corner.

Power of the grade
~~~~~~~~~~~~~~~~~~

At 160 MHz and full load sign-off's power check gives 75.4 mW on release
1.2 (run 51), about 63 mA per rail at 1.2 V, of which the SRAMs' 31.8 mW
is an estimate from their typical model. With the supply fed only at
release 1.3's TopMetal2 crossings (``signoff/dmt_encoder_f160.feed.toml``,
the same points as the 16-line part's), the worst static drop is 0.089%
(1.069 mV), inside the 0.5% kept for the block. Standard-cell power from
the bench's activity on the netlist is 7.8% of full load at idle and 36.8%
at quarter load (lines 0, 4, 8 and 12), of 46.54 mW at full load, typical
corner.

Scan and spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2 (run 51) the eight chains have 605 registers each, spare
flops included, with five lock-up latches. The shift models of release 1.1
(run 48) give the scan ports against the rising edge at their clock pin
(``clk``, and ``fabric_clk`` for ``scan_out[7]``):

=====================================  ==================  ==================
Scan ports in shift                    Slow (ns)           Fast (ns)
=====================================  ==================  ==================
``scan_in`` setup (negative: after     -0.99 to -2.43      -0.44 to -0.93
the edge)
``scan_in`` hold                       1.07 to 2.53        0.47 to 0.96
Clock to ``scan_out``, 1 fF            3.27 to 4.06        1.33 to 1.66
=====================================  ==================  ==================

The chains start and end on registers near their clock's mean arrival, so
a scan input must stay still for up to 2.53 ns after the pin edge at the
slow corner; at the 40 ns shift period the tester's timing has room for
it. Release 1.2 has 41 spare clusters of 911 cells (13,965
um\ :sup:`2`), laid for a reach of 196 um (an eighth of 6.25 ns), one of
them beside a lane register that placement left outside the grid. Every
register has a spare flop of its own clock within 183 um.

Open items
----------

- The views of the releases before 1.4 of the 16-line part and before 1.1
  of the 12-line part have no Liberty model of shift mode; shift timing of
  those at the chip needs the netlist and SPEF. The views of every part
  have one from run 51 on (from run 45 on for the grade).
- The models leave out the 5% on-chip variation inside the block, which its
  own sign-off covers against the budgets above.
