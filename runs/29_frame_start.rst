.. ============================================================================
.. 29_frame_start.rst -- runs 29 and 30: release 1.4 with the mended frame start
.. ============================================================================

===============================================================
Runs 29 and 30: release 1.4 with the mended frame start
===============================================================

1 Runs
======

============ ============================================================
Run          What was run
============ ============================================================
29           The 1.0 GHz grade from a clean checkout of ead4223 (emptied
             build folder, 8 threads): ``make signoff`` through every
             stage, then the same command on the same build folder at
             5cf40eb, which changes one flow input, ``flow/eco.tcl``, so
             the ECO stage and the stages after it ran again.
30           The 1.1 GHz grade, side by side with run 29, the same way:
             ``make signoff GRADE=1100`` at ead4223, then at 5cf40eb.
============ ============================================================

Every stage before the ECO stage has the same inputs at ead4223 and
5cf40eb, so each run's final database is the one a clean build of 5cf40eb
gives at 8 threads. Side by side, the first pass took about 60 min from
synthesis through detailed routing in both runs (tree 16 and 17 min, its
repair 19 and 20 min, detailed route 13 min).

2 The frame start
=================

In release 1.4 as built in run 26, the 1.0 GHz grade's ``start``
(``rtl/seq.sv``) required the synchronized request in the same cycle, while
``s_axis_tready`` in ``FRAME_WAIT`` is registered from the request of the
cycle before. In the cycle in which the request falls, the pins accepted a
TUSER beat that ``start`` refused: the beat was never stored, ``busy`` was
0, the acknowledge fell at the next edge and the frame was lost, with the
source left holding its second beat.

The mend (8d3ba28): ``start`` no longer takes the request, since a high
``s_axis_tready`` in ``FRAME_WAIT`` already means that the request was
seen in the cycle before and that the acknowledge is high; and ``busy`` is
also high in the cycle of ``start`` in the 1.0 GHz grade, so that the
acknowledge stays up at the frame-start edge. The 1.1 GHz grade's logic is
unchanged (section 3).

The test: the 1.0 GHz grade's run list holds ``+test=table_race
+seed=7`` in place of seed 4, since the bench takes twelve runs at most.

================================== ============================================
Run (locked bench of this release) Result
================================== ============================================
Bench of ead4223 with f31a74f's    bench 16 of 17 (13 runs): ``table_race``
``rtl/seq.sv``, 1.0 ns             seed 7 fails, "s_axis_tready low inside a
                                   frame at frame beat 1 with steady traffic
                                   (at 2152.000 ns)"; the design check fails
                                   on 13 runs, which led to the swap above
``race_sweep.py`` on that bench,   35 passed, 5 failed (seeds 7, 15, 21, 26,
1.0 ns, seeds 1 to 40              27), 0 stopped: FAIL
``make function`` at ead4223       lock, design, bench 16 of 16, coverage 3
                                   of 3, mutants 2 of 2 pass
``make race-sweep`` at ead4223     40 of 40 pass
``make function GRADE=1100``       bench 16 of 16 (seed 4 runs to its end),
                                   coverage, mutants pass
``make race-sweep GRADE=1100``     40 of 40 pass at 0.909 ns
================================== ============================================

``race_sweep.py`` now fails unless every seed passes: a run that Verilator
stops checks nothing.

3 Netlists
==========

``make netlist-equiv`` now holds the second stage of the enable request's
synchronizer at 1 in both netlists (``EQUIV_HOLD``, section 13.7 of the
plan). On run 29's synthesized netlist against release 1.3's (``make
release-netlist``, commit 7e1ac08): 6,670 registers, clock gates and
macros in each, the same names and cells; with the hold, ABC proved the two
equal in 3.5 s; without it, ABC found them different in 2.4 s, as the mend
requires. ``make netlist-equiv-selftest`` refused the netlist with one AND2
turned into an OR2, with the hold.

The 1.1 GHz grade's synthesis at ead4223 against its synthesis with
f31a74f's ``rtl/seq.sv`` (the netlist of run 27): 7,013 registers, clock
gates and macros each under the same names, proved equal without any hold
in 4.1 s. The text differs (39,007 cells against 38,935), since Yosys
numbers cells after their source lines, so run 30 is a new layout of the
same logic, not a copy of run 27's.

4 Locked bench
==============

The locked bench's table race now schedules its TUSER offer from one
``hclk`` cycle earlier, so that no wait is negative. On the 1.1 GHz grade
``table_race`` seed 4, which Verilator stopped in runs 25 to 28, runs to
its end and passes in bench, coverage, mutants and both gate-level runs.
The ``tool:`` rows of ``diffa_cae_1100`` and ``diffa_cae_1100_eco`` are
gone, and with them ``signoff/pending``, ``make function-standin`` and its
list of stopped runs.

5 First pass (ead4223)
======================

============================== ============================================
Run and command                Verdict
============================== ============================================
29 ``make signoff``            SIGNOFF PASS, 28 passed; setup +0.02 ps at
                               SS, hold +5.5 ps at FF; every project check
                               passed
30 ``make signoff GRADE=1100`` SIGNOFF FAIL, 27 passed; failed electrical:
                               14 pins over the slew limit, in every mode
                               and corner; setup +1.5 ps at SS, hold
                               +10.2 ps at FF
============================== ============================================

Run 30's 14 pins are SE pins of the clock gate clones of ``u_vertical`` and
``u_winner`` (and of ``u_winner``'s gate), up to 0.544 ns at SS against
the Liberty limit of 0.32 ns. All hang on one scan enable net, driven by a
BUFx24 (``load_slew3634``) at (127.5, 31.9) um with 64 loads: flops of
``u_seq`` and ``u_winner`` next to it, and the clones, which the tree stage
connects to their original gate's SE net (``flow/cts.tcl``) and places at
their registers' centroids, up to 90 um away. The repairs before routing
judge the net on estimated wires. The threshold stage's report already
read 14 pins over (173.7% of the limit at the worst), and no stage stops on
it. Run 29 had no pin over the limit (89.1% at the worst).

Run 29's worst setup endpoints are the step copies, from ``s_axis_tvalid``
through the step decision (``u_seq.g_step[0]`` and ``[1]`` at +0.02 ps).
The ECO stage had brought them to +0.8 ps with its path twins, and its hold
repair then resized one cell, so every net was routed again; the reroute
read them 0.6 ps short on the stage's extraction and the sign-off 0.02 ps
over. Setup was +2.3 ps after the threshold stage, against +14.4 ps in run
21, because synthesis of the changed ``rtl/seq.sv`` gave the step decision
another mapping.

Two changes of ``flow/eco.tcl`` (5cf40eb) follow:

* Every load of the scan enable tree over 80% of the slew limit on the
  stage's extraction goes behind a new BUFx4f, one for each group of such
  loads within 40 um, at the group's centroid. On a copy of run 30's
  threshold-stage database (the stage at ead4223 with this step added) the
  net's 18 loads over 256 ps went behind three buffers, every net was
  routed again with 0 markers, and the extraction then read no pin over
  the slew limit, with setup +5.6 ps at SS and hold +10.7 ps at FF.
* The path twins aim at +5 ps of setup instead of 0, and run once more on
  the extraction after a reroute; those swaps are made on a fresh copy of
  the rerouted database, so its wires stay as routed.
