Design review
=============

The plan was reviewed once against the requirements before design work
began, by reading only. Each finding below was shown with a failing case, and
the plan was changed as the fix column says. The last column names the
testbench part or the flow result that covers the finding. Testbench parts
are named by their ``+test=`` argument, and a run of the bench joins one or
more parts with ``+``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes finish a short block (the 23-tone last block, or a lane with one
       line offered one descriptor a cycle) while the read side still sends
       the previous one, so the completed block waits up to 43 cycles against
       the 9-cycle limit.
     - medium
     - A lane takes a descriptor only when it can bank it within the limit,
       and takes a block's last descriptor only so late that the read side
       can start the block within two cycles of its banking.
     - ``single_line``, ``workload`` (block latency figure in every run)
   * - R2
     - The last block of a symbol holds tones 3,456 to 3,478 only, and its
       positions 23 to 31 keep stale samples that go out as tones 3,479 to
       3,487.
     - medium
     - Every block has 32 positions. The framer pads the last block with
       0-bit zero-gain descriptors, and the lane flags a wrong count.
     - ``workload`` (padded last block), ``desc_errors`` (short block)
   * - R3
     - A 64-bit order word is written as two 32-bit halves, and a fetch
       between them sees one line twice and another not at all for 32 tones.
     - low
     - The low half waits in a staging register, and the whole word is
       written with the high half.
     - ``order_rewrite``
   * - R4
     - One live copy of lane modes and showtime mask serves the lanes and the
       read side a block apart, so a new line is read one block before it is
       written, and a leaving line's last block goes out as zeros.
     - low
     - The configuration is adopted at a target block and kept with each
       buffer; the read side uses the buffer's copy.
     - ``config``
   * - R5
     - A two-cycle ``pc_ready`` gap during beat 2 lets reads already issued
       overwrite half of the tone register, so beat 3 carries samples of a
       later tone.
     - low
     - One stall register freezes the bank reads, the capture registers and
       the assembly writes together.
     - ``ready_gaps``
   * - R6
     - Lanes are matched by block count only and payload by bit position only,
       so a compute reset, a lost last descriptor or a lane switched on in
       mid-symbol leaves lanes a block apart and bits shifted for good.
     - high
     - Each buffer keeps the block number that each lane saw; a mismatch is
       flagged and blocks are dropped until a block 0. After a reset a lane
       discards input until a symbol boundary (``fr_pay_tlast`` added). An
       erroneous descriptor keeps its place and its last flag.
     - ``compute_reset``, ``desc_errors``
   * - R7
     - A control reset alone clears lane modes, which the compute side takes
       at the next block; lanes stop with ``tready`` held high, and with no
       lane on every block counts as complete.
     - medium
     - A configuration applies only on an ``APPLY`` write. An inactive lane
       holds ``tready`` low, its ``tready`` registers sit outside its root
       gate, and the read side is idle while no lane is active.
     - ``fabric_reset``, ``config`` (last lane switched off)
   * - R8
     - Error and block events are one-cycle strobes on ``clk``, and a strobe
       between two ``fabric_clk`` edges is never seen.
     - low
     - Flags and counters live on ``clk`` and are read as levels; clears
       cross as levels.
     - ``error_phases``
   * - R9
     - The precoder outputs have 2.29 ns after uncertainty, but a tree
       balanced to the far lanes gives 2.0 to 2.3 ns of insertion.
     - medium
     - Clocks enter east of the middle; the output register hangs on an early
       branch and is listed as a timing offset with its reason.
     - sign-off timing of the ``pc_`` outputs at the slow corner
   * - R10
     - The order table had no capture register; an AXI read through a 64 to
       32 select into a ``fabric_clk`` register misses by 0.6 to 0.9 ns, and
       separate trees skew the two clocks by about 1 ns.
     - medium
     - A 64-bit ``clk`` capture register at the macro pins feeds both
       readers; the ``fabric_clk`` root is delayed to match ``clk``.
     - placed and sign-off timing of the macro read and the clock crossing
   * - R11
     - Hold padding at the macro inputs was sized at the fast corner, but the
       slow corner asks up to 1.04 ns on data and address, so a write-data
       flop next to its pin misses hold by 0.7 ns.
     - low
     - About 0.7 ns of delay cells on each of some 300 macro inputs, within
       the pins' negative setup.
     - sign-off hold at the slow and fast corners

