Chertan-DMTE specification
==========================

Chertan-DMTE is the downstream vectored DMT encoder of a 16-line VDSL2 line
card. It takes payload and tone descriptors from the framer for 16 lines,
encodes every tone (bit extraction, the G.993.2 16-state four-dimensional
trellis code, QAM mapping and gain scaling), and hands the samples to the
crosstalk precoder one tone at a time, with all 16 lines of a tone together
in the precoder's input order. The block is hardened flat on IHP SG13G2 at
140 MHz, with five SRAM macros and about 31,800 placed cells (see
`Placed cells`_).

What is seen at the ports and registers is given in the companion document,
Chertan-DMTE interface. This document gives the structure behind it, the
floorplan and the clocking, and derives the main sizes and margins.

Throughput
----------

Profile 30a loads up to 3,479 tones per line at 8,000 symbols per second.
For 16 lines the precoder needs

.. math::

   3479 \times 8000 \times 16 = 445.3 \times 10^6 \text{ line-tones/s}.

The read side sends one tone of all 16 lines every four cycles, four samples
a cycle, which at 140 MHz is 560 million line-tones per second, 26% above the
need. Each lane takes one descriptor a cycle, 140 million per second, against
the 111.3 million that its four lines need.

Units
-----

=================  ======  =====================================================
Unit               Copies  Work
=================  ======  =====================================================
``encoder_lane``   4       Skid buffers, bit extraction, trellis, mapping,
                           gain scaling, bank write
``bank_ram``       4       Two-port 256x32 SRAM, write by the lane, read by the
                           read side, 32-bit capture register at the macro pins
``block_tracker``  1       Buffer ownership, block completion and tags,
                           configuration adoption, drop rule
``tone_reader``    1       Bank read schedule, order fetch, assembly writes
``tone_reorder``   1       Double-buffered 16-sample tone register in
                           precoder order, beat select
``precoder_port``  1       Output register at the east edge, stall register
``order_table``    1       64x64 SRAM of line orders, capture register, write
                           staging, arbitration
``control_regs``   1       AXI4-Lite registers on ``fabric_clk``, status on
                           ``clk``
=================  ======  =====================================================

Lane
~~~~

A lane takes one descriptor a cycle and never stalls one that it has taken.
It decides a cycle ahead whether it can take the next one, so ``tready`` is a
register. Because the framer sends exactly ``32n`` descriptors in a block of
``n`` active lines, the lane knows which descriptor is the last of a block
before it arrives, and holds that one back until the read side can start the
block within the block latency (fault R1 of the design review).

The pipeline stages are listed in the run records of the RTL and in the lane's
source. The lane latency is 7 cycles, against the limit of 9.

Each lane keeps the framer's 4-bit symbol number with every payload word and
descriptor that it holds, and the tracker keeps the number that each lane
saw in the block's tag. No wider count is kept, because the lanes run in step
and a restart only has to tell the later of two nearby symbols. The cost is
that a payload word held in a switched-off lane for 16 symbols looks current,
which the interface document turns into a framer rule (Chertan-DMTE
interface, section Symbol numbers).

Each lane writes its own bank. A bank word address is {buffer, position in
block, line in lane}, so one 256-word bank holds two buffers of 32 tones for
four lines. The two buffers double-buffer blocks: the lanes write one while
the read side reads the other.

A lane fixes the lines of a block at the edge that takes the block's first
descriptor, and reports that take to the tracker one cycle later with the
buffer, the lines and whether the block's number is the pending target. The
tracker claims and tags a free buffer at the first such report, so a block
is tagged before its first descriptor leaves the lane's main stage, however
long that one waits for payload bits. The lane takes no other first
descriptor until the tracker has recorded the take, because its grant is
stale until then. A take of block ``T`` after an ``APPLY`` adopts the
pending configuration, and a lane whose lines differ from its block's tag,
at the take or after a late adoption, sets its ``LINE`` flag. A lane that
the pending configuration switches off or on decides at a waiting first
descriptor from its block number compared with ``T`` in the cycle before.
The tracker marks the first cycle of a new ``T`` (``target_moved``), and in
that cycle the lane waits instead of acting on a compare with the old one.

Both buffers are written at once when a lane that is switched off at a block
0 still finishes the block before it, and the block that closes second would
then wait for the first to be read. The tracker therefore lets one block
close at a time. Each lane reports when it stands at its block's last
descriptor and when it takes it. A block can close when every lane of its
tag has taken its last descriptor or stands at it, and it is closing once
every one has taken it. A closing block keeps the grant, and otherwise the
older block keeps it unless it cannot close and the newer one can. A lane's
``tready`` follows its buffer's bit of ``tlast_allow`` two cycles late, so a
change of grant leaves both blocks without it for three cycles, after which
the tracker decides again with every last descriptor taken meanwhile
counted. In steady traffic the older block has closed long before any lane
reaches the newer block's last descriptor, so the grant costs no throughput.

A compute reset clears the payload words that each lane holds. Registers
that no compute reset clears, and that are cleared only while both domains
are in reset, record three things for each lane when it came. The payload
record is set when the lane was active, held words or was resynchronizing.
The open-symbol record is set when the lane was off with a symbol open and
held no word. The block record counts the blocks cut off from the lane:
the one that it was inside, each block in a buffer that the tracker had
tagged with the lane and that the lane had not begun (``block_owed``, the
tags as they stand after the edge), and, when there is neither, a block whose
first descriptor the lane was offered and did not take, unless it leaves at
that block. It saturates at seven. A lane that is active in the first cycle
after the reset reads the block record as zero and clears it at that edge,
because it resynchronizes on its own descriptors and payload. A lane that is
off after the reset and has the payload record
resynchronizes alone when it comes back. One with only the open-symbol
record discards through the next tlast word before it seeks its block 0's
symbol. It takes as many blocks as the
block record counts, up to their last descriptors, as no blocks of its own,
so that it opens no buffer for them. The records last through further
resets until the lane finds the boundary that it lacks. A lane that is off
in the first cycle after a reset with neither payload record leaves the reset's
resynchronization state at once, so that it starts in step when it comes
back.

Bank reads
~~~~~~~~~~

