Scan chains ordered by clock branch
===================================

Run 16 found that most hold delay cells sit on scan hops: 1,843 of 2,912 in
that build, and 1,824 of 2,959 at the clock tree stage of run 20. This run
stitches the chains again after the clock tree is built, in the order of
the tree. It reruns run 20's flow from its placement on, twice: the first
build failed sign-off's port skew check, which the second one fixes.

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
* Every chain starts and ends on a register clocked within 0.2 ns of its
  clock's mean arrival at the slow corner, never a ``u_port`` register or a
  reset synchronizer's first stage. The first routed build had no rule for
  the start (see Routed builds).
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
    Scan chain 0: 584 registers on clk, 13960 um between registers within (17 49) to (374 378), ...
    Scan chain 7: 584 registers on clk and fabric_clk, 16651 um between registers within (355 816) to (1204 1085), ...
    Scan lock-up latch scan_lockup_0: u_order.window_done$_DFFE_PN0P_ to u_control.cfg_target\[5\]$_DFF_P_, clocked by clk_direct_5_leaf_0_1
    Scan lock-up latch scan_lockup_1: u_port.g_slot\[1\].data_store\[0\]$_SDFF_PN0_ to u_reorder.g_position\[13\].g_slot\[0\].sample_store\[30\]$_DFF_P_, clocked by clk_port_tree_1_leaf_0
    Scan order: 115 SCD pins below the hold margin at fast before repair
    Scan order: 9 SCD pins below the hold margin at slow before repair
        final |       0 |    1305 |            0 |    +2.1% |   0.150 |   0.000 | g_lane[2].u_lane.u_payload.word_symbol1[1]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1305 hold buffers.
    cell_breakdown: hold buffers ahead of scan input (SCD)         111        1813
    cell_breakdown: hold buffers 1305, of which 76 ahead of macro inputs and 4 on paths from pc_ready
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
Hold delay cells                                 2,959             1,305
Hold delay cells ahead of scan inputs (SCD)      1,824             111
Hold delay cells ahead of flop D, logic          1,054             1,114
Lock-up latches                                  0                 10
Placed cells                                     38,062            36,412
Placed area (um2)                                616,014           589,257
Chains (registers)                               7 of 641 or 642,  8 of 584 or 585
                                                 1 of 187
Scan wire, register to register (mm)             86.0              142.4
Setup WNS, slow, ``func.sdc``                    +0.022 ns         +0.044 ns
Hold WNS, slow, ``func.sdc``                     +0.020 ns         +0.361 ns
Hold WNS, fast, ``func.sdc``                     +0.012 ns         +0.148 ns
Shift hold WNS, slow, ``shift.sdc``              +0.020 ns         +0.361 ns
Shift hold WNS, fast, ``shift.sdc``              +0.012 ns         +0.148 ns
Shift setup WNS, fast, ``shift.sdc``             +16.714 ns        +16.717 ns
Global route wire length (um), overflow          2,267,330, 0      2,305,454, 0
Global route repair, setup and hold WNS (ns)     +0.067, +0.056    +0.102, +0.058
===============================================  ================  ================

The routed database of run 20 (``6_final.odb``) holds 3,111 hold cells, of
which 1,888 are ahead of scan inputs.

Counted back from each scan input, 106 of the cells left on scan inputs
sit on hops between registers of two clock gates and 7 on hops between two
leaves of one gate. The flop and logic figure rose by 60, of which 10 are
delay cells at the D inputs of the latches. A latch is clocked from the
launching register's leaf or the net above it, and its own hold at the
closing edge was below the 0.15 ns margin at the fast corner. The hold WNS of run 20 in both modes was a scan hop
(``u_reorder.g_position[12].g_slot[0].sample_store[25]/SCD``); in run 22 the
worst hold endpoints are the repair's margin itself, 0.148 ns at the fast
corner in both modes.

The scan wire is the sum of the Manhattan distances from each register to
the one before it. Walking the tree rather than a strip makes it 65% longer,
and 72 of the 4,668 hops are longer than 200 um, where a clock gate's
registers lie in clusters far apart. Global routing gave 1.7% more wire than
run 20's (2,305,454 um against 2,267,330 um) and no overflow. Its repair
ended as run 20's did, short of the setup margin (RSZ-0062) and of the hold
margin on ``u_port.stall/D`` (RSZ-0064), the path from ``pc_ready``:

::

        final |       3 |      97 |       78 |      0 |    37 |    +0.1% |    0.102 |      -95.3 |        0.0 |     25 | pc_tone[11]
        final |       0 |     116 |            0 |    +0.2% |   0.058 |   0.000 | u_port.stall$_DFF_PN0_/D

The latches are listed, with their places, in Chertan-DMTE integration,
section Scan.

Routed builds
-------------

The first build (commit 4cf291f) started each chain on the latest
registers of its walk. It was routed and finished with 0 DRC violations,
and sign-off on its ``base`` database passed ``structure`` (the latches
allowed as listed), ``crossings``, ``slack``, ``electrical``, ``routing``,
``placement`` and ``antenna``, but failed ``clocks``, because the scan
ports make a chain's first and last registers port registers:

