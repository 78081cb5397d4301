160 MHz grade: routed trial and the configuration's launch clock
================================================================

The placement of run 37 was taken through the flow to a routed, filled and
extracted database (``make final PART=dmt_encoder_f160``, 8 threads,
variant ``base``). A second variant, ``skew``, was started from the same
placement with one change to the clock plan and judged after the tree and
at global route (4 threads). A reviewer read the grade's specification,
floorplan and budgets beside these runs (design review G6 to G10).

What the tools said
-------------------

The routed ``base`` variant, timed at each corner on its own extraction
(``flow/corner_timing.tcl``)::

    max_delay/setup group clk
    g_lane[3].u_lane.u_payload.u_fifo_gate0.u_cell/GATE (sg13g2_slgcp_1)    7.430    7.733   -0.303 (VIOLATED)
    g_lane[3].u_lane.u_payload.u_fifo_gate1.u_cell/GATE (sg13g2_slgcp_1)    7.435    7.702   -0.267 (VIOLATED)
    g_lane[2].u_lane.u_payload.u_fifo_gate1.u_cell/GATE (sg13g2_slgcp_1)    7.510    7.663   -0.153 (VIOLATED)

with a TNS of -1.089 ns at slow, hold +0.284 ns at slow and +0.083 ns at
fast, and no routing violation left. At global route the flow's repair had
stopped at -0.672 ns on the same gates, with 113 endpoints under its
margin.

Diagnosis
---------

Every failing endpoint is a lane's payload gate enable, and every failing
path starts at a register of the applied configuration (``cfg_valid``,
``cfg_showtime``, ``cfg_lane_mode``) in the north band. The lanes read
those registers through the block tracker's adoption of the configuration
in the first cycle after a compute reset (``fresh ? cfg : current``), then
through the lane's checks of its lines, some 15 gates across the die. The
registers hang behind the apply gate and its delay cell and were clocked at
3.45 ns at slow, while a payload gate, a first-level gate on the main tree,
is clocked at 1.81 ns. An enable therefore had about 4.4 ns, not a period.

Fix
---

The apply gate's registers get no delay cell (``flow/gate_trees.tcl``), as
the precoder output register's gates already had none, so they launch
about 0.68 ns earlier at slow. They are not port registers, and their own
inputs come from ``fabric_clk`` registers of the write path, whose hold
only gains from the earlier capture.

Results
-------

Worst setup slack by class at the slow corner (ns):

=====================  ==============  ==============  ==============  ==============
Class                  ``base`` tree   ``base`` route  ``skew`` tree   ``skew`` route
                                       (global)                        (global)
=====================  ==============  ==============  ==============  ==============
Bit extractor          -0.062          -0.593          +0.246          -0.018
Lane control           +0.396          -0.282          +0.396          +0.349
Multiply and round     +0.029          +0.240          +0.029          +0.240
Precoder outputs       +0.104          +0.184          +0.104          +0.168
``pc_ready``           +0.234          +0.312          +0.233          +0.327
Bank and order read    +0.736          +0.647          +0.732          +0.636
Read side              +0.506          +0.524          +0.477          +0.538
=====================  ==============  ==============  ==============  ==============

At global route the ``skew`` variant had one endpoint below zero, lane 3's
payload gate at -0.018 ns, against 30 for ``base``, and no overflow (Metal2
47%, Metal3 46%). The routed ``base`` variant gives the precoder outputs
+0.278 ns at slow on its extraction (``pc_tone`` [0]), so the early branch
as built (0.48 to 1.09 ns after the tree) holds the 1.98 ns window (review
G7). ``make check-chip-feed PART=dmt_encoder_f160`` on the routed ``base``
database matched the committed feed points, which are release 1.3's.

Not run here: the post-route repair and sign-off of either variant. The
change went into the clean ``make signoff`` of the next run.
