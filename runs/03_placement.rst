.. ============================================================================
.. 03_placement.rst -- placed and repaired design
.. ============================================================================

=====================================
Run 03: placement and repair
=====================================

``make repair`` on the run 01 netlist with the legalization fix of run 02
(commit 9e7a6bd), 8 threads. The floorplan gives a die of 201.960 x
151.470 um (4:3) and a core of 197.64 x 147.15 um, with 51.90% utilization
of cells and macros at the first floorplan (5,295.8 um2 of cells and
9,799.4 um2 of macros).

The results are listed in the following table.

================================ ==================
Figure                           Value
================================ ==================
Worst setup slack, SS, ``func``  +18.9 ps
Setup TNS, SS, ``func``          0 ps
Worst hold slack, FF (ideal)     -14.3 ps
Cells after repair               37,947
SLVT share                       12.7%
Utilization after repair         54.3%
Scan chains                      16 of 408 flops, 8 lockup latches
Global-route overflow            0
Run time, floorplan to repair    about 5 minutes
================================ ==================

Worst paths
===========

The worst path runs from the ``s_axis_tvalid`` input (550 ps budget)
through 11 gates and 2 buffers into the sequencer's step-enable copies
(``u_seq.g_step[*].copy_reg``), at +19 ps. The sequencer counters follow at
+60 to +75 ps and the input skid buffer at +117 ps. The vertical lanes lie
near +140 ps, and no horizontal lane is among the worst 400 endpoints.

The setup target of this stage (at least -50 ps) is met, so no RTL change
was made. Registering ``s_axis_tvalid`` ahead of the step logic remains the
fix if this path fails after routing.

``make check-floorplan`` passed all 24 items on this database. Hold is left
to the clock-tree stage, since the clocks are ideal here.