A second review of the plan, again by reading only, found the cases R12 to
R16. Each was then run on the design as a directed test or a timing check.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A line with an odd number of non-zero tones (2,001 in a symbol) is
       paired as if the count were even, so its last tone opens a pair that
       the next symbol's first tone would close.
     - high
     - The framer marks the line's first non-zero tone as lone, and it is
       encoded as the pair (0, y) of G.993.2. Pairing and trellis state
       restart at every block 0.
     - ``odd_tones``, model known answers
   * - R13
     - A compute reset while lane 0 has taken its symbol's last payload word
       but not its last descriptors, or while lane 1 is a symbol boundary
       ahead of lane 0, restarts payload and descriptors, or two lanes, on
       different symbols, and the block tags cannot tell.
     - high
     - Both framer streams carry a symbol number, kept in each block's tag.
       After a reset all lanes restart both streams at one common symbol,
       the latest that any of them found.
     - ``reset_skew``, ``compute_reset``
   * - R14
     - A lane is switched off while the lanes are in different blocks, and
       each lane adopts the change at its own next block, so one block waits
       for ever for a lane that is already off.
     - high
     - Every lane switches at the target block ``T`` written with ``APPLY``,
       so all entries of a block agree, also when one lane has already
       started ``T``. A lane that returns at a block 0 after leaving in
       mid-restart starts in step.
     - ``lane_off_skew``, ``lane_rejoin``
   * - R15
     - A line is added to a running lane, and the framer cannot know the
       block at which the new mask applies, so blocks arrive with the wrong
       count and the new line is read before it is written.
     - medium
     - The target block ``T`` is written by software, which tells the
       framer. The joining line starts block ``T`` with a fresh trellis.
     - ``line_join``
   * - R16
     - A reset of one domain alone, asserted just before an edge of the
       other clock, clears registers whose levels feed the other domain or
       an SRAM inside their setup window, and no timing check sees it.
     - medium
     - Each reset synchronizer passes assertion as well as release at an
       edge of its own clock, so every clear is an ordinary path through
       the registers' clear arcs, which timers leave out by default. The
       flow's repairs from the clock tree on time them, and sign-off's
       timing does not. The clears of the output port registers miss their
       budgets and are open.
     - ``reset_edges``, ``make reset-clear-timing`` at the slow and fast
       corners (run 51)

Two smaller points were also taken into the plan. The macros' supply pins are
Metal4 stripes across the whole macro, and ``VDDARRAY!`` must be tied to VDD.
The products of point and gain stay within 764, so saturation is never
reached, and its branch is excluded from coverage with that reason.

Review of the power changes
---------------------------

The RTL changes made for power after commit 36946a9 were reviewed against the
specification and Chertan-DMTE interface in the same way, and no fault was
shown. The changes are the stage flags kept in the lanes' gated stage
registers (commit f7a2ee8), the offer fields behind ``u_look_gate``
(eda9bea), the synchronization state behind ``u_sync_gate`` (718b576), the
reader's ``read_last`` registered one step ahead (f89db98) and the output
slots' own beat selects (c9dee7e).

Each change was first worked by hand, cycle by cycle. Every stage flag is read
only together with its stage's valid bit, which keeps its reset, so the flags
need none. The offer fields load in exactly the cycles in which
``offer_seen`` is set. The one read that is not qualified by ``offer_seen``
is the restart verdict stored with a taken descriptor. It can differ from
before only for a block's first descriptor that a lane takes unseen just as
it goes idle, before it has taken any block's last descriptor since a reset.
After a reset every live lane is in a common restart, which ends only once
each of them has found its restart block, after a block's last descriptor.
Until then no block opens that could adopt a new configuration, so the lane
stays live. The synchronization gate opens in
every cycle in which that state can change. After every edge of the step
gate ``read_last`` equals the compare that it replaces, and each take clears
it. A slot's beat select is set at the beat load before from the same bits of
the block's active mask that its own beat then loads. The mask of one parity
is reloaded two cycles after the reader takes the next block of that parity.
The stall register lets the reader take it only after the last beat of tone
29 of the block in between has been loaded, so the reload never falls within
the block that used the mask before. With ``scan_en`` high every changed
register is clocked every cycle from the same inputs as before, so shift and
the reset that follows it behave as before.

The cases were then run. Every part of the testbench was run with the
current RTL and the RTL of commit 36946a9 side by side in one simulation, on
the same inputs, and the two were compared on every edge. The comparison
covered all outputs of the block (the ``pc_`` data, tone, line and last while
``pc_valid`` is high), each lane's bank writes, block starts, error pulses
and restart handshake, and the reader's takes and bank reads. The parts
cover resets of either domain in mid-traffic with an access in the first
cycle after, reset skew between lanes, lanes switched off and on at block
boundaries and in mid-restart, late ``APPLY`` and lines joining and leaving
between blocks, ``pc_ready`` gaps of one to three cycles at each beat phase,
descriptor errors at both phases of ``fabric_clk``, payload gaps, order
rewrites, the symbol wrap, and idle, quarter and full load.

