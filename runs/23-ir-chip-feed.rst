IR drop at the chip's TopMetal2 feed
====================================

Run 20 signed off the static IR drop with each rail fed over its 32
TopMetal1 straps along their whole length. The chip will feed the block
only where its TopMetal2 grid crosses those straps, through TopVia2. This
run measures the drop at that feed, on the repaired layout of run 20
(``eco/6_final.odb``, the database that run 20 signed off), and makes the
sign-off configuration feed the block the same way.

Setup
-----

The grid asked of the chip is 10 um straps at 100.8 um per net, ``VDD`` and
``VSS`` alternating every 50.4 um, derived from the kit's TopMetal2 and
TopVia2 rules in Chertan-DMTE integration, section Power. ``scripts/chip_feed.tcl`` (``make
chip-feed``) finds the vertical TopMetal1 straps of each net in the final
database and writes a feed point at the centre of every crossing where the
whole TopMetal2 strap lies over the TopMetal1 strap. The points go to
``power.sources`` of the sign-off configuration. Sign-off's own power and IR
checks then ran on the database with:

::

    signoff run CONFIG --only power,ir -D variant=eco --out DIR -j 2 -v

CONFIG was a copy of ``signoff/dmt_encoder.toml`` that included each list of
points in turn. The chip places its grid in y, so two alignments were
measured, with the lowest ``VDD`` strap at 25.2 um and at 75.6 um. A grid
four times coarser (403.2 um per net) was run once to see that the check
follows the feed. The straps fed along their length were run again on the
same database for a like comparison.

What the tools said
-------------------

::

    chip_feed: VDD has 32 TopMetal1 straps
    chip_feed: VSS has 32 TopMetal1 straps
    chip_feed: VDD has 352 crossings
    chip_feed: VSS has 320 crossings
    CHIP FEED PASS
    PASS  power        4 of 4 items passed, 158 s
            pass total: 66.07 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed, 289 s
            pass drop/VSS: 0.079333 % (at most 3), 0.952 mV at rebuffer16778 (1621.88, 581.907)
            pass drop/VDD: 0.052083 % (at most 3), 0.625 mV at g_lane_2__u_lane_u_stage3_gate_u_cell_buffer_0_1 (422.38, 314.231)
            note: static, with ideal supplies: VSS at the 320 points of power.sources; VDD at the 352 points of power.sources
    [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off read every point. Its note counts them, its script for each net
(``ir/VDD.tcl``, ``ir/VSS.tcl``) holds one source box per point, and the
solver reported no source without a node. Each point becomes a 3.2 um
square on the strap, and sign-off stretches a square that covers no node of
the solver along the strap to the nearest one.

Results
-------

Drop at full-load power (66.07 mW), as sign-off reports it per rail.

=====================================  =================  =================
Feed                                   ``VDD``            ``VSS``
=====================================  =================  =================
Every strap along its whole length     0.0495%, 0.594 mV  0.0778%, 0.933 mV
Grid, lowest ``VDD`` strap at 25.2 um  0.0507%, 0.608 mV  0.0778%, 0.933 mV
Grid, lowest ``VDD`` strap at 75.6 um  0.0521%, 0.625 mV  0.0793%, 0.952 mV
Coarse grid, 403.2 um per net          0.0750%, 0.900 mV  0.0866%, 1.04 mV
=====================================  =================  =================

The worst drop at the chip's feed is 0.079% (0.952 mV) on ``VSS``, a sixth
of the block's 0.5% share in the integration notes, so the asked grid
stands and no finer one is needed. The worst cells are the same in every
row. The worst ``VSS`` cell sits 31 um east of the last ``VSS`` strap, where
the current runs along Metal1 rails, and at the first alignment a crossing
lies 2.3 um from its row, which is why that figure equals the strap feed.
Even the coarse grid adds only 0.3 mV, so the drop lies in the rails and
lower vias, not in the TopMetal1 straps.

Sign-off configuration
----------------------

``signoff/dmt_encoder.toml`` now includes ``signoff/dmt_encoder.feed.toml``,
the points of the second alignment, which gave the larger drop on both
rails. The committed configuration, run with ``--only grid,power,ir``,
passed the grid check and gave the same figures. The
feed at the chip's crossings is the one the block will see, the strap feed
was the most favourable case, and the check costs about 50 s more (289 s
against 241 s). The IR figures are not among those that runs/signoff.csv
records, so the record check is not affected. A point that lies on no wire
stops the check: with one point moved 3 um off its strap, sign-off gave

::

    ERROR ir           1 of 2 items passed, 218 s
            error drop/VDD: power.sources: ['TopMetal1', 50.16, 75.6] lies on no wire of VDD
    SIGNOFF FAIL dmt_encoder (not signed off): 1 passed; failed: ir; ...

Because the points follow the straps of ``flow/pdn.tcl`` and the outline,
``make signoff-checks`` now writes them again from the final database and
fails when they differ from the committed file (``make check-chip-feed``).
With one coordinate changed by 0.1 um it printed
``check-chip-feed: FAIL signoff/dmt_encoder.feed.toml differs, run make
chip-feed``.

Not checked
-----------

- The drop in the chip's TopMetal2 grid and TopVia2 arrays is estimated in
  the integration notes, not measured, and belongs to the chip's 2.5%.
- Each crossing is fed as a 3.2 um square at its centre, not over the whole
  3.2 by 10 um via array, which is slightly pessimistic.
- Only two alignments of the grid were measured.
- Current density, dynamic drop and power at the idle and quarter loads were
  not checked.
- No full sign-off run was made with the new configuration, only its grid,
  power and IR checks.
