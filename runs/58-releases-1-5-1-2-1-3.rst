Run 58: first layouts of releases 1.5, 1.2 and 1.3
==================================================

``make signoff`` in a clean clone of commit 797059f, the three parts side
by side at 4 threads each. The sources carry the repair of the payload
realignment, the return of a lane that was off across a compute reset and
the close order of two open blocks (``REVISION`` 0x0105, 0x0102, 0x0183).
Run 56 (11edfd2) and run 57 (77be016) were stopped early, because reviews
of those sources found faults (design review, H1 to H5) that changed the
RTL; run 57 also showed the grade's placer buffering a bank read net,
mended in 8735d5a before run 58.

What the tools said
-------------------

::

    dmt_encoder       eco: routed input: setup +0.310 ns, hold +0.040 ns, 0 slew, capacitance, fanout and antenna misses
    dmt_encoder_l12   eco: routed input: setup +0.301 ns, hold +0.115 ns
    dmt_encoder_f160  eco: routed input: setup -0.086 ns, hold +0.053 ns
    dmt_encoder_f160  eco: round 1: setup +0.066 ns, hold +0.053 ns, 0 slew, capacitance, fanout and antenna misses
    SIGNOFF FAIL dmt_encoder (not signed off): 28 passed; failed: design
    SIGNOFF FAIL dmt_encoder_l12 (not signed off): 28 passed; failed: design
            fail bench/runs: 13 runs (at most 12)
    Error: path_classes.tcl, 122 path_classes: 4 macros found, not 5

Every sign-off check but ``design`` passed on the 16-line and 12-line
parts, among them bench, coverage, mutants, gate simulation, equivalence,
crossings, slack at every corner, DRC, LVS and IR. ``design`` failed on the
bench's 13 runs, one more than sign-off takes; 9b50dd4 moves the extra
test onto line 5, and all three parts pass their 12 lines there (16 of 16
bench items each). The 12-line part's ``make path-classes`` stopped on a
script that expected five macros; the script now takes the part's count.
The grade's sign-off had not ended when the run was stopped at the end of
the working session, and the project checks after ``path-classes`` did not
run on any part.

None of the three parts is signed off by this run. The next ``make
signoff`` from 9b50dd4 or later, whose RTL, flow and constraints equal
797059f's, is the sign-off of these releases.
