Released parts rebuilt beside the 160 MHz grade
================================================

The grade's changes to the shared flow scripts (the configuration's launch
clock, the lock-up latches' leaf buffers, the tie margin, the spare rules)
would move the 12-line part's layout if it were rebuilt from this flow, so
its release 1.0 is now rebuilt from its own commit, as the 16-line releases
are. Beside the grade's runs, in the project's build folder (8 threads):

::

    make release-1.3
    check-release-1.3: GDS digest equals release 1.3's
    make release-l12-1.0
    check-release-l12-1.0: GDS digest equals the 12-line part's release 1.0

Then the 16-line configuration, which judges these sources against the
rebuilt release 1.3, at 4 threads::

    signoff run signoff/dmt_encoder.toml
    SIGNOFF PASS dmt_encoder: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/dmt_encoder.toml --release
    SIGNOFF PASS dmt_encoder: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` among the checks passed, so the 16-line part's figures
stand as release 1.3 recorded them. The sources now carry the grade's
parameter and a constraint file whose budgets are shares of the period;
at 7.142 ns every value equals the old one, and the sign-off of the
16-line configuration shows it.

The 12-line proof of ``make check-release-source`` is new. It was seen to
fail on a copy of the sources with the 12-line top's ``REVISION`` set to
0x0101: ``ERROR: Found 3 unproven $equiv cells in 'equiv_status -assert'``.

Not run here: release 1.2's own rebuild, which ``make release-1.3`` does
inside its tree.
