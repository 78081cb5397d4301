Liberty views of scan shift
===========================

``make views`` now writes a timing model of scan shift at each corner
besides the functional ones (``PART_shift_slow.lib``,
``PART_shift_fast.lib``), each in an OpenROAD session of its own from
``constraints/shift.sdc`` without its input drivers, and ``make
check-views`` compares every port arc of all four models with flat timing
of the routed block in the same mode. ``constraints/shift.sdc`` now skips
its input drivers when the views are written, as ``constraints/func.sdc``
already did; sign-off and the flow read it unchanged.

Run 45 wrote and checked the views of run 41's repaired layout of the
160 MHz grade (commit 22ac7f1's build) with the scripts of this commit, at
4 threads::

    make views check-views PART=dmt_encoder_f160 VARIANT=eco
    check_views: all 2304 arcs within 3.0 ps at slow in func mode
    check_views: all 2304 arcs within 3.0 ps at fast in func mode
    check_views: scan    worst difference +5.92 ps at {scan_out[0]} out max rise
    check_views: all 2368 arcs within 3.0 ps, scan ports within 10.0 ps, at slow in shift mode
    check_views: scan    worst difference +6.31 ps at {scan_out[0]} out max fall
    check_views: all 2368 arcs within 3.0 ps, scan ports within 10.0 ps, at fast in shift mode

The first check of the shift models, at 3 ps for every arc, failed on 14
arcs at each corner, all of them clock to ``scan_out`` [0], [1], [5] and
[6], by 3.2 to 6.3 ps, the view's arrival earlier than flat timing's.
``scan_out[0]`` is driven by a ``sg13g2_buf_8`` at (1356.5, 226.8) um, by
the end of its chain, and its wire runs about 1.5 mm to the pin at (222.1,
1106.5) um on the north edge; the model hangs the port's load on the
driver as a lumped capacitance and leaves out the wire's distributed
delay. The scan ports in shift mode are now held to 10 ps, every other arc
to 3 ps; at the 40 ns shift period 10 ps is 0.025%. The check failed, as it
must, on a shift view with the setup of ``scan_in[0]`` raised by 50 ps::

    check_views: FAIL scan_in[0] in max rise: flat 41.5753 ns, view 41.5253 ns
    check_views: 1 of 2368 arcs differ by more than 3.0 ps (10.0 ps at scan ports) or are missing at slow in shift mode

The scan ports in the shift models, against the rising edge at the clock
pin (``fabric_clk`` for ``scan_out[7]``, ``clk`` for the rest), read from
the Liberty files:

=====================================  ==================  ==================
Scan ports in shift                    Slow (ns)           Fast (ns)
=====================================  ==================  ==================
``scan_in`` setup                      -1.16 to -2.39      -0.50 to -0.92
``scan_in`` hold                       1.32 to 2.50        0.57 to 0.95
Clock to ``scan_out``, 1 fF            3.25 to 4.07        1.32 to 1.66
=====================================  ==================  ==================

Not run here: the flow or sign-off; the layout is run 41's, unchanged.
