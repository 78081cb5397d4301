Run 59: releases 1.5, 1.2 and 1.3
=================================

``make signoff`` of commit cf5f2c3, the three parts side by side at 4
threads each, in a clean clone with an empty build folder. Global placement
of the 16-line and 12-line parts stopped in the spare-cell script (below),
so those two parts were built again from d363688, which mends that script,
with the same per-part targets of ``make signoff`` in a second clean clone.
Before their sign-off step both clones were moved to f5b1619, which adds one
bench test and changes nothing that the flow reads. The sources carry the second repair of the lanes
and the block tracker with the mend of faults H6 to H13 of the design
review (``REVISION`` 0x0105, 0x0102, 0x0183), and the bench with the tests
of every fault.

Attempts stopped before this run
--------------------------------

Three starts of the same run were stopped because the RTL changed under
them.

- f0b1508 and bd559f1: two readings of the mend found H9 to H13 (design
  review) before the flow reached routing.
- 289fea5 routed. The 12-line part met timing, but the lanes' new reset
  record missed setup on the other two, from the descriptor port through
  the count's adder into ``block_kept``::

      dmt_encoder_f160  eco: routed input: setup -0.495 ns, hold +0.098 ns
      g_lane[3].u_lane.block_kept[2]$_SDFF_PN0_/D   8.233   8.727   -0.495 (VIOLATED)
          fr_desc_tvalid[3] (in) ... _44400_/Y (sg13g2_nand3_1) ... block_kept[2]/D
      dmt_encoder       eco: routed input: setup -0.038 ns; round 1 -0.059 ns, did not improve

  9c0f096 works the count out for each outcome of the edge's descriptor
  handshake from registers, so the port only selects one of four counts.
  At the grade's placement of 9c0f096 the next path into ``block_kept``
  came from the precoder port's stall flop through the reader into the
  tracker's next state (-0.008 ns with ideal clocks); 36a6b0c takes the
  owed blocks from the tracker's current state, claims and starts, which
  is the same function because a buffer that completes has every lane of
  its tag begun. The bench passed all 12 lines on every part after each
  change, and ``make prove-main-valid`` passed.
- 36a6b0c (with the bench of fa97068, which changes nothing that the flow
  reads) went through the whole flow. The 16-line part met timing at
  routing (setup +0.399 ns, hold +0.089 ns) and gave SIGNOFF PASS with 29
  checks. The 12-line part gave SIGNOFF PASS with 29 checks, but its quarter
  load missed the specification's 40%::

      power_loads: idle     11.4% of full load (at most 15%)
      power_loads: quarter  40.4% of full load (at most 40%)
      power_loads: FAIL quarter: 40.4% of full load exceeds 40.0%

  Release 1.1 had 9.7% and 39.4% (run 51). The idle power rose by 0.57 mW,
  a constant offset, and the per-cell report showed the records of the
  second repair among the flops clocked in every cycle (``open_symbol``,
  ``block_kept``, ``kept``, ``open_kept``, ``awake``, ``settled``, about
  6 uW each at idle). The grade missed setup by the same route as before,
  now from the tracker's late adoption, with ``block_kept`` captured 0.8 ns
  early behind its always-enabled clock gate::

      dmt_encoder_f160  eco: routed input: setup -0.208 ns, hold +0.038 ns
      dmt_encoder_f160  eco: round 2 did not improve on eco_round_1.odb (-0.167 ns)
      g_lane[2].u_lane.block_kept[0]$_SDFF_PN0_/D   8.469   8.677   -0.208 (VIOLATED)
          clock network delay 3.472 at launch (u_tracker.pending_target[4]), 2.674 at capture

  cf5f2c3 puts ``block_kept`` on the ungated clock with its hold in the data
  path, clocks ``kept`` and ``open_kept`` only when they change, and moves
  ``settled`` to the restart clock. The run was stopped there.
- cf5f2c3 itself: synthesis put a buffer between the control reset's
  test-mode select and its inverter, and the spare-cell search stopped at
  buffers::

      Error: global_place.tcl, 78 spares: no reset net found after u_fabric_reset

  on the 16-line and 12-line parts (the grade's netlist was served). CI
  failed the same way. d363688 lets the search go on through each buffer
  tree; it returns the tree with most ``RESET_B`` pins, as before, so the
  grade's placement does not depend on the change (its rebuild at d363688
  was not run).

