Released parts rebuilt beside the grade's release 1.1
=====================================================

As in run 42, the released parts were rebuilt from their own commits
beside the grade's run 48, each in a clean clone of commit 7cd6b87 with
an empty build folder, the two side by side at 8 threads::

    make release-1.3
    check-base-1.2: GDS digest equals release 1.2's
    check-release-1.3: GDS digest equals release 1.3's
    make release-l12-1.0
    check-release-l12-1.0: GDS digest equals the 12-line part's release 1.0

Release 1.2's repair read setup +0.369 ns and hold +0.105 ns on its routed
input and changed nothing, and the metal-only change used 12 spares and
routed 33 nets again, as in release 1.3's own run 31.

Then the 16-line configuration, which judges main's sources against the
rebuilt release 1.3, at 8 threads::

    signoff run signoff/dmt_encoder.toml -j 8 --out build/signoff-l16
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmt_encoder: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/dmt_encoder.toml -j 8 --release --out build/signoff-l16-release
    SIGNOFF PASS dmt_encoder: 31 passed; not applicable: rebuilt, levels, faults

On the rebuilt release 1.3 (setup +0.369 ns, hold +0.077 ns, 32,475
placed cells, as recorded), the first run's drc ran the main and the extra
rules, 862 KLayout rules, and the release's the main rules alone, 590, both
with 0 markers.

The releases are built from their own commits, so the flow changes made
for the grade after run 42 do not reach them. The RTL that the 16-line
configuration checks has not changed since run 42.
