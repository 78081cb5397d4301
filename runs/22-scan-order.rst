Scan chains ordered by clock branch
===================================

Run 16 found that most hold delay cells sit on scan hops: 1,843 of 2,912 in
that build, and 1,824 of 2,959 at the clock tree stage of run 20. This run
stitches the chains again after the clock tree is built, in the order of
the tree, and reruns only the clock tree stage of run 20 from its placement.

Cause
-----

The chains were stitched by placement after global placement, in
horizontal strips, so a hop joined two registers on unrelated branches of
the tree. Two things then cost a delay cell. A hop into a later branch
needs the difference in delay, up to 2 ns from the precoder output register
at the slow corner. A hop between registers of about the same arrival but
on different clock gates loses the 5% derating on both clock paths below
the point where they part, about 0.1 ns at the fast corner, while a hop
clocked from the same leaf keeps all of it as common path. Leaving skew
aside, the median hop had 0.17 ns of hold slack at the fast corner, and one
in ten 0.12 ns or less, against the flow's hold margin of 0.15 ns. With
run 20's hold cells on scan inputs taken out, 1,790 scan inputs were below
the margin at the fast corner and 193 at the slow one.

Fix
---

``flow/scan_order.tcl`` runs in ``flow/post_cts.tcl`` after the clock edits
and before the repair. It traces each register's clock path up to its
clock pin, measures the clock arrival of every leaf at both corners, and
stitches the eight chains again:

* The ``fabric_clk`` registers and the 397 ``clk`` registers nearest their
  box form the region of chain 7. The other ``clk`` registers are halved
  along the longer side of their box until there are seven regions of equal
  count.
* Within a region the chain walks the clock tree from the root, one leaf
  at a time, with the subtrees of the latest arrival (within 0.03 ns at the
  fast corner) first and the nearest of them next. The registers of a leaf
  go in nearest-neighbour order.
* No chain ends on a ``u_port`` register or a reset synchronizer's first
  stage, as before.
* A hop that changes clock, or whose hold is short by more than one delay
  cell gives (0.25 ns at the fast corner, 0.5 ns at the slow), gets an
  ``sg13g2_dllrq_1`` lock-up latch, clocked from the launching register's
  net or the first net above it with fewer than eight loads, with its reset
  on a tie-high net within 50 um that has fewer than eight loads, or a new
  tie cell.

Chain 7 now starts on ``clk`` registers, so ``scan_in[7]`` moved to the
``clk`` ports in both ``constraints/func.sdc`` and
``constraints/shift.sdc``. ``scan_out[7]`` stays on ``fabric_clk``. The
latches are allowed in ``signoff/dmt_encoder.toml`` as latches.
``scripts/scan_flush_trace.tcl`` passes through lock-up latches, fails a
clock change without one or a latch clocked from another clock than the
launching register, and expects chain 7 on ``clk`` then ``fabric_clk``.
The "Scan hold" rounds at the end of ``flow/post_cts.tcl`` are removed,
because the repair now closes hold within its margin (no RSZ-0064). In a
clock tree run with the same order and the rounds still in place, they found
nothing to delay.

What the tools said
-------------------

::

    Scan order: 0 buffers of the old hops removed, 0 hops through a buffer of their own
    Scan chain 0: 584 registers on clk, 13740 um between registers within (17 49) to (374 378), ...
    Scan chain 7: 584 registers on clk and fabric_clk, 16158 um between registers within (355 816) to (1204 1085), ...
    Scan lock-up latch scan_lockup_0: u_order.window_done$_DFFE_PN0P_ to u_control.cfg_target\[5\]$_DFF_P_, clocked by clk_direct_5_leaf_0_1
    Scan lock-up latch scan_lockup_1: u_port.g_slot\[1\].data_store\[0\]$_SDFF_PN0_ to u_reorder.g_position\[13\].g_slot\[0\].sample_store\[30\]$_DFF_P_, clocked by clk_port_tree_1_leaf_0
    Scan order: 113 SCD pins below the hold margin at fast before repair
    Scan order: 10 SCD pins below the hold margin at slow before repair
        final |       0 |    1310 |            0 |    +2.1% |   0.150 |   0.000 | g_lane[2].u_lane.u_payload.word_symbol1[1]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1310 hold buffers.
    cell_breakdown: hold buffers ahead of scan input (SCD)         115        1878
    cell_breakdown: hold buffers 1310, of which 76 ahead of macro inputs and 4 on paths from pc_ready
    scan_flush: chain 7:  584 registers on clk,fabric_clk, lock-up latches 1, non-inverting, ...
    scan_flush: all 8 chains shift correctly
    SCAN FLUSH PASS

Run 20's hold repair at the same stage ended short of its margin and left
the rest to the "Scan hold" rounds:

::

        final |       0 |      94 |            0 |    +4.8% |  -0.192 |  -1.746 | u_reorder.g_position[12].g_slot[0].sample_store[29]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Scan hold, round 1: 16 scan inputs delayed

Results
-------

Both columns are the clock tree stage database (``4_cts.odb``), counted
with ``scripts/cell_breakdown.tcl`` and timed with the placement parasitics
in an OpenROAD session for each corner.

