Path classes from committed files, and the kit's extra DRC rules
==================================================================

Run 43 read run 41's build of the 160 MHz grade again (commit 22ac7f1, its
placed, tree and repaired routed databases and sign-off reports); no layout
was made.

Path classes
------------

The specification's table of the worst path of each class had come from a
script that was not kept. ``scripts/path_classes.tcl`` now writes it, and
``make path-classes`` runs it on the placed, tree and routed databases (it
is part of ``make signoff``). At 4 threads on run 41's databases::

    make path-classes PART=dmt_encoder_f160 VARIANT=eco   (47 s)

=============================================  =========  =========  =========
Class                                          Placement  Tree       Routed
=============================================  =========  =========  =========
Bank and order read                            +0.166     +0.689     +0.563
``pc_ready``                                   +0.233     +0.192     +0.223
Precoder outputs                               +0.986     +0.093     +0.275
Multiply and round                             -0.048     +0.371     +0.705
Trellis state                                  +2.155     +1.770     +1.799
Bit extractor                                  +0.028     -0.049     +0.065
QAM mapper                                     +1.677     +1.471     +1.399
Read side (reorder select, output register)    +0.263     +0.042     +0.477
Lane control                                   +0.184     +0.244     +0.442
Control                                        +0.243     +0.260     +0.556
Bank and order write (into the macros)         +1.235     +0.504     +0.891
Other (ports and the rest)                     +0.617     +0.130     +0.243
=============================================  =========  =========  =========

The routed column equals sign-off's: the routed worst path, +0.065 ns from
``u_tracker.fresh`` to lane 2's payload gate enable, is sign-off's worst
setup slack of run 41, and the same script on sign-off's own slow
extraction gave the same table. The placement and tree columns are timed
on the flow's corner-scaled estimate (``flow/parasitics.tcl``), which the
placement's repair uses. The specification's earlier table, and the class
tables of runs 37 and 38, were timed on the platform's nominal estimate
(``setRC.tcl``): with that estimate this script reproduces the earlier
placement column to the picosecond (bank read +0.168, multiply +0.210, bit
extractor +0.216), so the two differ by the estimate alone, up to about
0.3 ns on the same paths. The placement report (``flow/report_place.tcl``)
had the same fault and now uses the flow's estimate: run 41's placement
reads WNS -0.048 ns on it, against +0.168 ns on the platform's, still
inside the trial's bound of -0.31 ns. The earlier table's QAM mapper
figure, +1.170 routed, came from a class drawn wider than the mapper's own
registers; the committed class gives +1.399.

The check that the worst path of all falls in a class failed, as it must,
with the bit extractor's class left out (``SKIP_CLASS=extractor``)::

    path_classes: FAIL the worst path of all (0.064514) is not the worst of the classes (0.222646)

The kit's extra DRC rules
-------------------------

The records of runs 26 to 41 and the README listed the kit's extra DRC
rules as not run. The sign-off reports still in the build folders of runs
31, 35 and 41 show otherwise: each ``make signoff``, which runs sign-off
without ``--release``, ran the main and the extra rules, 862 KLayout rules,
with 0 markers (release 1.3 on its rebuilt release 1.2, the 12-line part's
release 1.0, the grade's release 1.0). Only the ``--release`` runs left the
extra rules out (590 rules), as sign-off does for a release of over 10,000
cells. Runs 26 and 28's reports are gone, so for them it is not known.

A configuration with ``[decks] extra_rules = true`` runs them at a release
too. On run 41's repaired GDS, ``signoff run ... --only drc`` with it passed
in 910 s at 4 threads: 862 rules, 0 markers, the GDS equal to the database
(no shape missing, no cell differing); density was not checked, and the
SRAMs are the kit's black boxes. ``signoff/dmt_encoder_f160.toml`` now sets
it, so that the grade's ``--release`` runs the extra rules as well.

Correction (run 48): ``[decks] extra_rules = true`` does not bring the
extra rules into a release. A ``--release`` of over 10,000 cells leaves
them out whatever the setting says (sign-off's help on decks), and run
48's ``--release`` with it ran 590 rules; set to false, it would leave
them out of every run. The ``--only drc`` run above ran the
862 rules because it was not a release. The extra rules are judged by the
plain ``make signoff`` run, 862 rules with 0 markers in runs 41 and 48.