=============================================  =====  =======================
Run                                            Runs   Outputs differing
=============================================  =====  =======================
All 12 parts, seeds 1 to 21, zero start        252    none
All 12 parts, seeds 31 to 38, random start     96     stale positions only
=============================================  =====  =======================

The random start (``+verilator+rand+reset+2``) stands for power-up, and each
domain was judged from its first reset on. Its only differences were in the
parts ``desc_errors`` and ``flag_clear+late_apply``, at positions that short
blocks leave unwritten. The interface allows these to be stale, and they
carried the two copies' separately initialized bank contents. Every run gave
BENCH PASS. The comparison was seen to fail on a bad input: with the slots'
return to beat 0 at a new block removed from one copy, it reported differing
samples in 7 of the 12 parts.

A bounded proof of one lane against its old copy (SymbiYosys, tracker inputs
free within the tracker's rules) held for 8 cycles after reset and then ran
out of time. That is too short for a block, so it does not count as a check.
Its earlier counterexamples all needed the lane to go idle in a common
restart, which the tracker does not allow. The timing of the new gate
enables, among them that of ``u_look_gate`` from ``fr_desc_tvalid``, was left
to sign-off timing and was not reviewed here.

Review of the release 1.1 flow changes
--------------------------------------

The flow changes after release 1.0 (shared tie cells, scan chains stitched
again after the clock tree with lock-up latches, and delay cells given by a
gate's level) were reviewed by reading the scripts, constraints and
documents and by timing the databases of run 24. The cases worked through
were the hop where chain 7 changes clock at both corners in ``shift``, a
latch clocked from a net above its launching register, a latch launched from
the precoder output register's early branch, every latch in ``func`` and in
capture with ``test_mode`` at 1, the mixing of constants on a shared tie net,
the tie nets' bounds after the clock tree, repair and routing, and the skew
between first-level and nested registers. None of these showed a fault in
the scripts. The faults below are in the documents and in how the changes
were built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The specification's section Scan still said that the chains are
       stitched by placement and that no chain changes clock, while chain 7
       now runs from ``clk`` registers through a lock-up latch into the
       ``fabric_clk`` registers. A reader would time chain 7 on
       ``fabric_clk`` alone and miss the latch.
     - low
     - Section Scan rewritten for the chains as built.
     - ``scripts/scan_flush.sh`` on run 25
   * - R18
     - The budget row Macro input hold said the lanes' write registers are
       clocked about 0.7 ns after the bank clock pins, so bank inputs need
       almost no delay cells. With no delay cell behind the nested gates
       they are clocked 0.7 to 1.4 ns after the pins, and run 24 put 253
       hold cells on the macro inputs, 217 of them on ``A_DIN``.
     - low
     - Row and section Placed cells restated from run 25.
     - sign-off hold at slow and fast, run 25
   * - R19
     - The integration notes gave run 20's clock insertion (4.17 ns at most
       at slow) and SRAM clock range, about 0.11 ns off the new tree's mean
       that the chip balances the framer and control masters against.
     - low
     - Table taken again from ``make clock-report`` of run 25.
     - ``scripts/clock_report.tcl``, run 25
   * - R20
     - The README still called tie cells 13.7% of the placed cells, one for
       each tied pin, and the drop at the chip's TopMetal2 feed not
       measured.
     - low
     - README brought to run 25.
     - run 25
   * - R21
     - No build joined the three changes. Run 22 ordered the chains on run
       20's tree, whose nested lane registers were about 0.5 ns later, and
       six of its latches capture into those registers. Run 24 had the new
       tree without the new order. A lock-up latch's reset also joins a
       shared tie net after the tie check has run, and the flow does not
       check the tie bounds again after the clock tree.
     - medium
     - One ``make signoff`` of the merged design (run 25). The tie bounds
       were checked on its final database with the flow's own procedure.
     - run 25

Review of releases 1.2 and 1.3
------------------------------

Before their RTL was written, the two changes of releases 1.2 and 1.3 and the
spare cell plan were reviewed against the requirements, the interface and
the flow. The cases were worked by hand on the RTL and the release 1.1
netlist, and two of them (R24, R25) were shown by small OpenROAD runs. The
cases cover the modes, both resets alone, scan, the spare clock gates, and
the timing, routing and equivalence of a change made in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The planned count of a taken block sampled ``pc_ready`` into a spare
       flop. The port has a minimum input delay of 0 and the spare flop's
       clock arrives 1.15 to 1.43 ns after the pin at the fast corner, so
       hold misses by about 0.9 ns there, and a metal-only change can add no
       delay cell.
     - high
     - The count follows the fall of ``block_end``. The last beat leaves the
       bus only when it is taken, so the count goes up one edge after the
       take and ``pc_ready`` stays out of it. The change is a swap of the two
       inputs of the gate that feeds the counter's clock gate.
     - ``order_rewrite+sent_take``; sign-off hold, release 1.3
   * - R23
     - A block whose last beat is taken at the edge at which the compute
       domain enters reset is never counted, which the plan did not say.
     - low
     - Stated in the interface.
     - ``order_rewrite+sent_take`` (take at that edge and at the next)
   * - R24
     - The floorplan step removes the 16 unused revision tie cells as dead
       logic and replaces the 16 used ones under new names, so the pairs
       never reach placement.
     - high
     - The 32 cells and their nets are set ``dont_touch`` before the
       floorplan step, and each pair is placed side by side beside its read
       gate after global placement.
     - the flow's placement log (16 pairs fixed beside their reading
       gates) and sign-off ``equiv`` and ``rtl``, runs 28 and 31
   * - R25
     - Tie sharing disconnects every tied pin it regroups, and stops with
       ODB-0370 on a ``dont_touch`` spare.
     - high
     - Tie sharing passes over ``dont_touch`` cells, and each spare cluster
       keeps its own tie cells.
     - every flow run from global placement on; ``make check-ties``
   * - R26
     - ``REPLACED`` sampled from ``cfg_pending`` is set although the earlier
       configuration is adopted at the write's ``fabric_clk`` edge or at the
       ``clk`` edge after it.
     - medium
     - The interface states that the pending bit is judged as ``APPLY``
       [0] reads it in the write's cycle, and that ``ACTIVE`` shows what was
       adopted.
     - ``flag_clear+late_apply+replaced``
   * - R27
     - The release 1.3 read path for ``ERROR`` [13] and ``IRQ_ENABLE`` [13]
       needs about nine gates if it must decode the addresses itself, more
       than the two NAND2 of one cluster.
     - medium
     - The patch takes the address decodes that bit 12 already uses, and the
       clusters hold an AOI22, so the read bit needs three spares.
     - the release 1.3 patch, sign-off ``equiv``
   * - R28
     - Every spare flop in the control band is on ``fabric_clk``, although
       the band also holds ``clk`` registers, so a later change to the
       flags or counters finds no ``clk`` spare flop near them.
     - low
     - Kept as planned. The ``clk`` spares of the east and west regions and
       the channels are the nearest, and the integration notes list them.
     - none
   * - R29
     - Nothing holds the upper masks in a metal-only change: the router also
       moves neighbouring wires, on any layer.
     - medium
     - The new wires are routed like the repair's, and sign-off's
       ``frozen`` check holds the base layers, the placement, the clock tree
       and the top metal. Two of the nets that the change must reconnect
       had Metal4 and Metal5 wiring, so those masks change whatever the new
       wires use, and the release record lists every mask that changes.
     - sign-off ``frozen``, release 1.3
   * - R30
     - A metal-only change can add no antenna diode, so a new branch into a
       gate that meets its driver only through a higher layer fails above
       about 240 um on Metal2.
     - low
     - Each cluster holds two unconnected diodes, and the patch keeps its
       new wires short.
     - sign-off ``antenna``, release 1.3