===============================================  ================  ================
Clock tree stage                                 Run 20            Run 22
===============================================  ================  ================
Hold delay cells                                 2,959             1,310
Hold delay cells ahead of scan inputs (SCD)      1,824             115
Hold delay cells ahead of flop D, logic          1,054             1,115
Lock-up latches                                  0                 8
Placed cells                                     38,062            36,415
Placed area (um2)                                616,014           589,281
Chains (registers)                               7 of 641 or 642,  8 of 584 or 585
                                                 1 of 187
Scan wire, register to register (mm)             86.0              140.3
Setup WNS, slow, ``func.sdc``                    +0.022 ns         +0.044 ns
Hold WNS, slow, ``func.sdc``                     +0.020 ns         +0.350 ns
Hold WNS, fast, ``func.sdc``                     +0.012 ns         +0.148 ns
Shift hold WNS, slow, ``shift.sdc``              +0.020 ns         +0.350 ns
Shift hold WNS, fast, ``shift.sdc``              +0.012 ns         +0.148 ns
Shift setup WNS, fast, ``shift.sdc``             +16.714 ns        +16.717 ns
Global route wire length (um), overflow          2,267,330, 0      2,303,049, 0
Global route repair, setup and hold WNS (ns)     +0.067, +0.056    +0.102, +0.055
===============================================  ================  ================

The routed database of run 20 (``6_final.odb``) holds 3,111 hold cells, of
which 1,888 are ahead of scan inputs.

Of the 115 cells left on scan inputs, 102 sit on hops between registers of
two clock gates, 7 on hops between two leaves of one gate and 5 on the way
in from ``scan_in``. The flop and
logic figure rose by 61, of which 8 are one delay cell at the D input of
each latch: the latch is clocked from the launching register's leaf, and
its own hold at the closing edge was below the 0.15 ns margin at the fast
corner. The hold WNS of run 20 in both modes was a scan hop
(``u_reorder.g_position[12].g_slot[0].sample_store[25]/SCD``); in run 22 the
worst hold endpoints are the repair's margin itself, 0.148 ns at the fast
corner in both modes.

The scan wire is the sum of the Manhattan distances from each register to
the one before it. Walking the tree rather than a strip makes it 63% longer,
and 68 of the 4,668 hops are longer than 200 um, where a clock gate's
registers lie in clusters far apart. Global routing of the clock tree stage
database gave 1.6% more wire than run 20's and no overflow. Its repair ended
as run 20's did, short of the setup margin (RSZ-0062) and of the hold
margin on ``u_port.stall/D`` (RSZ-0064), the path from ``pc_ready``:

::

        final |       3 |     101 |       92 |      0 |    37 |    +0.1% |    0.102 |      -95.3 |        0.0 |     26 | pc_tone[11]
        final |       0 |     101 |            0 |    +0.2% |   0.055 |   0.000 | u_port.stall$_DFF_PN0_/D

The latches are listed, with their places, in Chertan-DMTE integration,
section Scan.

Scan flush
----------

``scripts/scan_flush.sh build/cts22/4_cts.odb`` passed, with every walking
one leaving its chain after exactly the chain's length, the latches
included. It failed, as it must, on two netlists of that database edited by
hand:

::

    no_lockup.v (scan_lockup_0 replaced by an sg13g2_buf_1)
    scan_flush: FAIL chain 7: u_order.window_done$_DFFE_PN0P_ on clk drives u_control.cfg_target\[5\]$_DFF_P_ on fabric_clk without a lock-up latch
    SCAN FLUSH FAIL                                               (exit 1)

    broken.v (the first SCD pin in the netlist tied low)
    scan_flush: FAIL chain 2: net g_lane\[0\].u_lane.address2\[7\] after 37 registers reaches no SCD pin and no output port
    SCAN FLUSH FAIL                                               (exit 1)

Commands
--------

The build folder was seeded with run 20's flow results, and only the clock
tree stage and global routing were run again, with 4 threads:

::

    make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/flow FLOW_VARIANT=base NUM_CORES=4 BLOCK_RTL="..." do-cts do-5_1_grt
    DB=build/cts22/4_cts.odb openroad -no_init -exit -threads 2 scripts/cell_breakdown.tcl
    scripts/scan_flush.sh build/cts22/4_cts.odb build/verif/flush22_good

The timing figures come from an OpenROAD session for each corner with only
that corner's Liberty files, the database, ``flow/parasitics.tcl``,
propagated clocks and ``estimate_parasitics -placement``, reading
``constraints/shift.sdc`` or ``constraints/func.sdc`` (run 20 with the
constraints of its own commit).

Not checked
-----------

Detailed routing, the final stage, the repair variant ``eco`` and sign-off
were not run on this order, so the routed hold cell count and sign-off's
``structure``, ``equiv`` and ``crossings`` checks with the latches in the
netlist are still to be seen. The scan flush ran on the clock tree stage
database, not a routed one. Shift timing was read with placement
parasitics only. The chains' regions and latches follow from the placement
and tree of each build, so another build can give other latches.
