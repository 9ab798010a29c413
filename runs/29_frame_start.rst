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
             5cf40eb and at 4211473, each of which changes one flow input,
             ``flow/eco.tcl``, so the ECO stage and the stages after it
             ran again. ``--record`` and ``--release`` on the final
             database (section 7).
30           The 1.1 GHz grade, side by side with run 29, the same way:
             ``make signoff GRADE=1100`` at ead4223, 5cf40eb and 4211473,
             then ``--record`` and ``--release``.
============ ============================================================

Every stage before the ECO stage has the same inputs at ead4223, 5cf40eb
and 4211473, so each run's final database is the one a clean build of 5cf40eb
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

6 Second pass (5cf40eb)
=======================

Run 30 passed: the three buffers took the 14 pins below the limit
(electrical 13 of 13), and the twins and the reroute left setup at +14.3 ps
on the stage's extraction. Run 29 failed: the scan enable step put a
buffer before two loads between 80% and 100% of the limit (net3395), so
the stage routed every net again, and the step copies came out at -7.8 ps
on the stage's extraction and -5.0 ps at the sign-off (``s_axis_tvalid``
to ``u_seq.g_step[1]``). The twins could not help: every cell on those
paths was SLVT already, and flip-flops were left out. Both runs were
stopped in their sign-off.

On that database an SLVT twin of the capture flop (``SDFHx1_ASAP7_75t_SL``
for ``_L``) took the copies from -5.0 to -0.4 ps, its setup time being
18.7 ps against 23.4 ps, with no hold path below +55 ps through them. The
copies' clock arrives 44 ps before the port budgets' reference, and their
own launch paths have over 400 ps to spare, so a skewed clock would also
serve; it was not tried. 4211473 lets the capture flop of a short path
take its twin, and puts buffers before loads over the limit only.

7 Third pass (4211473) and verdicts
===================================

Run 29's ECO stage: three step copies took their SLVT twins (setup +5.6 ps
before the reroute), the hold repair resized one cell, so every net was
routed again, with 0 markers, in 994 s; the stage's extraction then read
setup +4.2 ps and hold +5.5 ps at FF. The wire length (262,198.5 um) and
every hold figure equal the first pass, so the reroute repeated the first
pass's routes, and the twins added 4.7 ps. Run 30's stage: 12 cells on
faster twins (setup +5.3 ps), three scan enable buffers for 8, 5 and 1
loads, the reroute in 985 s with 0 markers, setup +6.5 ps. Neither had an
endpoint left under +5 ps that a twin could help after the reroute but
run 29's step copies, which are SLVT throughout.

================================== ==========================================
Run and command                    Verdict
================================== ==========================================
29 ``make signoff`` (4211473)      SIGNOFF PASS, 28 passed (record 19 of 19
                                   against run 26's row); check-floorplan
                                   26/26, scan shift 16 chains of 410 to 411,
                                   four-state, views 9/9, pins equal release
                                   1.3's, IR at TT, spares, decap, branches,
                                   power classes, DRC markers pass
30 ``make signoff GRADE=1100``     SIGNOFF PASS, 28 passed (record 19 of 19
(4211473)                          against run 27's row); the same project
                                   checks pass, scan shift 16 chains of 431
                                   to 432
29, 30 ``--record`` (4211473)      SIGNOFF PASS, 27 passed each; the rows of
                                   ``diffa_cae`` and ``diffa_cae_1100`` in
                                   ``runs/signoff.csv`` written
29, 30 ``--release`` (ae31097)     SIGNOFF PASS, 29 passed each, in a
                                   checkout that has the lock beside it (lock
                                   3 of 3; the build checkouts have none, so
                                   lock was not applicable there), with
                                   ``-D final`` and ``-D synth`` naming the
                                   runs' folders; record 19 of 19
================================== ==========================================

8 Figures (SS unless noted)
===========================

================================ ============ ============ ============
Figure                           Run 26 (1.0) Run 29 (1.0) Run 30 (1.1)
================================ ============ ============ ============
Period                           1000 ps      1000 ps      909 ps
Setup SS / TT / FF (ps)          +19.2 /      +4.8 /       +6.5 /
                                 +123.2 /     +100.9 /     +121.2 /
                                 +180.6       +151.5       +170.2
Hold SS / TT / FF (ps)           +9.7 /       +23.2 /      +26.8 /
                                 +10.6 /      +13.2 /      +20.6 /
                                 +9.9         +5.5         +10.9
Shift setup (ps)                 +4,733.3     +4,737.7     +4,735.6
Power, workload (mW)             77.17        77.20        85.17
Logic power (mW)                 10.517       10.548       11.981
                                 (<= 11.201)  (<= 11.201)  (<= 13.5)
Clock power (mW)                 2.257        2.288        2.534
                                 (<= 2.671)   (<= 2.671)   (<= 2.95)
IR drop, worst rail              0.82%        0.82%        0.90%
Mean clk insertion (ps)          255.9        249.4        253.5
Port registers from mean (ps)    8.6          14.4         11.2
Clock slew at TT (ps)            49.6         47.4         49.5
Cells                            45,811       45,880       47,436
SLVT share                       2.2%         2.2%         4.1%
Cell area (um2)                  6,709        6,712        6,943
Wire (um)                        260,301      262,199      267,014
================================ ============ ============ ============

Run 27 (the grade before) read setup +4.5 ps, hold +8.9 ps at FF, logic
power 12.083 mW and clock power 2.626 mW (runs/26_release_1_4.rst).

9 Worst paths
=============

Run 29, setup at SS (``make worst-paths``):

::

    u_seq.g_step[1].copy_reg/D (SDFHx1_ASAP7_75t_SL) 1178.4 1173.7    4.8 (MET)
    u_seq.g_step[0].copy_reg/D (SDFHx1_ASAP7_75t_SL) 1178.4 1173.7    4.8 (MET)
    u_seq.g_step[2].copy_reg/D (SDFHx1_ASAP7_75t_SL) 1179.5 1173.4    6.2 (MET)
    u_seq.g_step[3].copy_reg/D (SDFHx1_ASAP7_75t_L) 1181.6 1174.4    7.2 (MET)
    u_datapath.u_vertical.g_lane[11].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1187.9 1179.3    8.6 (MET)

Run 29, hold at FF:

::

    u_datapath.u_right.copy_one[1]_reg/SI (SDFHx1_ASAP7_75t_L)  175.1  180.5    5.5 (MET)
    u_datapath.u_reverse.u_rev_side0.held_data[10]_reg/SI (SDFHx1_ASAP7_75t_L)  174.5  183.8    9.3 (MET)
    u_datapath.u_col_state.state_prev[198]_reg/SI (SDFHx1_ASAP7_75t_L)  170.7  183.5   12.8 (MET)

Run 30, setup at SS (``make worst-paths GRADE=1100``):

::

    u_datapath.u_winner.held_cost[0]_reg/D (SDFHx1_ASAP7_75t_SL) 1109.1 1102.6    6.5 (MET)
    u_datapath.u_winner.held_cost[2]_reg/D (SDFHx1_ASAP7_75t_SL) 1102.5 1092.3   10.2 (MET)
    u_datapath.u_winner.held_cost[3]_reg/D (SDFHx1_ASAP7_75t_SL) 1102.3 1091.2   11.1 (MET)

Run 29's step copies are the input-stream class of the plan, section 13.3:
``s_axis_tvalid`` through ten SLVT cells of the step decision, with the
copies' clock 44 ps before the reference of the 550 ps input budget. Run
26 had the same class at +19.2 ps (``u_seq.step_reg``) on another mapping
of the same logic.