The 12-line part
----------------

The plan of the 12-line part was reviewed against the requirements and the
released 16-line design before its RTL was changed (D1, D2). Its
specification and floorplan were then read by a reviewer who had no part in
them, before the full flow, with the trial placements and the first routed
trial at hand (D3 to D6).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The order table is not reset and its words are not checked. A word
       with line 13 at position 2 makes the reader take a sample from bank
       3, which the 12-line part lacks, so ``pc_data`` is unknown in
       simulation and undefined in silicon, and about a quarter of the
       fields of an unwritten word do this.
     - high
     - Positions 12 to 15 are not built. A field at positions 0 to 11 that
       names a line 12 to 15 is never written and never active, so it is
       sent as a zero sample with the field's value on ``pc_line``.
     - ``order_lines`` (a word with lines 12 to 15, and a word never
       written with the SRAM's contents random), on RTL and netlists
   * - D2
     - A read-only lanes field added to the shared RTL would change the
       16-line part's register map, which must stay release 1.3's bit for
       bit, and ``REVISION`` values mean different functions on the two
       parts.
     - medium
     - ``ID`` reads 0x444D_3132 on the 12-line part. Each part's top sets
       ``LANES``, ``ID`` and ``REVISION``, and the interface lists which
       ``REVISION`` values carry which function on each part.
     - ``desc_errors+revision`` with the expected values from the design
       files; the 16-line sources proved equal to release 1.3's in runs 35
       to 49
   * - D3
     - The north band's spare flops were all on ``fabric_clk``, but at
       245.6 um across the whole width the band also holds lane 0 and the
       order table's capture register. On the trial placement 393 ``clk``
       registers were more than 233 um from a ``clk`` spare flop, the
       worst 519 um.
     - medium
     - Each north cluster takes one spare flop on each clock, behind a
       spare gate of its own. The spare step now fails unless every
       register has a spare flop of its own clock within the reach.
     - the flow's spare step at placement (farthest register 206 um)
   * - D4
     - The read side spread into the channels and the north band. On the
       routed trial 67 of the output register's flops were more than
       50 um from the east edge, ``pc_tone`` [6] stood in the upper
       channel 293 um from its pin, and the stall register about 1 mm from
       ``pc_ready``. These were the two worst setup endpoints.
     - medium
     - After global placement every output register flop is set down on
       the free sites nearest to its pin, and the stall register beside
       ``pc_ready`` (``flow/port_place.tcl``). A placement region around
       the read side's registers was tried and dropped: the placers kept
       every cell outside the region's group out of it, and flat synthesis
       leaves the read side's logic without a unit name, so 4,300 cells
       were pushed west of the column.
     - run 33 placement; sign-off ``timing``
   * - D5
     - The lower channel's height was justified by 83 nets against 85
       Metal3 tracks, and the same rule gives the upper channel 122 tracks
       for 179 nets, so it would not justify 112 um either.
     - low
     - Both channels are derived from Metal3 and Metal5 at the global
       router's reserve against the crossings measured on the routed
       trial: 100 nets on 232 tracks and 179 on 329.
     - the specification, run 33's global route (no overflow)
   * - D6
     - The specification cited a section of placed cells that did not
       exist.
     - low
     - The section was written from the signed-off layout.
     - the specification

The 160 MHz grade
-----------------

The plan of the 160 MHz grade ``dmt_encoder_f160`` was reviewed against the
requirements, the released 16-line design and the 12-line part's records
before any work on it (G1 to G5). Its specification, floorplan and timing
budgets were then read by a reviewer who had no part in them, before the
full flow, with the trial placements and clock tree of run 37 at hand (G6
to G10).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``pc_ready`` has a minimum input delay of 0 ns, so with the stall
       flop on a late branch (about 3.0 ns) hold puts about 2.3 ns of delay
       cells on the path, which setup at the slow corner pays. The 12-line
       part's worst endpoint, +0.170 ns at 7.142 ns, is this path, and it
       would read about -0.14 ns at 6.25 ns.
     - high
     - The stall flop is clocked from the output register's early branch
       and listed with it under ``[[timing.offset]]`` and in the clock
       report's offset registers. The budget of the path is setup at slow
       against hold at fast.
     - run 41: ``pc_ready`` to the stall flop +0.223 ns at slow on
       the signed-off layout, hold met at fast; run 37 before it
   * - G2
     - An added stage in every path class would put two or three stages
       into a lane that uses 8 of its 9 cycles, and a register inside the
       bit extractor's fill loop or the trellis state loop halves the
       lane's rate.
     - high
     - No stage is added. The loops stay single-cycle and are closed by
       placement and repair.
     - the bench's latency goals (7 and 8 cycles) and throughput (616.9 M
       line-tones/s at 6.25 ns); the loop classes by stage in run 41
       (bit extractor +0.065 ns, trellis state +1.799 ns signed off)
   * - G3
     - The fixed outline holds the grade only while its frozen netlist
       fills the core to 54% or less, and release 1.3's freeze netlist
       already fills 53%.
     - medium
     - The grade adds no logic. Its frozen netlist is counted as release
       1.3's was: 53.1% with the macros.
     - runs 37 and 41 (both counts, against release 1.2's netlist in the
       same flow); ``check_floorplan``
   * - G4
     - At 160 MHz the 65% share gives the precoder 4.06 ns for its wire
       and first multiply, not 4.64 ns. Neither block's sign-off sees a
       precoder that still needs 4.64 ns.
     - medium
     - The integration notes give the grade's port timing and state the
       condition on the precoder.
     - integration notes, section on the grade's port timing
   * - G5
     - The block's IR drop was held to the locked 3% per rail, which is
       the limit for block and chip together, so a block drop of 1% would
       pass.
     - low
     - The grade's sign-off configuration holds ``ir_drop_pct`` to 0.5% as
       a goal, because an included limit cannot be tightened.
     - sign-off ``goals`` and ``ir`` on the grade
   * - G6
     - A clock gate's enable is timed against the gate's early clock, not
       against one period: ``u_control.cfg_valid`` is clocked at 3.45 ns
       behind the apply gate and its delay cell, and lane 3's payload gate
       at 1.81 ns, so the path through the tracker's adoption of the
       configuration and the lane's checks missed by 0.062 ns after the
       tree and by 0.593 ns at global route, with 30 failing endpoints.
     - high
     - The registers of the applied configuration, and of the block
       tracker's configuration in force, which the lanes read since the
       repair of the tracker, get no delay cell behind their gate, so they
       launch about 0.7 ns earlier at slow, and the specification's
       budgets give gate enables their own row.
     - run 38 (the same classes after the tree and at global route); run
       41, the enables at +0.065 ns signed off; run 60, the tracker's gate
   * - G7
     - The precoder outputs have 1.98 ns from the clock at the pin, and
       release 1.2's output register already drove ``pc_*`` up to 2.01 ns
       after the edge at slow. The grade's early branch reaches 1.09 ns at
       the tree, which leaves about 0.1 ns before routing.
     - medium
     - The output paths are judged on the routed and extracted layout,
       and the branch is shortened if they miss.
     - run 38 (+0.278 ns routed); run 41, +0.275 ns signed off, outputs
       driven 1.18 to 1.70 ns after the pin edge
   * - G8
     - The grade's section of the specification linked to a section on
       its clock tree that did not exist.
     - low
     - The section was written from the trial's clock report.
     - the specification
   * - G9
     - The integration notes had no section on the grade, and their port
       timing still gave the precoder 4.64 ns of 7.142 ns (the fix of G4
       was missing).
     - medium
     - The notes have a section on the grade.
     - integration notes
   * - G10
     - Nothing held the block to G5's 0.5%: the grade's configuration did
       not tighten the locked 3%.
     - low
     - The goal of G5.
     - sign-off ``goals``

