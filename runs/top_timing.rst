=======================================
Run Record: Top Placement Timing Closed
=======================================

1. Cause
========

The top's first placement (commit b5d0a0e) missed setup by 404.4 ps at the
slow corner, and by 282.9 ps after its clock tree. Two groups of paths made
up the miss, as the clock-tree report of that run showed:

.. code-block:: text

   u_scan_control.wait_count[0]$_SDFF_PP0_/D       -207.36 (VIOLATED)
   u_input.s_axis_tready$_SDFF_PN0_/D              -185.34 (VIOLATED)
   u_register_block.u_counters.increment[24]/D     -178.78 (VIOLATED)
   u_scan_control.end_request$_SDFF_PN0_/D         -174.90 (VIOLATED)
   u_input.u_hold.g_entry[0].u_gate.u_icg/ENA      -169.77 (VIOLATED)

The first group started at s_axis_tvalid, s_axis_tlast and s_axis_tkeep,
which arrive 420 ps into the cycle, and ran through seven levels of the scan
control's next-state logic, the lane qualification and the hold queue's
clock-gate enables. The second started at the core reset synchronizer in the
west block and crossed the AHB block through six wire buffers (about 900 ps)
to the synchronous reset of the counters' 1,000 flops.

2. Fix
======

Commit 468a69e registers the input beat before any logic decides on it. The
input register loads whenever s_axis_tready is high, so its clock gate is
enabled from a register, and each lane's tkeep is reduced to a full and a
partial flag on the way in. The hold queue grew from two to three entries to
keep the full input rate with the extra cycle. The port's tlast reaches the
ready register through two gates, so ready still falls in the cycle after a
tlast beat, and a pending clear first closes the input before the walk starts.
The counters take the core reset through a register beside them.

All 12 sign-off bench runs pass on this RTL, and the workload run still
prints FIGURE rows_per_cycle 3.28 (sign-off run bench3).

3. Result
=========

The table compares the two runs at the slow corner (setup) and the fast
corner (hold), from the flow's own reports with placement wire estimates.
Both runs used the same preliminary partition views.

==================  ==============  ==============  ==============  ==============
Stage               Setup before    Setup after     Hold before     Hold after
==================  ==============  ==============  ==============  ==============
Placement           -404.4          -39.0           +0.9            -0.8
Clock tree          -282.9          -6.3            +9.5            +7.3
==================  ==============  ==============  ==============  ==============

After the fix the worst placed paths run from hash stage 2 into bank 0's skid
queue entries (-39.0 ps), within the 47 ps bar. The top's own cells number
43,078 at placement (7,429.7 um2).
