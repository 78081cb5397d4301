Run 63: the first mend of an APPLY adopted before T
===================================================

``make signoff`` of commit 8b95f87 in a clean clone, the three parts side by
side at 4 threads each. The commit mends the adoption of an ``APPLY`` at a
waiting lane's grant (design review H15) with a register in every lane that
keeps the ``pending_target`` its offer was compared with, seven flops under
the lane's look gate beside ``offer_target``, ``offer_zero`` and
``offer_symbol``.

What failed
-----------

The 12-line part stopped in the clock tree stage, in the flow's own step
that delays port registers which arrive early::

    Error: cts.tcl, 90 post_cts: g_lane[0].u_lane.offer_target$_DFF_PN0_ is 0.330 ns late and has no delay cell behind its gate

``offer_target`` is a port register, since its input is the compare of
``fr_desc_tdata`` with the target. The step delays such registers when the
tree clocks them early, and takes the delay cell out of a branch that the
tree clocks more than 0.3 ns after the mean. With the seven new flops
behind the look gate, lane 0's offer registers arrived 0.330 ns after the
mean of the port registers, and their branch had no delay cell to take
out. Why the larger gate group came out late was not traced further. The
run was stopped there, and the 16-line part and the grade with it.

Fix
---

The tracker now marks the first cycle of a new ``T`` with one register,
``target_moved``, and each lane acts on its compare only while it is low
(d63143f). A lane loads its offer fields at every edge at which a
descriptor waits, so the flag says exactly when the compare's ``T`` is no
longer pending. The look gates keep their own registers, and one flop
replaces the 28 of the four lanes. Run 64 builds it, and its 12-line part
passed the clock tree stage.
