Shallow gate trees, routed
==========================

This run laid out the frozen RTL on the freeze core with the flow of commit
2e31dc9, which builds each clock gate's own tree of ``sg13g2_buf_4`` before
the tree builder (run 09), and was routed to GDS. Only the timing group of
sign-off and the project's power script were run on it.

What the tools said
-------------------

::

    Gate trees: 163 gates, 741 buffers, 154 delay cells
    fabric_clk root delayed by 13 buffers: clk 3.270 ns, fabric_clk 3.270 ns at slow
    power_loads: idle     6.9% of full load (at most 15%)
    power_loads: quarter  39.6% of full load (at most 40%)
    POWER LOADS PASS
    fail setup/func/slow_1p08V_125C: -0.58727 ns (at least 0), u_reader.read_step[0]$_SDFF_PP0_/Q to
         u_order.u_sram/A_ADDR[5]; 12 of 9209 endpoints miss, by 4.513 ns in all
    fail slew/func/typ_1p20V_25C: 276.89 ps (at most 150), u_reader.block_lines[2]$_DFF_P_/CLK; 6 of 4386 pins over

Diagnosis
---------

The shallow trees cut the clock power ahead of the gates, and both power
targets are met on the routed layout. The fanout item of run 10 is gone. The
macros' clock pins now stand about 1.3 ns ahead of the register tree's mean
at the slow corner, as run 09 warned, so the order table's address, which
comes through the reader's fetch select, misses setup by 0.59 ns. The fix is
to give the macros' clock pins a group of their own with the delay of the
register groups. The slow clock edges at ``u_reader.block_lines`` remain.

Results
-------

======================================  ============  ============
figure                                  run 10        run 11
======================================  ============  ============
standard-cell power idle, % of full     16.2          6.9
standard-cell power quarter, % of full  47.8          39.6
full load, standard cells               59.16 mW      38.48 mW
setup WNS func, slow                    -0.101 ns     -0.587 ns
clock buffers over fanout 8             2             0
clock pins over 150 ps at typical       4             6
======================================  ============  ============

Not run on this layout: the other sign-off groups, the scan flush and the
four-state check.
