Routing with Metal5 parasitics and repair margins
=================================================

This run took the RTL with the finished read side (and the lane on/off fix)
from synthesis to GDS on the trial core, with the fixes of run 07: Metal5 at
1.7e-4 pF/um in the flow's parasitics, 20% margins on slew and capacitance,
and a hold margin of 0.15 ns at global routing. Sign-off's timing group was
run on the result (``signoff run ... --only timing``).

What the tools said
-------------------

::

    [INFO GRT-0096] Final congestion report: ... Total ... 0 /  0 /  0
    final | ... | 0.052 | ... | pc_data[1]
    final |       0 |     697 |            0 |    +1.3% |   0.137 |   0.000 | u_port.stall$_DFF_PN0_/D
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

    FAIL  electrical   17 of 20 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_lane[1].u_bank.u_sram/B_DOUT[0] 66.24 fF (at most 64)
    FAIL  slack        34 of 40 items passed
            fail hold/func/fast_1p32V_m40C: -0.013805 ns, g_lane[0].u_lane.address1[1]$_DFF_P_/Q to g_lane[0].u_lane.block_synced$_DFFE_PN0P_/SCD; 3 of 9207 endpoints miss
            fail output_hold/shift/slow_1p08V_125C: -1.746 ns, u_port.pc_valid$_DFFE_PN0P_/Q to pc_valid; 158 of 214 endpoints miss
    PASS  clocks       16 of 16 items passed

Diagnosis
---------

The order table's enable path and the long read-address nets now meet their
setup and slew limits, so the parasitics change found its target. Three scan
links still miss hold by 14 ps at the fast corner. Two read-data pins of the
banks carry 2 fF more than the macro allows, on the wire to their capture
registers. The shift-mode output hold of the precoder bus is unchanged.

Results
-------

==============================  ==============  ==============
figure                          run 07          this run
==============================  ==============  ==============
setup WNS func, slow            -1.088 ns       +0.134 ns
hold WNS func, slow / fast      -0.154 / -0.130 +0.076 / -0.014 ns
hold WNS shift, slow            -1.617 ns       -1.746 ns
slew pins over, slow            22              0
capacitance pins over, slow     4               2
output register insertion       0.71-1.30 ns    0.57-1.10 ns
``clk`` mean arrival, slow      2.921 ns        2.958 ns
port register skew, slow        0.316 ns        0.359 ns
clock pin slew, typical         126 ps          125 ps
hold buffers at global routing  2               697
cells, cell area                34,120, 607,427 34,674, 618,763 um2
wire length                     1,594,159 um    1,596,637 um
==============================  ==============  ==============

The output register insertion and the mean arrival are from the project's
clock report and sign-off on extracted parasitics. The layout predates the
RTL freeze (the reset-time clock gate change) and the freeze core, so the
other sign-off groups were not run on it.
