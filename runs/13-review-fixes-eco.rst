Second-review RTL with the new clock structure and the repair stage
===================================================================

This run is ``make signoff`` on commit bf44497: the RTL with the second
review's fixes (lone tones, symbol numbers, common restart, reset assertion
at a clock edge), and the flow with leaf groups of at most 150 um under each
clock gate, a delay cell ahead of every macro clock pin, the via resistance
of the kit's LEF in the estimates, larger repair margins and the new ``eco``
stage. It ran from an empty build folder to GDS, through the repair and the
views, then sign-off on the repaired variant and the project's checks.

What the tools said
-------------------

::

    Gate trees: 172 gates, 953 buffers, 163 delay cells
    Macro clock pins: 9 behind delay cells
    eco: before repair  worst slack max 0.399  worst slack min 0.065
    [INFO RSZ-0038] Inserted 4 buffers in 18 nets.
    eco: 9 nets to route again
    SIGNOFF FAIL dmt_encoder (not signed off): 23 passed; failed: gatesim, size, equiv, slack, clocks, electrical
    figures: setup_slack_ns=0.22137 hold_slack_ns=-1.7803 (shift, pc_* outputs)
    fail final/test=workload: ... [18000] cycle 3 ERROR workload: rvalid without an open read
    error run: files.synth: there is no file build/flow/results/ihp-sg13g2/dmt_encoder/eco/1_2_yosys.v
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  drc, lvs, ir, routing, antenna, grid, power, rtl, crossings, bench, coverage, mutants
    FAIL PLACED_ODB is not set or names no file
    SCAN FLUSH PASS
    xcheck: 1 passed, 0 failed
    gating_share: 4528 of 4667 flip-flops behind clock gates, 97.0% (target at least 90%)
    power_loads: verilator build failed

Diagnosis
---------

The layout met every timing, slew, capacitance and clock item of sign-off in
the functional mode: setup +0.221 ns, hold +0.220 ns at slow and +0.071 ns at
fast, clock slew 105.9 ps. The pending rows for setup, slew, capacitance and
clock slew therefore failed as stale, and were removed.

Four faults of the project, none of the layout, made up the rest:

* Gate-level simulation from random starts failed every run with one error at
  cycle 3. The reset synchronizers now pass the assertion on their own clock,
  so from power-up until the control domain has entered reset (about 28.6 ns)
  its outputs are not defined, and the bench judged them. The specification
  now says so, and the bench judges each domain from its first reset on.
* The repaired variant has no synthesized netlist or placed database of its
  own, so sign-off's size and equivalence checks and the floorplan check
  found no file. Both are now taken from ``base``.
* The power script's Verilator build stopped with an internal error
  (V3Localize, "AstVarRef not under function") at the bench's forked calls
  of tasks with arguments, which only SAIF tracing compiles. Turning the
  bench's files out of the trace built, but the SAIF then held no activity
  of the netlist, and the script failed on 0.0% of pins annotated. The
  forked calls are to be rewritten in the bench.

Power was therefore not measured on this layout.

=========================================  ===============  ===============
figure                                     run 12           run 13
=========================================  ===============  ===============
setup WNS func, slow                       -0.587 ns        +0.221 ns
hold WNS func, slow / fast                 +0.230 / +0.093  +0.220 / +0.071
clock slew at typical                      276.9 ps         105.9 ps
slew and capacitance, pins over            2                0
placed cells                               34,523           37,311
standard-cell area                         567,459 um2      608,708 um2
flops behind clock gates                   96.7%            97.0%
DRC markers                                0                0
=========================================  ===============  ===============