The repair of releases 1.4, 1.1 and 1.2
---------------------------------------

The repair of the lanes and the block tracker (block starts at the take,
adoption by each lane's own compare with ``T``, lanes that join, ``LINE``
for lines that differ from the tag, payload realignment at a block 0) was
read against the interface by a reviewer who had no part in it, working
cases cycle by cycle in short simulations (F1 to F4). Writing tests for
the surviving mutants found F5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One lane's descriptors of block 1 carry block number 0. The lane
       takes the block as a symbol start, drops through the symbol's
       tlast word, then finds the next symbol's word at the head and drops
       through that symbol's too, symbol after symbol; its block never
       completes and all traffic stops without a flag.
     - high
     - At a symbol start the payload discards only words of symbols 1 to
       7 behind the block's symbol, and skips a tlast word only when it is
       behind. ``MISMATCH`` follows, and traffic resumes at the next
       block 0.
     - ``wrong_one_number``
   * - F2
     - A lane has taken block ``T``'s first descriptor and waits for
       payload when an ``APPLY`` for ``T`` removes a line of another lane.
       The other lanes then take ``T`` with the buffer's old tag, so lane 1
       keeps four lines where the framer sends three: ``LINE`` and
       ``COUNT`` set.
     - medium
     - A take of block ``T`` after the ``APPLY`` uses the pending lines
       before the buffer's tag.
     - ``late_other``
   * - F3
     - An ``APPLY`` written during the common resynchronization after a
       reset is not adopted at the restart block 0, because the restart's
       takes were reported only when they left the main stage.
     - medium
     - The restart block 0's take is reported at the take.
     - ``resync_apply``
   * - F4
     - An ``APPLY``, or a control reset, that reaches the compute side at
       the edge at which the compute domain leaves reset takes effect a
       cycle later, so a lane of the configuration before can raise
       ``tready`` for one cycle.
     - low
     - None: the interface states the one-cycle delay.
     - the interface, section Configuration
   * - F5
     - Lane 1 is switched off at a block 0 and lags: it starts the last
       block of the symbol before only once the other lanes have taken 8
       descriptors of that block 0, with blocks of equal length. The block
       0 completes first and is sent first, and the older block waits for
       it to be read: block latency 128 cycles against 9.
       ``tlast_allow`` counts only complete blocks, a cycle late, and a
       lane's ``tready`` is a register.
     - medium
     - The tracker lets one block close at a time: a lane waits at the
       other block's last descriptor until the read side is about to
       finish the block that closed (releases 1.5, 1.2 and 1.3). Holding
       the newer block until the older one completes would deadlock a
       framer that offers the lagging lane's block only later.
     - ``lag_latency`` (bench line of ``lag_off``)