::

    fail port_skew/func/slow_1p08V_125C/clk: 1.0335 ns (at most 0.5), g_lane[0].u_lane.bank_write_data[11]$_SDFF_PP0_/CLK at 4.128, mean 3.094; 6 of 735 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 0.63102 ns (at most 0.5), g_lane[0].u_lane.bank_write_data[11]$_SDFF_PP0_/CLK at 2.527, mean 1.896; 3 of 735 port registers over

Commit 615e3b6 starts and ends every chain within 0.2 ns of the mean. The
clock tree stage figures above are those of this second build, which has
two more latches, one at the start of chains 1 and 3. It was routed with 0
DRC violations, and sign-off on its ``base`` database passed ``structure``,
``crossings``, ``electrical``, ``slack`` and ``clocks``:

::

    port_skew/func/slow_1p08V_125C/clk 0.45186 ns (at most 0.5), u_port.stall$_DFF_PN0_/CLK at 2.643, mean 3.094; 0 of 736 port registers over
    hold/shift/fast_1p32V_m40C 0.089198 ns (at least 0), g_lane[3].u_lane.u_scale_y.rounded[6]$_DFF_P_/Q to g_lane[3].u_lane.bank_write_data[7]$_SDFF_PP0_/D
    SIGNOFF PARTIAL dmt_encoder (not signed off): 5 passed; not run: ...

Routed figures against run 20's routed ``base`` database, with sign-off's
timing for run 20 and the second build and the flow's extraction and timing
for the first:

===============================================  ============  ============  ============
Routed, ``base``                                 Run 20        Run 22,       Run 22,
                                                               first         second
===============================================  ============  ============  ============
Hold delay cells                                 3,111         1,408         1,418
Hold delay cells ahead of scan inputs (SCD)      1,888         122           122
Placed cells                                     38,390        36,699        36,694
Setup WNS, slow                                  +0.295 ns     +0.306 ns     +0.305 ns
Hold WNS, slow                                   +0.250 ns     +0.175 ns     +0.176 ns
Hold WNS, fast                                   +0.085 ns     +0.089 ns     +0.089 ns
Shift hold WNS, fast                             +0.085 ns     +0.089 ns     +0.089 ns
Port skew, slow                                  0.455 ns      1.034 ns      0.452 ns
Wire length, sign-off (um)                       1,647,220     1,690,400     not read
===============================================  ============  ============  ============

Scan flush
----------

``scripts/scan_flush.sh`` passed on the clock tree stage and finished
databases of both builds, with every walking one
leaving its chain after exactly the chain's length, the latches included.
It failed, as it must, on two netlists of the first build's clock tree
stage database edited by hand:

::

    no_lockup.v (scan_lockup_0 replaced by an sg13g2_buf_1)
    scan_flush: FAIL chain 7: u_order.window_done$_DFFE_PN0P_ on clk drives u_control.cfg_target\[5\]$_DFF_P_ on fabric_clk without a lock-up latch
    SCAN FLUSH FAIL                                               (exit 1)

    broken.v (the first SCD pin in the netlist tied low)
    scan_flush: FAIL chain 2: net g_lane\[0\].u_lane.address2\[7\] after 37 registers reaches no SCD pin and no output port
    SCAN FLUSH FAIL                                               (exit 1)

Commands
--------

The build folder was seeded with run 20's flow results, and the flow was
run again from its placement, with 4 threads:

::

    make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/flow FLOW_VARIANT=base NUM_CORES=4 BLOCK_RTL="..." do-cts do-route do-finish
    make NUM_CORES=4 extract
    DB=build/cts22b/4_cts.odb openroad -no_init -exit -threads 2 scripts/cell_breakdown.tcl
    scripts/scan_flush.sh build/cts22b/4_cts.odb build/verif/flush22b
    signoff run signoff/dmt_encoder.toml --only structure,crossings,slack --out build/signoff-22
    signoff run signoff/dmt_encoder.toml --only electrical,clocks,placement,routing,antenna --out build/signoff-22b
    signoff run signoff/dmt_encoder.toml --only structure,crossings,slack,clocks,electrical --out build/signoff-22c

The clock tree stage timing comes from an OpenROAD session for each corner
with only that corner's Liberty files, the database, ``flow/parasitics.tcl``,
propagated clocks and ``estimate_parasitics -placement``, reading
``constraints/shift.sdc`` or ``constraints/func.sdc`` (run 20 with the
constraints of its own commit).

Not checked
-----------

The repair variant ``eco``, sign-off's ``equiv``, ``rtl``, ``gatesim``,
``power``, ``drc`` and ``lvs``, and the rest of ``make signoff`` were not run
on either build, so the design is not signed off with this order. The
chains' regions and latches follow from the placement and tree of each
build, so another build can give other latches.