What the tools said
-------------------

::

    dmt_encoder       eco: routed input: setup +0.257 ns, hold +0.083 ns; targets met, no repair needed
    dmt_encoder       SIGNOFF PASS dmt_encoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    dmt_encoder       check_ties: 1 tie nets exceed 8 pins or 100 um (u_order.u_sram_3824 drives net3823: 8 pins, farthest 101.5 um)
    dmt_encoder_l12   eco: routed input: setup +0.412 ns, hold +0.102 ns; targets met, no repair needed
    dmt_encoder_l12   SIGNOFF FAIL dmt_encoder_l12 (not signed off): 28 passed; failed: parasitics
            fail slow_1p08V_125C: 1 of 25961 loaded nets have no or partial parasitics (unrouted or open?): net13655
    dmt_encoder_l12   power_loads: FAIL quarter: 40.4% of full load exceeds 40.0%
    dmt_encoder_f160  eco: routed input: setup -0.252 ns, hold +0.085 ns
    dmt_encoder_f160  eco: round 3 did not improve on eco_round_1.odb (-0.245 ns)
    dmt_encoder_f160  SIGNOFF FAIL dmt_encoder_f160 (not signed off): 28 passed; failed: slack

The 16-line part passed every sign-off check (bench 16 of 16, coverage,
mutants, gate simulation, equivalence, crossings, slack at every corner,
DRC, LVS, IR) and every project check but the tie check, by 1.5 um on one
net of the order table's SRAM. The 12-line part passed every check but
``parasitics``: one net, driven by a buffer that timing repair added, has
no or partial parasitics at every corner while routing, DRC and LVS pass;
its cause was not found in the time left. Its quarter load stays at 40.4%
after cf5f2c3 (12.133 mW against 12.138 mW before), so the saving from the
records' clocks is too small to matter, and the rest of the 0.5 mW rise
against release 1.1 lies in the clock tree and the other flops clocked in
every cycle. The grade's worst path is lane 3's payload FIFO clock-gate
enable, from the tracker's ``active_enable`` through the lane's restart
decision (``payload_decided``, ``seeking``, ``symbol_drop``, ``pop``),
against a gate clock 1.8 ns earlier than the launch; three ECO rounds did
not move it. The same class of path was the tightest of run 51 (+0.103 ns).

Before and after
----------------

=====================================  ==================  ==================  ==================
Figure (slow corner unless named)      16-line             12-line             160 MHz grade
=====================================  ==================  ==================  ==================
Setup WNS after ECO, ns                +0.257              +0.412              -0.245
Hold WNS, ns                           +0.081              +0.102              +0.085
Sign-off                               PASS (29)           FAIL (parasitics)   FAIL (slack)
Idle, quarter (% of full load)         8.9, 37.3           11.0, 40.4          8.6, 37.4
Flops behind clock gates               96.5%               96.3%               96.5%
Run 51, setup / hold, ns               +0.230 / +0.059     +0.349 / +0.150     +0.098 / +0.161
Run 51, idle, quarter                  7.8, 36.5           9.7, 39.4           7.8, 36.8
=====================================  ==================  ==================  ==================

Throughput (539.8, 404.9, 616.9 M line-tones/s) and the lane and block
latencies (7 and 8 cycles) are unchanged. The reset clears that ``make
reset-clear-timing`` judges meet at both corners on all three parts.

What failed or was not checked
------------------------------

No part is signed off by this run, so the releases stay those of run 51.
The open items stand in ``signoff/pending`` with their figures. The GDS
digests of run 59 were not recorded as releases. The grade's layout was
built at cf5f2c3 and not again at d363688. ``off_reset_fresh_takeover``
(f5b1619 to 45a9962) joined the bench after the sign-off runs; the bench of
45a9962 passes its 12 lines on every part in ``signoff run --only
design,bench`` and in CI. A lane that ran before both resets and is
switched on beside running lanes after them failed a trial of that test
(``off_reset_fresh``, on no bench line): its bank writes from slot 2 of its
first block did not match. Whether the RTL or the bench is at fault was not
found.