The repair of releases 1.5, 1.2 and 1.3
---------------------------------------

The second repair (payload realignment judged against the block before,
the records of a compute reset, and the order in which two blocks close)
was read against the interface by a reviewer who had no part in it, with
concrete cases run in short simulations, twice: the first reading found
H1 and H2, and a second reading of the mended RTL found H3 to H5. All were
mended before run 58. After that run three more faults of the repair came
to light (H6 to H8). Their mend was read twice in the same way, and the
readings found H9 to H13, all mended before run 59. H14 was found in
a directed simulation of lanes active across a compute reset and mended
before run 61. H15 was found in directed simulations of an ``APPLY`` that
reaches the compute side as a waiting lane is granted its buffer, and
mended before run 64.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Lane 1 is off holding words of the symbol where it comes back, and
       ``rst_n`` is pulsed twice, 30 cycles apart. The first reset records
       the words as lost and clears them; the second finds the buffer
       empty and records nothing, so the lane seeks and takes the rest of
       the symbol as its first bits: wrong samples, no flag.
     - high
     - The record is kept through further resets until the lane finds a
       symbol boundary.
     - ``lost_twice`` (``lost_once`` beside it)
   * - H2
     - Lane 1 takes no bits in symbol 1 and numbers that symbol's block 0
       as block 6. At block 0 of symbol 2 the tlast words of symbols 0 and
       1 both wait; the first is skipped and the second is read as symbol
       2's bits: wrong samples, no flag.
     - high
     - A word is stale at a block 0 when its symbol is 1 to 7 behind the
       block's and no later than that of the block before, and a skip
       waits for a high word that is not stale.
     - ``zero_wrong_number``, ``zero_wrong_exact`` (``zero_symbol``
       beside them)
   * - H3
     - Lane 1 numbers the last block of symbol 4 as symbol 2, or numbers
       a one-block symbol 4 as symbol 2 or 12 after a symbol 3 whose
       tlast word carries no bits. The stale tlast word was judged
       against the wrong number, kept, and read as bits: symbol 5 wrong on
       lines 4 to 7, no flag of its own.
     - medium
     - The words of the open symbol, the one that the lane last took bits
       from, are stale at a block 0 unless the block carries its number.
     - ``behind_last_block``, ``behind_number``, ``wrapped_number``
   * - H4
     - A control reset alone after a compute reset that cut lane 3 inside
       a block cleared the records, so the lane took the cut rest as a
       block and wrote each later symbol into the other lanes' next block:
       ``MISMATCH`` for good, every block dropped.
     - high
     - The records have no asynchronous clear; they are cleared only while
       both domains are in reset.
     - ``off_reset_block_control``
   * - H5
     - After the same cut, lane 3 is switched on alone at ``T`` = 0 while
       the others go off. It waited for block ``T`` at the cut rest, which
       the framer offers first: deadlock.
     - high
     - A lane whose descriptor boundary is unknown takes the cut rest,
       quietly, before it waits for block ``T``.
     - ``off_reset_takeover`` (``lost_takeover`` beside it)
   * - H6
     - After power-up only lane 3 runs, and an ``APPLY`` at ``T`` = 0 moves
       all traffic to lane 0, which was never active. Lane 0 had left
       reset in the dropping state, so it discarded the whole payload of
       its first symbol before it took a descriptor: wrong samples on
       lines 0 to 3, no flag. At ``T`` = 2 the lane restarted a symbol
       late, and on the 12-line part traffic stopped for good.
     - high
     - A lane that is off in the first cycle after reset and has no record
       of the reset leaves the dropping state at once.
     - ``first_takeover``
   * - H7
     - Lane 3 waits at the first descriptor of block 1 while the other
       lanes take that block, and ``rst_n`` is pulsed with lane 3 off in
       the configuration adopted. At its return lane 3 took the owed block
       through a buffer, paired with the others' next block: ``MISMATCH``
       and every later block dropped.
     - high
     - The block record counts the tagged blocks that the lane has not
       begun (``block_owed``) besides the one that it is inside, and the
       lane discards that many blocks without a buffer.
     - ``off_reset_owed``
   * - H8
     - Lane 0 is off across a compute reset with symbol 3 open, its
       ``fr_pay_tlast`` word empty and held by the framer, and comes back
       at symbol 19, numbered 3 again. It took the stale word as symbol
       19's first bits: every sample of lines 0 to 3 wrong, no flag.
     - high
     - An open symbol is recorded at the reset, and such a lane drops
       through the next ``fr_pay_tlast`` word before it seeks its block 0's
       symbol.
     - ``off_reset_wrap``, ``off_reset_tlast`` at a gap of 16
   * - H9
     - The first mend of H8 put an open symbol in the payload record, so the
       lane resynchronized alone and sent zeros for up to seven symbols,
       five at a gap of 12 (``off_reset_tlast`` failed).
     - medium
     - A record of its own for an open symbol with no word held (the fix of
       H8 above), exact from the block 0 of the return.
     - ``off_reset_tlast`` (gaps 7, 9, 12, 16)
   * - H10
     - A second reset while a lane that came back still discards the rest
       of its cut block, with the other lanes already in a block tagged
       with it: the count kept one block, and the lane took the tagged
       block as its own.
     - high
     - The count adds the tagged blocks to what is left of the earlier
       count.
     - ``off_reset_again``
   * - H11
     - The compute domain enters reset at the edge that takes a block's
       first descriptor (counted as taken by the interface): the count
       missed that block. At an edge that takes a last descriptor, it
       counted a block that had ended.
     - medium
     - The count is taken as it stands after the edge.
     - ``off_reset_first_take``, ``off_reset_last_take``
   * - H12
     - A lane switched off at ``T`` by an ``APPLY`` pending at the reset,
       inside a block that no lane had started the next of: nothing counted
       the blocks before ``T`` that the framer might still offer, and the
       interface did not say whether it may. A first descriptor on offer at
       the reset cannot be withdrawn. A block that another lane took in the
       cycle before the reset was not yet tagged.
     - high
     - The interface states which blocks the framer must still offer (the
       rest of the lane's block, those that another lane had started, and
       otherwise one whose first descriptor was on offer) and that it
       offers no other. The count takes the tracker's tags after the edge
       and a first descriptor on offer that the lane does not take.
     - ``off_reset_offered`` (the first descriptor on offer); the untagged block of the cycle before the reset has no test
   * - H13
     - An ``APPLY`` that switches the lane off at a block that another lane
       had started reaches the compute side around the reset: the count
       kept the block under the old tag, though the framer then sends the
       lane no such block.
     - medium
     - The tags are taken as the tracker leaves them after the edge, a late
       adoption included, and the interface states that an ``APPLY`` after
       that edge changes none of the counted blocks.
     - no bench test: the bench cannot place an ``APPLY`` at that edge
   * - H14
     - Lanes that are active after a compute reset also read the count of
       cut blocks. With another lane inside the next block at the reset,
       they took that block 0 as cut off and restarted one symbol late, so
       the symbol was lost on every line; with that lane also active, a
       lane that had reached its own restart symbol went on before every
       lane had found its own.
     - high
     - Only a lane that is off when ``rst_n`` ends takes blocks as cut off.
       A lane active in the first cycle after reset reads its count as zero
       and clears it (releases 1.6, 1.3 and 1.4).
     - ``active_reset_cut``, ``active_reset_hold``
   * - H15
     - ``APPLY`` = 0x00007F01 (lane 1 off, ``T`` = 127, a number that no
       block carries) reaches the compute side in the cycle in which lane 1
       is granted its buffer while it waits at a block 0's first
       descriptor. The lane's compare of the offer with ``T`` was a cycle
       old and still held the previous ``T`` of 0, so the lane left at that
       block 0 and the change was adopted there: lines 4 to 7 sent as zeros
       from then on, ``APPLY`` read 0x00007F00.
     - high
     - The tracker marks the first cycle of a new ``T``
       (``target_moved``), and in it a lane neither leaves, joins nor
       takes a first descriptor on its compare (releases 1.7, 1.4 and
       1.5).
     - ``apply_on_grant``, ``apply_on_grant_steady``, ``apply_on_restart``,
       ``apply_on_first_start``; a lane switched on in that cycle has no
       test