For each tone, every bank reads its four lines in four consecutive cycles,
so the four banks give all 16 samples in four cycles, whatever the line
order, and no two reads ever meet on one bank. The read data goes straight
from the macro pins into a capture register, because the macro's
clock-to-output at the slow corner leaves too little of the period for
logic (see `Timing budgets`_).

Tone assembly and beats
~~~~~~~~~~~~~~~~~~~~~~~

Samples land in a 16-sample tone register, which is double-buffered so that
tone ``t + 1`` is assembled while tone ``t`` goes out. The register is written
in the precoder's order: position ``p`` takes its sample from the capture
register of the bank that holds the line at position ``p`` of the block's
order word, in the cycle in which that bank reads the line. Beat ``b`` is
then positions ``4b`` to ``4b + 3``, picked by a 2:1 select on the half and,
for each output slot, a 4:1 select on that slot's copy of the beat (see
`Power`_). This replaces a full 16:1 crossbar in front of the output register
and keeps the path into it short, which matters because the output register
is clocked early (see `Clocks`_).

The output register stands within 50 um of the east edge. ``pc_ready`` drives
only that register's enables and one stall register beside it. The stall
register holds a tone's first assembly write, and with it the bank reads and
capture registers of that tone, while the half that it would overwrite still
has beats to send (fault R5).

Latency
~~~~~~~

The limits are 9 cycles each for the lane latency and the block latency. The
block latency is built up as follows.

=======================================  ======
Step                                     Cycles
=======================================  ======
Last bank write to the block taken       1
Block taken to first bank read           1
Read to capture register                 1
Capture to tone register (four lines)    4
Tone register to output register         1
Total                                    8
=======================================  ======

The order word is fetched in the cycle in which the block is taken, so that
it is in place for the first assembly write.

Floorplan
---------

Size
~~~~

The macros take 435,556 um\ :sup:`2`:

=====================================  ================  =========  ============
Macro                                  Size (um)         Copies     Area (um2)
=====================================  ================  =========  ============
``RM_IHPSG13_2P_256x32_c2_bm_bist``    702.83 x 136.97   4          385,067
``RM_IHPSG13_1P_64x64_c2_bm_bist``     784.48 x 64.36    1          50,489
=====================================  ================  =========  ============

With an estimated 450,000 um\ :sup:`2` of placed cells, 54% utilization of the
core by cells and macros together gives a core of 1,640,000 um\ :sup:`2`, so a
1.5:1 rectangle of about 1,570 x 1,045 um. Until RTL freeze the trial core is
1,680 x 1,120 um. At freeze the outline is set again from the cell area of
the frozen netlist.

Placed cells
~~~~~~~~~~~~

The first estimate was about 3,400 cells for each lane, 3,000 for the read side
and 1,000 for control and the order table, 17,600 in all, and about 22,000
placed cells with repair and the clock tree. The routed block of release
1.4 (run 51) places 33,333 standard cells (578,552 um\ :sup:`2`), fill not
counted. Synthesis gives 27,435 cells, and the floorplan step removes 2,408
of its buffers, which leaves 25,027 cells of logic. The flow adds the rest,
as ``scripts/cell_breakdown.tcl`` counts them.

=========================================  ======  ============
Kind                                       Cells   Area (um2)
=========================================  ======  ============
Logic: flops (all scan flops)              4,758   302,163
Logic: clock gates                         188     5,799
Logic: combinational                       20,081  179,003
Repair and port buffers                    3,153   25,124
Clock tree, with the gates' own trees      1,405   21,213
Hold delay cells                           1,285   20,974
Scan only (``scan_en``, ports, latches)    848     6,378
Spare cells                                778     11,931
Tie cells                                  778     5,646
Antenna diodes                             59      321
Placed cells                               33,333  578,552
=========================================  ======  ============

Tie cells are shared. Every flop of the kit has a reset input, so each of
the 4,027 flops without a reset holds its reset high from a tie cell, and
the macros' BIST, bit-mask, unused-port and delay pins are tied too. One
tie cell serves at most 8 pins, the library's default fanout limit, all
within 100 um of it, which keeps each tie net well under the library's
default 0.3 pF (the derivation is in ``flow/config.mk``). The macros' pins
are served from tie cells in the row beside their pin edge. After detailed
placement a tie cell that legalization left more than 90 um from a load is
moved to the free site nearest its loads, and every tie cell is then fixed,
so that the later legalizations of the tree and repair steps move none. On
release 1.4 the flow shares 5,321 tie cells into 743 (run 51), and the
revision pairs keep their 32.

Release 1.2 (run 28) had 184 hold delay cells at the macro inputs (154 of
them on bank write data), 138 on scan chain hops and 6 on paths from
``pc_ready``. The lanes' write registers are clocked 0.7 to 1.4 ns
after the bank clock pins at the slow corner, which covers most of the
macros' hold, and the rest is made up by delay cells inside the pins'
negative setup. The scan hops need few, because the chains follow the
clock tree (see `Scan`_). Release 1.0 had 3,111 hold delay cells, 1,888 of
them on scan hops, when the chains were stitched by placement across
branches whose arrivals differed by up to about 1 ns.

You can count a database by kind with ``DB=<database> openroad -no_init
-exit scripts/cell_breakdown.tcl``. It fails on a database that it cannot
read and on any cell that fits none of its kinds.

Macro column
~~~~~~~~~~~~

The data flow runs from west to east. The five macros stand in one column
whose west edge is at about 0.3 of the core width, so the lanes have the
larger region to the west and the read side the region to the east. From
south to north:

==============  ===========  =========================================
Macro           Orientation  Pins face
==============  ===========  =========================================
Bank 3          mirrored     north, into the lower channel
Bank 2          as drawn     south, into the lower channel
Bank 1          mirrored     north, into the upper channel
Bank 0          as drawn     south, into the upper channel
Order table     mirrored     north, into the control band
==============  ===========  =========================================

