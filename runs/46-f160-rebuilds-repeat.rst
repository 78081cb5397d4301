160 MHz grade: two builds of one commit give one layout
=======================================================

Runs 46 and 47 built commit 7cd2b1f, which removes the clock tree step's
rebuffer chains in name order (run 44), twice, each in a clean clone with
an empty build folder at 8 threads, side by side:

===  ==========================================  =====================================
Run  Command                                     End
===  ==========================================  =====================================
46   ``make signoff NUM_CORES=8``                flow to the repaired layout, views,
                                                 then sign-off, ended by a machine
                                                 restart
47   ``make place final eco``                    repaired layout
     ``PART=dmt_encoder_f160``
===  ==========================================  =====================================

Both repairs read the same routed timing and left the layout as it was::

    eco: routed input: setup +0.103 ns, hold +0.065 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    gds_digest: 218ac261cbdf1b21b4c6c8454d82d2a56ed64fa308afcde654947e76ac6fcc19

The two GDS digests with the stream's dates zeroed are equal, and so are
``4_1_cts.odb`` and ``5_2_route.odb`` byte for byte. ``5_1_grt.odb``
differs by 52 bytes that are in neither its DEF nor the route guides, and
the detailed routes that follow are equal, so this difference has no
effect on the layout.

The digest is recorded in ``eco/dmt_encoder_f160_release_1_1.gds.sha256``,
and ``make check-release-f160-1.1`` holds a build's repaired GDS to it. It
passed on run 47's build and failed, as it must, on run 44's GDS
(``7924112c...``).

What was not finished
---------------------

Run 46's sign-off had passed 27 of its checks on this layout (lock through
mutants, lvs and ir among them) when the machine restarted. The restart
ended the run and cleared both build folders, so drc, goals, record and
the project's checks of run 46 were not judged, and neither build can be
read again. The grade's release 1.1 is signed off by run 48, a new
``make signoff`` of the same flow.
