16-line part: releases rebuilt, sources judged against release 1.3
==================================================================

With the 16-line part's sources now carrying release 1.3's function and
shared with the 12-line part, these runs checked that the 16-line releases
still rebuild from their own commits and that the sources here are release
1.3's function, on commit 95f6cc8 (whose flow and sources are those of run
35's commit 3a0edc2).

Releases rebuilt
----------------

``make release-1.3`` archived commit 0b480c4 into ``build/release-1.3`` and
ran that commit's own targets: release 1.2 rebuilt inside it from commit
dac5c69, the patch checked against the rebuilt netlist, the release 1.3 RTL
synthesized, and the metal-only change made. ``make release-1.2`` built
release 1.2 on its own in ``build/release-1.2``. Both run at 8 threads::

    check-base-1.2: GDS digest equals release 1.2's
    check-meco-connections: eco/meco_connections.tcl matches release 1.2's netlist
    check-release-1.3: GDS digest equals release 1.3's
    check-release-1.2: GDS digest equals release 1.2's

The first try of ``make release-1.3`` stopped at once, because the archived
tree is no git repository and its own ``git archive`` of release 1.2 found
none::

    fatal: not a git repository (or any of the parent directories): .git

The target now gives the archived tree this repository's ``GIT_DIR``.

Sources against release 1.3
---------------------------

``signoff/dmt_encoder.toml`` now judges the sources here against the
rebuilt release 1.3 layout: ``rtl`` proves the RTL against release 1.3's
synthesized netlist, ``gatesim`` runs this bench (with its new
``order_lines`` case) on release 1.3's netlist, and ``frozen`` holds the
layout to release 1.2's as in run 31. The first run passed every check but
``record``::

    PASS  equiv        6 of 6 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 401 s
    PASS  rtl          6 of 6 items passed, 411 s
    PASS  frozen       11 of 11 items passed, 149 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1548, recorded as 1542 (within 0.02)
    SIGNOFF FAIL dmt_encoder (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The row ``dmt_encoder`` of ``runs/signoff.csv`` held release 1.2's figures,
and release 1.3 adds six excepted endpoints (its row ``dmt_encoder-meco``
reads 1548). The configuration now describes release 1.3's layout, so it
was run again with ``--record``, which wrote release 1.3's figures under
``dmt_encoder``.

The second run gave::

    PASS  rtl          6 of 6 items passed, 263 s
    PASS  drc          3 of 3 items passed, 989 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmt_encoder: 30 passed; not applicable: rebuilt, levels, faults, record

So the 16-line sources here pass every sign-off check against release 1.3's
netlist and layout, beside the RTL-to-RTL proof of ``make
check-release-source`` in run 35.

``signoff run signoff/dmt_encoder.toml --release`` on the same builds then
gave::

    SIGNOFF PASS dmt_encoder: 31 passed; not applicable: rebuilt, levels, faults