Each channel is about 110 um high and carries its two lanes' write buses,
its two banks' capture registers and the tie cells of their pins.
The column is 4 x 136.97 + 64.36 + 2 x 110 = 832 um high, which leaves
about 150 um for the north band that holds the control registers. Macros are
never rotated, because their pins are on Metal2 and their supply pins on
Metal4. Over the macros only Metal5 is free for signals, so nothing crosses
the column north to south except through the channels and the gaps at its
ends.

Pins
~~~~

==================================  ======  ========================================
Ports                               Edge    Placement
==================================  ======  ========================================
``fr_*`` of lanes 0 and 1           west    at the height of the upper channel
``fr_*`` of lanes 2 and 3           west    at the height of the lower channel
``pc_*``                            east    spread in bit order
``clk``, ``fabric_clk``             north   east of the middle, above the read side
``s_axil_*``, resets, test ports    north   over the control band, with ``irq``
==================================  ======  ========================================

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The block's supply pins are its TopMetal1 straps. Metal5 straps of a
macro grid cross each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` tied
to VDD, and ``VSS!``). TopMetal2 belongs to the chip. Of the 3% static IR
drop allowed on each rail, 0.5% is kept for the block and the rest for the
chip's grid above the TopMetal1 pins. Sign-off measures the block's drop
with the supply fed only where the chip's TopMetal2 grid crosses the straps.

Clocks
------

==============  ==========  =========  ========================================
Clock           Frequency   Period     Reaches
==============  ==========  =========  ========================================
``clk``         140 MHz     7.142 ns   lanes, banks, read side, order table,
                                       status registers (about 95% of flops)
``fabric_clk``  70 MHz      14.284 ns  control registers
==============  ==========  =========  ========================================

``fabric_clk`` is divided 2:1 from the same source outside the block, with its
rising edges on rising edges of ``clk``. The two are timed as synchronous, so
no synchronizer stands between them, and every path between them is timed in
one ``clk`` period. The root of ``fabric_clk`` gets enough delay that its
insertion delay matches that of ``clk``.

Signals that cross between the domains are levels. An event on ``clk``
(an error, a block count) is kept in a ``clk`` register that the control
side reads, and a clear request crosses the other way as a level, because a
one-cycle ``clk`` strobe is missed by every other ``fabric_clk`` edge
(fault R8).

Each reset has its own two-stage synchronizer on its own clock, bypassed by
``test_mode``. It passes both the assertion and the release of the reset at a
clock edge (fault R16). An asynchronous assertion would clear ``clk``
registers whose levels reach ``fabric_clk`` registers, and address or data
registers of the SRAMs, at any moment, inside the setup window of the other
side. With both edges synchronized, the clear of one domain is an ordinary
timed path into the other domain and into the macros.

Such a path runs through a register's clear arc (``RESET_B`` to ``Q``),
which OpenSTA leaves out unless ``sta_preset_clear_arcs_enabled`` is set,
and sign-off's timing leaves it out too. The flow turns the arcs on from the
clock tree on, so the repairs after the tree, after global routing and in
the routed ECO see these paths and size the reset trees for them. Placement
leaves them out, because its timing-driven repair then buffers the bank
read data ahead of the capture registers. Two kinds of these paths get
exceptions in the flow (``flow/reset_paths.tcl``). A register that the same
reset clears is still held in reset at the next edge of its clock, because
its removal check keeps the release past that edge, so the cleared logic
has two periods to reach its data inputs. The clears of the output port
registers are left alone, because they are open (below).

``make reset-clear-timing`` times these paths with the arcs on, at the slow
and the fast corner, each in a session of its own on its routed
extraction, and fails when a judged group has a negative slack or no path.
The table gives, for the layouts of run 51, the worst setup slack at the
slow corner and the worst hold slack at the fast corner of each group, in
ns, two periods counted for a reset's own domain. The order table's write
controls are ``window_write``, ``window_high`` and ``window_group``.

================================================  ===============  ===============  ===============
Paths through a clear arc                         16-line          12-line          160 MHz
================================================  ===============  ===============  ===============
Control reset into the order table's SRAM         +1.203 / +0.918  +2.162 / +0.595  +0.811 / +0.999
Compute reset into the control domain             +1.560 / +0.437  +1.740 / +0.457  +1.020 / +0.680
Control reset into the compute domain             +0.887 / +0.497  +0.764 / +0.478  +0.733 / +0.612
Compute reset into its own domain, two periods    +2.842 / +0.271  +4.436 / +0.402  +2.505 / +0.488
Control reset into its own domain, two periods    +8.389 / +0.421  +8.785 / +0.357  +5.938 / +0.288
Compute reset into the order table's SRAM (open)  -4.531 / +0.355  -0.924 / +0.579  -3.673 / +0.873
Compute reset into the output ports (open)        -3.981 / +0.767  -3.821 / +0.972  -3.709 / +1.080
================================================  ===============  ===============  ===============

The last two groups are not met and are listed open. A register clears
when its reset reaches it through the tree, well after the edge at which
the reset asserts. The compute reset's clear of the stall flop and the
read side's fetch state reaches the order table's SRAM enables through the
fetch logic, and an output port register's clear reaches its pin later
than the port budget, 35% or 45% of the period after the clock at the pin.
In the cycle in which the compute reset asserts, the order table's SRAM can
therefore see an enable change inside its setup window, and the precoder,
the framer and the control port an output change inside theirs. If you
time the block flat in a chip, enable the clear arcs in your timer as
well.

The precoder output register hangs on an early branch of the ``clk`` tree
near the entry, at 0.6 to 1.2 ns at the slow corner, because its outputs
have only 2.29 ns from the clock at the pin (fault R9).

Each clock gate drives a shallow tree of its own, built before the tree
builder runs: a leaf buffer (``sg13g2_buf_4``) for each group of at most eight
registers within 150 um, and a root buffer for each eight leaves. The
registers of a first-level gate wait one delay cell behind the gate, which
runs only while the gate is open, and registers on a clock pin directly wait
two, so that both arrive with the registers of the nested gates. A nested
gate's registers wait none, because the second gate and the buffer ahead of
it are their delay. The registers of the applied configuration and of the
block tracker's configuration in force wait none either, because the lanes'
payload gate enables read them against early gate clocks (design review
G6). The level of each gate is found before any tree is built. After the
tree, port registers more than 0.3 ns from their clock's mean are brought
toward it: early ones by buffers at their clock pin, late
ones by taking the delay cell out of their gate's branch. Each macro
clock pin also waits one delay cell, because the registers that drive the
macros' address and data sit behind gates, while the macros' read paths have
about 2 ns to spare. The tree builder then balances the gates, the delay
cells and the output register's branch from each clock pin.

Modes
~~~~~

=========  =================  ===============================================
Mode       Clocks             Conditions
=========  =================  ===============================================
``func``   140 and 70 MHz     ``scan_en`` = 0, ``test_mode`` = 0
``shift``  25 MHz on both     ``scan_en`` = 1, ``test_mode`` = 1
=========  =================  ===============================================

Scan
~~~~

Every flop is a scan flop, in eight chains of 593 or 594 registers, the
spare flops included. The
chains are first stitched by placement, so that the placer sees them, and
stitched again once the clock tree is built. Each chain then covers one
region of the floorplan and walks the tree from its latest branches to its
earliest, leaf by leaf, because a hop from a later-clocked register into an
earlier one cannot miss hold and a hop within one leaf shares its whole
clock path. Chain 7 takes the ``fabric_clk`` flops and the ``clk`` flops
nearest them. A hop that changes clock, or that runs into a branch later by
more than one delay cell can make up, goes through a lock-up latch
(``sg13g2_dllrq_1``) that is open while the launching clock is low. No chain
ends on the first stage of a reset synchronizer or on the precoder output
register, whose early branch would make ``scan_out`` change before the
clock's mean arrival, and every chain starts and ends on a register within
0.2 ns of its clock's mean arrival, since the scan ports count as port
registers. In
``shift`` the clock gates pass the clock through their test enable, which is
wired to ``scan_en``.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later change of
function can be made in the metal and via layers alone. They sit in 35
clusters on a grid over the standard-cell area, and take 2% of it. A cluster
holds what a small patch needs:

=========================================  ======  ==============================
Cell                                       Count   Use
=========================================  ======  ==============================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``      2 each  logic
``sg13g2_inv_1``                           2       logic
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``     1 each  logic
``sg13g2_a22oi_1``                         1       two-term selects
``sg13g2_xor2_1``, ``sg13g2_mux2_1``       1 each  logic
``sg13g2_buf_1``                           1       a longer branch
``sg13g2_dlygate4sd3_1``                   1       hold on a new path
``sg13g2_antennanp``                       2       a long new branch
``sg13g2_sdfrbp_1``                        2       scan flops with reset
``sg13g2_slgcp_1``                         1       the flops' clock gate
``sg13g2_tielo``                           4       inputs held low
=========================================  ======  ==============================

The combinational spares have their inputs tied low and their outputs open,
and are ``dont_touch`` and fixed. The two flops hang on the cluster's own
clock gate, so they are sinks of the clock tree from the start and using one
adds no tree cell. The gate's enable and test enable are both on
``scan_en``, so the flops are clocked in ``shift`` and sit in the scan
chains, and are stopped in functional use, where they take no clock power.
A tied-off enable would stop them in ``shift`` too, because the timer holds
a gate's output low whenever its enable is low. A spare flop's ``D`` is
tied low and its reset is on the nearest net of its region's reset tree,
the control reset in the control band and the compute reset elsewhere. The
control band's gates take ``fabric_clk``, the others ``clk``. The spare
flops count among the gated flops.

The spacing follows from the wire that a spare may drive. A spare NAND2
with its output wire may take an eighth of the period at the slow corner,
0.89 ns. With 0.355 ns into 23.4 fF and 6.95 ns/pF beyond, and a wire of
2.07 ohm/um and 0.194 fF/um, it reaches 467 um. A patch runs out to a
cluster and back, so every logic cell must have a cluster within 233 um.
The grid is laid at that bound and then tightened until the clusters take
2% of the standard-cell area, which gives every point of a region a cluster
within 211 um. The integration notes list the clusters by region.

Because a metal-only change can place no cell, it can add neither a hold
delay cell nor an antenna diode. A new path that needs hold margin takes a
spare delay cell, and a long new branch into a gate takes a spare diode or
is kept short and joined to its net on its lowest layer.

The ``REVISION`` register's bits come each from its own pair of tie cells,
a tie-high and a tie-low placed side by side beside the gate that reads the
bit. Only one of the pair is connected. They are kept out of tie sharing
and out of synthesis's constant folding, so that a later release can move
any bit by the lowest metal and via layers alone.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 0.21 ns of setup
uncertainty and 5% on-chip variation.

==========================  ====================================================
Path                        Budget
==========================  ====================================================
Bank and order-table read   7.142 - 0.21 - 5.4 x 1.05 - setup leaves about
                            0.9 ns for wire and clock skew, with no logic
Precoder outputs            65% external, so 7.142 x 0.35 - 0.21 = 2.29 ns from
                            the clock at the pin for insertion (0.6 to 1.1 ns
                            on the early branch), clock to output (0.5 ns) and
                            the port buffer
``pc_ready``                arrives 4.64 ns after the clock at the pin, so it
                            drives only the output register's enables and one
                            stall flop
Framer streams              45% external, 7.142 x 0.55 - 0.21 = 3.72 ns into
                            the skid buffers at the west edge
AXI4-Lite                   50% of 14.284 ns external, 6.93 ns inside
``clk`` to ``fabric_clk``   one ``clk`` period, both directions
Macro input hold            data and address need up to 1.04 ns of hold at the
                            slow corner and 0.45 ns at the fast one. The lanes'
                            write registers are clocked 0.7 to 1.4 ns after
                            the bank clock pins, and about 260 delay cells,
                            most of them on bank write data, make up the rest
                            within the pins' negative setup
==========================  ====================================================

The flow times each corner as sign-off extracts it: the platform's rules,
with capacitance 1.12 times nominal at the slow corner and 0.88 times at the
fast one, and each corner in a session of its own. On one routed database
the flow's five worst setup and hold endpoints at both corners agreed with
sign-off's within 2 ps. Before routing, setup is repaired with 0.25 ns of
margin, because the worst endpoint read 0.13 ns worse at global route than
routed and other paths can route longer than estimated, and hold with
0.15 ns, because the bank inputs read 0.17 ns better at global route than
routed. After routing, the repair works in rounds, each timed on a fresh
extraction, to 0.05 ns of setup and 0.03 ns of hold.

Power
-----

Each lane has a root clock gate driven by its latched activity, so a lane
with no line in showtime has no clock. Each pipeline stage's registers sit
behind a gate enabled by the previous stage's valid, and that includes the
stage's tone flags (active, write, zero, block end, errors). Only the five
valid bits and the bank write strobes run on the lane's root clock, and every
flag is read together with its stage's valid. The multiplier operands come
from gated registers, so they hold still when no tone passes.

Two groups of lane registers have gates of their own. The fields of a
descriptor that the lane looks at before taking it are loaded only while a
descriptor waits, because they are read only then. The synchronization state
(``synced``, ``block_synced``, ``boundary_known`` and the block's lines) is
clocked only at a block's first or last descriptor and once when the lane
goes idle. The payload buffer's note of the open symbol, which changes only
when bits are taken, runs on the extraction stage's clock.

On the read side the assembly slots of lines out of showtime are never
clocked, and an output slot that carries such a line is not clocked once it
holds zero. Each output slot also has its own copy of the beat select, which
moves only to a beat where that slot carries a line in showtime and returns
to beat 0 at each new block. At quarter load the four copies stand still for
most beats, and so do the selects' buffer trees and the sample multiplexers
behind them, where a common select would switch every cycle.

Standard-cell power is measured on three runs of the testbench: full load
(16 lines, every lane offered one descriptor a cycle), quarter load (lines 0,
4, 8 and 12 at the full-load rate per line) and idle (no line active, clocks
running). Idle must be at most 15% and quarter load at most 40% of full load,
and at least 90% of all flops must sit behind a clock gate.

The power script also splits each load's standard-cell power into units:
each lane, the read side (reader, tone register, output register and the
banks' capture registers), the order table, the control registers with the
block tracker, the reset synchronizers, and the clock tree (every buffer,
inverter and clock gate on a clock path). A cell that synthesis or repair
named is counted with the registers that it feeds. Each macro's power is
given beside them as an estimate from the kit's Liberty model at the typical
corner, and it is not part of the targets.

The 12-line part
----------------

The 12-line part ``dmt_encoder_l12`` is built from the same sources with
``LANES`` = 3. It has three lanes, three banks and the order table, and
serves lines 0 to 11. Every unit keeps the design described above, and this
section gives only what changes.

For 12 lines the precoder needs

.. math::

   3479 \times 8000 \times 12 = 333.984 \times 10^6 \text{ line-tones/s}.

Each lane still takes one descriptor a cycle. The three banks' read ports
give three samples a cycle, which at 140 MHz is 420 million line-tones per
second, 26% above the need.

Targets at three lanes
~~~~~~~~~~~~~~~~~~~~~~

The 12-line part is held to the 16-line part's targets, except where the
line count enters:

=====================================  =======================================
Target                                 12-line part
=====================================  =======================================
Throughput on the precoder bus         at least 333.984 M line-tones/s
Lane latency, block latency            at most 9 cycles each
Clocks, uncertainty, OCV, port         as the 16-line part
budgets, modes
Idle, quarter-load power               at most 15% and 40% of full load, with
                                       quarter load lines 0, 4 and 8
Flops behind clock gates               at least 90%
Outline                                1.5:1, long edges north and south,
                                       54% utilization at RTL freeze, die at
                                       most 1,445,301 um\ :sup:`2`
Layers, static IR drop                 signals on Metal1 to Metal5, 3% per
                                       rail
=====================================  =======================================

Read side at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The read schedule is unchanged. For each tone, every bank reads its four
lines in four consecutive cycles, so the three banks give the 12 samples of
a tone in four cycles. The tone register has 12 positions in each half, and
positions 12 to 15 of the order word are not stored. A tone leaves as three
beats (positions 0 to 3, 4 to 7 and 8 to 11), and ``pc_last`` is set on the
third.

The beats of a tone take three of the four cycles that the next tone's
assembly takes, so while ``pc_ready`` is high the bus is idle one cycle in
four. The tone register holds each tone across that idle cycle, and the last
beat of a tone is loaded two cycles before the tone after next writes its
first sample into the same half. The stall register therefore acts only
while ``pc_ready`` is low.

A position whose field names a line 12 to 15 takes its sample from no bank.
Its slot is never written and its line is never active, so the output
register loads a zero sample for it, as for a line out of showtime (fault
D1). No read is issued to a bank that the part lacks.

The latencies are those of the 16-line part. The block latency is built up
as in `Latency`_, 8 cycles, and the lane latency is 7, against the limit of
9 for each.

Floorplan at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL of the 12-line part synthesizes to 19,812 cells, against
26,811 for the 16-line part, and places 22,129 cells of 399,135
um\ :sup:`2` before the clock tree. The plan estimated about 25,000 placed
cells. The routed part has 24,367 (run 35), counted by kind in `Placed cells
at three lanes`_, so the estimate stands.

The macros take 339,289 um\ :sup:`2`: three banks and the order table. At 54%
utilization by cells and macros together the core needs 1,367,452
um\ :sup:`2`. The nearest 1.5:1 rectangle on whole rows and Metal2 tracks is
1,434.24 x 956.34 um (253 rows), at 53.8%, and the die is 1,464.96 x 986.58
um (1,445,301 um\ :sup:`2`).

The column keeps the 16-line plan without bank 3. From south to north:

==============  ===========  =======================================  ===========
Macro           Orientation  Pins face                                Lower edge
==============  ===========  =======================================  ===========
Bank 2          mirrored     north, into the lower channel            15.12 um
Bank 1          mirrored     north, into the upper channel            234.36 um
Bank 0          as drawn     south, into the upper channel            483.84 um
Order table     mirrored     north, into the control band             661.50 um
==============  ===========  =======================================  ===========

The sizes are derived from the part's own placement, not copied:

* The column's west edge is at 0.32 of the core width (x = 474.24 um). The
  trial placements put 196,000 um\ :sup:`2` of cells west of the column,
  nearly all of it the three lanes, and 69,000 um\ :sup:`2` east of it,
  mostly the read side. At 0.32 the two sides are filled to 45% and 38%.
  At 0.27, as first tried, they were 44% and 31%, with the south-east
  corner empty.
* The lower channel serves bank 2 alone, 82 um high, and the upper channel
  stays 112 um. Horizontal wires cross a channel on Metal3 and Metal5, both
  on a 0.42 um track pitch, of which global routing keeps 50% of Metal3 and
  15% of Metal5 in reserve. Between the keep-outs the lower channel is 72
  um high, which gives 86 Metal3 and 146 Metal5 tracks, and the routed
  trial had 100 nets crossing it, 43% of the tracks. The upper channel's
  102 um give 122 and 207 tracks, for 179 crossing nets, 54%. The lower
  channel's cells, bank 2's 32 capture registers in one row, the write
  registers and hold cells of its inputs and their tie cells, need far
  less than its 19 rows.
* The north band takes the rest of the height, 245.6 um, so that the column
  stands on the core's south edge. A pocket under bank 2, whose pins face
  north, would have no pin access, and nothing crosses the column below
  Metal5. The band holds the control registers, the order table's capture
  register and about 63,000 um\ :sup:`2` of cells in all at placement, 33%
  of its area.

Lanes 0 and 1 take their ``fr_*`` pins at the upper channel, lane 0 above
its centre and lane 1 below, and lane 2 below the lower channel's centre,
beside bank 2.

Every register that captures a macro's read data is set down on the free
site nearest to its read-data pin after global placement and fixed there,
160 registers in all, the farthest 27 um from its pin
(``flow/capture_place.tcl``). The macros' clock-to-output leaves under 1 ns
of the period for that wire and the clock skew, and in the trial placement
without this step the placer had put the bank capture registers towards the
channel's east end, where the worst bank read path kept 0.544 ns. With the
registers at the pins it keeps 1.060 ns at placement.

The spare clusters follow `Spare cells`_, 26 of them for about 2% of the
expected placed area of 430,000 um\ :sup:`2`. The north band holds
``fabric_clk`` registers among many ``clk`` ones, so each of its clusters
has one spare flop on each clock, each behind a spare gate of its own, and
the flow fails unless every register has a spare flop of its own clock
within the 233 um reach.

Every output register flop of the precoder bus is set down on the free
sites nearest to its pin after global placement, and the stall register
beside ``pc_ready`` (``flow/port_place.tcl``), since the bus leaves only
2.29 ns from the clock at the pin and ``pc_ready`` arrives 4.64 ns into the
period.

Clock tree at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree has the 16-line part's structure, and its depth is planned from
the stages a register's clock passes, with the slow-corner delays that the
flow's estimate gives after the tree is built (run 33):

=========================================  ==========  =====================
Stage                                      Delay (ns)  Cells
=========================================  ==========  =====================
Pin to the tree's root, through a buffer   0.56        ``sg13g2_buf_16`` at
at the pin                                             the pin, root buffer
Trunk to the gates, groups and macros      1.05        five levels of
                                                       ``sg13g2_buf_4``
Lane's root clock gate                     0.28        ``sg13g2_slgcp_1``
Gate's tree to the stage gates             0.52        two buffer levels
Stage clock gate                           0.33        ``sg13g2_slgcp_1``
Leaf tree to the registers                 0.52        two buffer levels
Deepest register, a lane's stage           3.25
=========================================  ==========  =====================

Registers behind one gate wait one delay cell in its place, and registers
on no gate two, so that the gated and ungated branches arrive together. The
core is 11% narrower and 11% lower than the 16-line part's, but the trunk
keeps its five levels, because the number of sinks sets them, not the
distance. The saving is in the wires: the mean insertion at the slow corner was
2.773 ns on the first routed trial, against the 16-line part's 2.96 ns.
With the port driving the 0.24 pF wire from the pin to the root, pin and
root took 0.67 ns and gave the root a 0.38 ns edge, so a ``sg13g2_buf_16``
now drives that wire from the pin. On the signed-off layout the mean is
2.77 ns and the maximum 3.76 ns, against 3.98 ns without the buffer.
Routing the tree on Metal4 and Metal5, which have a quarter of Metal2's
resistance, was also tried and left the mean at 2.774 ns, because the
buffers' load, not the wires' resistance, sets the delay, so the tree
routes on every signal layer. The insertion of the signed-off layout is given in
Chertan-DMTE integration.

Placed cells at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block of run 35 places 24,367 standard cells (434,549
um\ :sup:`2`), fill not counted:

=========================================  ======  ============
Kind                                       Cells   Area (um2)
=========================================  ======  ============
Logic: flops (all scan flops)              3,653   231,991
Logic: clock gates                         147     4,534
Logic: combinational                       14,467  129,470
Repair and port buffers                    2,183   18,164
Clock tree, with the gates' own trees      1,075   16,608
Hold delay cells                           923     15,072
Scan only (``scan_en``, ports, latches)    665     4,991
Spare cells                                580     8,927
Tie cells                                  618     4,485
Antenna diodes                             56      305
Placed cells                               24,367  434,549
=========================================  ======  ============

Hold cells at the bank inputs are derived from the clock tree. A bank's
write pins ask up to 0.45 ns of hold after its clock at the fast corner and
up to 1.04 ns at the slow one. The lane's bank write registers hang on
their stage gates, so they are clocked 0.12 to 0.27 ns after the bank's
clock pin at the fast corner and 0.40 to 0.75 ns after it at the slow one,
and their clock to output is about 0.15 and 0.42 ns. Each write pin
therefore lacks up to about 0.2 ns at either corner, about one delay cell,
which sits inside the pin's negative setup. With the flow's 0.15 ns hold
margin the repair put 173 delay cells on the 120 write pins of the three
banks (160 on data, 13 on address) and 5 on the shared read address, and
the write pins keep 0.087 to 0.46 ns of hold at the fast corner.

Power at three lanes
~~~~~~~~~~~~~~~~~~~~

Quarter load on the 12-line part is lines 0, 4 and 8, one line in each lane,
each lane offered one descriptor every four cycles. Full load is all 12
lines and idle has no line in showtime. The targets are those of the 16-line
part, at most 15% of full load at idle and 40% at quarter load. The margin
at quarter load is smaller, because the control registers, the order table's
port and the trunk of the clock tree do not shrink with the lanes, so the
read side stays gated per line as described in `Power`_.

The 160 MHz grade
-----------------

The 160 MHz grade ``dmt_encoder_f160`` is the 16-line part closed at a
6.25 ns ``clk`` and a 12.5 ns ``fabric_clk``, for a line card whose
precoder runs from a 160 MHz compute clock. It is the same top,
``dmt_encoder`` with ``LANES`` = 4, so the chip's instance, the abstract and
the timing views keep their name. Its function, register map, ``ID``,
ports, pin positions and outline are those of release 1.3. Only
``REVISION`` differs, 0x0000_0180, set by the design file's define
``DMT_GRADE_MHZ`` = 160 through the top's ``GRADE_MHZ`` parameter. Every
other parameter keeps its default, so the grade's logic is release 1.3's.

At 160 MHz the read side sends 640 million line-tones per second against
the 445.3 million needed, and each lane takes 160 million descriptors per
second against 111.3 million. The bench's sustained workload measures
616.9 million line-tones per second at 6.25 ns.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

=====================================  =======================================
Target                                 160 MHz grade
=====================================  =======================================
Clocks                                 ``clk`` 6.25 ns, ``fabric_clk`` 12.5
                                       ns, shift 40 ns on both pins
Uncertainty, OCV, corners              as the 140 MHz parts
Port budgets                           the same shares of the period:
                                       ``pc_*`` 65% (4.063 ns) against the
                                       clock at the pin, ``fr_*`` 45%
                                       (2.813 ns), ``s_axil_*`` 50% of
                                       ``fabric_clk`` (6.25 ns)
Lane latency, block latency            at most 9 cycles each, now of 6.25 ns
Throughput on the precoder bus         at least 445.312 M line-tones/s
Idle, quarter-load power               at most 15% and 40% of full load at
                                       160 MHz, quarter load lines 0, 4, 8
                                       and 12
Flops behind clock gates               at least 90%
Outline and pins                       release 1.3's: die 1,646.4 x 1,107.54
                                       um, every pin at the same place, layer
                                       and size
Utilization at RTL freeze              at most 54% in that outline
Static IR drop                         0.5% per rail for the block, fed at
                                       the chip's TopMetal2 crossings
=====================================  =======================================

No stage was added for the grade. The signed-off layout closes every
path class with the latencies of release 1.3 (see the table below), so the
lane latency stays 7 cycles and the block latency 8, and the bit
extractor's fill level and the trellis state keep their single-cycle
loops.

Timing budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are at the slow corner with 0.21 ns of setup uncertainty and 5%
on-chip variation.

==========================  ====================================================
Path                        Budget
==========================  ====================================================
Bank and order-table read   6.25 - 0.21 - 5.4 x 1.05 - setup leaves about
                            0.2 ns for wire and clock skew, with no logic and
                            no repair buffer. The capture registers are fixed
                            at the read pins, and the macro clock pins come
                            ahead of them in the tree (see `Clock tree of the
                            grade`_)
Precoder outputs            6.25 x 0.35 - 0.21 = 1.98 ns from the clock at
                            the pin for insertion (the early branch, about
                            1.1 ns), clock to output (0.5 ns) and the port
                            buffer
``pc_ready``                arrives 4.063 ns after the clock at the pin and
                            drives only the output register's enables and the
                            stall flop, both on the early branch, so setup
                            has 1.98 ns plus the branch's insertion. Its
                            minimum input delay is 0 ns, so hold at the fast
                            corner asks for delay cells equal to the branch's
                            insertion there, which the slow corner charges to
                            setup (fault G1)
Framer streams              6.25 x 0.55 - 0.21 = 3.23 ns into the skid
                            buffers at the west edge
AXI4-Lite                   50% of 12.5 ns external, 6.04 ns inside
``clk`` to ``fabric_clk``   one ``clk`` period, 6.25 ns, both directions
Lane and read-side logic    one period, 6.04 ns after uncertainty, less the
                            registers' clock to output and setup
Clock gate enables          6.04 ns less the gate's setup and the time by
                            which the launching register's clock follows the
                            gate's: a first-level gate is clocked about 1.3
                            ns before its registers, so an enable from a
                            register of a gated branch has about 4.4 ns. The
                            applied configuration's registers, which the
                            lanes' gate enables read through the block
                            tracker, carry no delay cell for this reason
                            (fault G6)
Macro input hold            as at 140 MHz: up to 1.04 ns at the slow corner
                            and 0.45 ns at the fast one, made up by the write
                            registers' later clock and delay cells inside the
                            pins' negative setup. With the macro clocks 0.2
                            to 0.6 ns ahead of the mean, the repair put 237
                            delay cells at the macro inputs (207 on bank
                            write data, 30 on addresses), against 184 on
                            release 1.2
==========================  ====================================================

The worst path of each class at the slow corner on the build of release
1.2 (run 51), in ns, as ``make path-classes PART=dmt_encoder_f160
VARIANT=eco`` writes it (``scripts/path_classes.tcl``, part of ``make
signoff``; the routed column read again after the script's order of
extraction and constraints was mended, on the same layout). Every stage is
timed on ``constraints/func.sdc`` in functional mode: placement with ideal
clocks, the tree with propagated clocks, both on the flow's own
corner-scaled estimate (``flow/parasitics.tcl``), and the signed-off layout
on its slow extraction. The classes split the register-to-register paths
by the unit where they end; the macro read paths, ``pc_ready`` and the
precoder outputs by where they start or end. The script fails if the worst
path of all falls in no class:

=====================  ===========  ===========  ===========
Class                  Placement    Tree         Signed off
=====================  ===========  ===========  ===========
Bank and order read    +0.166       +0.784       +0.837
``pc_ready``           +0.063       +0.557       +0.532
Precoder outputs       +0.905       +0.119       +0.362
Multiply and round     +0.123       +0.271       +0.727
Trellis state          +1.984       +1.766       +1.760
Bit extractor          +0.093       +0.214       +0.297
QAM mapper             +1.501       +1.208       +1.121
Read side (reorder     +0.103       -0.064       +0.098
select, output
register, resets)
Lane control           +0.204       +0.218       +0.420
Control                -0.062       +0.255       +0.203
Bank and order write   +1.279       +0.587       +0.198
Other (framer and      +0.044       -0.396       +0.239
AXI4-Lite ports)
=====================  ===========  ===========  ===========

The worst path of all on the signed-off layout is a clock gate enable of
the read side's reorder register, from the read side's block end
(+0.098 ns); the bit extractor's worst is a payload gate's enable from the
tracker's configuration in force. The classes that read below zero at
placement or after the tree are met on the routed layout after its repair.
The precoder outputs lose their margin to the early branch's insertion once
the tree is built, and get part of it back once routed.

Runs 37 to 41 timed the classes at placement and after the tree with a
script that was not kept, on the platform's nominal estimate; those run
records read up to about 0.3 ns better there than this table (for example the
bit extractor's enables at -0.062 ns after the tree and -0.593 ns at global
route in run 38, before the applied configuration's registers lost their
delay cell). The placement report (``make place-report``) now also uses
the flow's own estimate.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.3's outline, core, grid and every pin, so the
chip's floorplan takes either grade's abstract unchanged. ``make
check-pins`` compares each pin shape of the grade's abstract (name, layer,
rectangle) and the outline with a table written from release 1.3's abstract
(``eco/release_1_3_pins.txt``), and CI runs the same comparison on the
placed database.

The frozen netlist fits the outline. Counted as release 1.3's freeze
netlist was counted, synthesized logic with its scan flops, scan-only cells
and tie cells, it takes 489,311 um\ :sup:`2` at placement (run 41), which
with the macros' 435,556 um\ :sup:`2` fills 53.1% of the 1,740,572
um\ :sup:`2` core, against 53.1% for release 1.2's netlist in the same flow.
Synthesis at 6.25 ns adds about 500 um\ :sup:`2` of logic over release
1.2's. With the spare clusters and the placement's repair buffers the placed
cells take 527,825 um\ :sup:`2`, 55.3%, against 55.1% for release 1.2's
netlist placed by the same flow. Nothing was added to the RTL for the
grade, so there was no area to recover.

The sizes are derived from the grade's own trial placements:

* The column's west edge stays at release 1.3's 0.3 of the core width
  (x = 499.68 um). The flow places the north pins and ends the TopMetal1
  straps from the column, so a column at 0.33 moved ``clk`` 24 um east and
  shortened two straps by 0.41 um (run 39), which the drop-in forbids. Nor
  did 0.33 balance the two sides: at 0.3 the first trial put 227,000
  um\ :sup:`2` of cells west of the column and 153,000 east of it, 51% and
  39% of those areas, and at 0.33 the placer gave the added width to the
  lanes and the channels' write logic, 249,000 um\ :sup:`2` at 51%, with the
  east side at 42%.
* The channels stay 110 um high. The global route of both trials had no
  overflow, with Metal2 and Metal3 at 44% of their capacity after the
  router's reserve.
* The north band holds the control registers and the order table's capture
  register, 26% of its area at placement.

Every register that captures a macro's read data is fixed on the free site
nearest to its read-data pin, 192 registers, the farthest 27 um from its
pin, and the precoder's output register flops and the stall flop are set
down beside their pins (``flow/capture_place.tcl``,
``flow/port_place.tcl``). The spare clusters follow `Spare cells`_ with the
reach of an eighth of 6.25 ns, 196 um instead of 233, which asks for 40
clusters (13,601 um\ :sup:`2`, 2.6% of the placed cells at placement). Any cluster with a
``fabric_clk`` register within the reach takes a spare flop on each clock,
as the north band's clusters do, because the placement pulled one control
register 229 um from the nearest north cluster.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The tree has the 16-line part's structure. The stages that a lane's stage
register passes, with their delays at the slow corner on the signed-off
layout (run 41, ``g_lane`` [3]'s rounding register):

=========================================  ==========  =====================
Stage                                      Delay (ns)  Cells
=========================================  ==========  =====================
Pin and the buffer at the pin              0.18        ``sg13g2_buf_16``
Trunk to the gates, groups and macros      1.37        six levels of
                                                       ``sg13g2_buf_4``
Lane's root clock gate                     0.26        ``sg13g2_slgcp_1``
Gate's tree to the stage gates             0.41        two buffer levels
Stage clock gate                           0.19        ``sg13g2_slgcp_1``
Leaf tree to the registers                 0.33        two buffer levels
Register                                   2.75
=========================================  ==========  =====================

The mean insertion of the ``clk`` registers is 2.93 ns and the latest
3.72 ns. The trunk has one level more than the 12-line part's, because it
drives more gates, groups and macros.

Three branches are set apart from that balance:

* The precoder output register and the stall flop hang on the early branch,
  a ``sg13g2_buf_16`` beside the pin and one at the sinks' centre, with the
  output register's own leaf buffers along the east edge. They are clocked
  0.39 to 0.99 ns after the pin at slow (0.18 to 0.43 ns at fast), inside
  the 1.1 ns that the output budget allows.
* The macro clock pins wait one delay cell each and arrive 2.33 to 2.71 ns
  after the pin at slow, 0.22 to 0.61 ns ahead of the registers' mean, so
  the bank and order-table reads gain that much, and the banks' write
  registers, clocked later, ask for fewer hold cells.
* The applied configuration's registers on ``fabric_clk`` wait no delay
  cell behind their gate (fault G6).

The ``fabric_clk`` root waits behind a chain of buffers, set from the
tree's estimate, so that its mean matches the ``clk`` mean, since every path
between the two is timed in one ``clk`` period. On the routed layout it is
3.08 ns, 0.15 ns after the ``clk`` mean at slow and 0.07 ns after it at
fast. Port registers lie within 0.31 ns of their clock's mean at slow,
against the 0.5 ns that sign-off allows.
