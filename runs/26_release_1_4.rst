.. ============================================================================
.. 26_release_1_4.rst -- runs 26 to 28: both grades of release 1.4 rebuilt
.. ============================================================================

===================================================================
Runs 26 to 28: both grades of release 1.4 with two top-tree levels
===================================================================

1 Runs
======

============ ============================================================
Run          What was run
============ ============================================================
26           The 1.0 GHz grade from a clean checkout of ff6dd28 (emptied
             build folder, 8 threads): ``make signoff``, then ``--record``
             and ``--release`` on the same database at 996e54d, which
             changes no flow input of the build.
27           The 1.1 GHz grade from a clean checkout of the same commit,
             side by side with run 26 at 8 threads: ``make signoff
             GRADE=1100``, then ``--record`` and ``--release`` on the same
             database at 996e54d.
28           The grade's metal-only ECO rehearsal on a kept copy of run
             27's final folder: ``make eco-rehearsal GRADE=1100 THREADS=4
             ECO_NAME=rehearsal_1100`` from a clean checkout of 996e54d,
             then the ECO sign-off with ``--record``.
============ ============================================================

Commit ff6dd28 changes one flow input against f807f10 (runs 24 and 25):
``top_fanout`` in ``flow/cts.tcl``, the most sinks a bottom buffer of a top
tree drives, from 8 to 10. Synthesis, placement and every other stage's
script are unchanged, so both grades' netlists equal those of runs 24 and
25. Side by side, the layout stages took 75 min (run 26) and 78 min (run
27); in run 27 the tree 19 min, its repair 22 min, detailed route 16 min.

2 The clock power fix
=====================

Run 25 missed the grade's clock power goal (3.064 mW against 2.95 mW).
``clk``'s top tree had 129 sinks, one more than the 128 that two levels of
quarters serve at 8 a bottom buffer, so the tree builder added a third
level. With ``top_fanout`` 10, two levels serve up to 160 sinks, and each of
the 16 bottom buffers (BUFx12) drives 8 to 10 sinks. ``hclk`` (132 sinks in
both grades) also drops from three levels to two.

Clock power at SS with the workload by level, from signoff's instance
power (mW, buffers in brackets):

=========================== =============== =============== ===============
Level                       Run 25 (1.1)    Run 27 (1.1)    Run 26 (1.0)
=========================== =============== =============== ===============
Port, root and trunk        0.318 (44)      0.114 (12)      0.104 (12)
Bottom                      0.520 (128)     0.336 (32)      0.322 (32)
Clock gates                 0.078 (153)     0.079 (153)     0.072 (152)
Clones                      0.244 (87)      0.243 (87)      0.200 (85)
Pseudo-gates                0.073 (21)      0.078 (21)      0.059 (17)
Leaves                      1.703 (513)     1.647 (513)     1.383 (489)
Macro clock buffers         0.128 (8)       0.130 (8)       0.118 (8)
Total                       3.064           2.626           2.257
=========================== =============== =============== ===============

The grade meets its goal with 0.32 mW to spare. The 1.0 GHz grade's clock
power fell from 2.386 mW (run 24) to 2.257 mW.

3 Closure by stage (run 27, SS)
===============================

================================ ============ ============ =============
Stage                            Setup (ps)   Hold FF (ps) SLVT
================================ ============ ============ =============
Placement, ideal clocks          +52.8        --           18.1%
Tree and repair, placement       +3.4         +6.6         --
Global route                     -21.1        +5.3         --
Detailed route                   -26.5        +2.2         15.3%
Threshold stage (RVT by slack)   -25.8        +8.9         4.9%
ECO stage: 27 cells on faster    +4.5         +8.9         4.9%
twins in 6 rounds
Sign-off extraction              +4.5         +8.9         4.9%
================================ ============ ============ =============

The placement is run 25's (same inputs). After detailed routing one
endpoint, ``u_winner.held_cost[0]``, stayed 26 ps short through the
threshold stage, against -0.1 ps in run 25; the ECO stage's path twins
(``flow/eco.tcl``) moved 27 cells on its worst paths to faster twins in six
rounds, and ``repair_timing`` had nothing left to do.

SLVT cells of run 27 by class (``make class-report GRADE=1100
CLASS_SLVT=1`` on the final database with the sign-off extraction at SS):
horizontal lanes 1,141, V2 735, Booth-select copies 0, input stream 3,
winner 129, output FIFO 169, other 120, clock cells 19; 2,316 in all, 4.9%
of 47,285 placed cells, each class within its budget (doc/plan.rst,
section 13.3). The same report on run 27's repaired placement had no
failing endpoint (worst +52.8 ps, V2 +77.2 ps), so V2 is not split.

The class report first stopped on the final database: the timer's first
STA-1010 warning (no common period of ``clk`` and ``hclk``) went into the
redirected JSON file ahead of the paths. ``flow/report_classes.tcl`` now
passes that warning through and stops on any other text there.

4 Verdicts
==========

================================ ==========================================
Run and command                  Verdict
================================ ==========================================
26 ``make signoff`` (ff6dd28)    SIGNOFF PASS, 28 passed; check-floorplan
                                 26/26, scan shift 16 chains of 410 to 411,
                                 four-state, views 9/9, pins equal release
                                 1.3's, branch report, power classes pass
27 ``make signoff GRADE=1100``   SIGNOFF FAIL, 22 passed; failed goals (the
                                 pending row of clock power, which now
                                 passes) and record (logic power 12.083
                                 against run 25's 12.476 mW); open bench,
                                 coverage, mutants and gatesim (Verilator
                                 stop). check-floorplan 26/26, scan shift
                                 16 chains of 431 to 432, four-state, views
                                 9/9, pins equal release 1.3's, branch
                                 report, power classes pass
26 ``--record`` (996e54d)        SIGNOFF PASS, 27 passed; ``diffa_cae``
                                 rows written
27 ``--record`` (996e54d)        SIGNOFF OPEN, 23 passed; open bench,
                                 coverage, mutants and gatesim;
                                 ``diffa_cae_1100`` rows written
26 ``--release`` (996e54d)       SIGNOFF PASS, 28 passed; nothing of
                                 ``diffa_cae`` pending
27 ``--release`` (996e54d)       SIGNOFF FAIL, 24 passed; failed bench,
                                 coverage, mutants and gatesim, the four
                                 ``tool:`` rows, which the release bars
                                 fail; every other check passes, record
                                 19 of 19
27 stand-ins                     ``make function-standin GRADE=1100
                                 STANDIN_CHECKS=design,gatesim`` on run
                                 27's netlists: gatesim 22 of 22 without
                                 the stopped runs. ``make race-sweep
                                 GRADE=1100``: 26 of 40 seeds pass, 0 fail,
                                 14 stopped by Verilator. ``make
                                 function-standin GRADE=1100``: design,
                                 bench (15 of 15), coverage (3 of 3) and
                                 mutants (2 of 2) pass
28 ``make eco-rehearsal``        SIGNOFF FAIL, 24 passed (section 8)
28 ECO ``--record`` (996e54d)    SIGNOFF OPEN, 24 passed; open bench,
                                 coverage, mutants, gatesim;
                                 ``diffa_cae_1100_eco`` rows written
================================ ==========================================

The two ``--record`` runs wrote their rows into two checkouts; the
committed ``runs/signoff.csv`` holds both sets as written.

``make race-sweep`` first failed for want of the bench binary: signoff
1.6d keeps its bench's objects but not the linked binary. The target now
links it again from those objects when it is missing.

5 Figures (SS unless noted)
===========================

================================ ============ ============ ============
Figure                           Run 25 (1.1) Run 26 (1.0) Run 27 (1.1)
================================ ============ ============ ============
Period                           909 ps       1000 ps      909 ps
Setup SS / TT / FF (ps)          +1.0 /       +19.2 /      +4.5 /
                                 +115.8 /     +123.2 /     +120.7 /
                                 +164.4       +180.6       +168.1
Hold SS / TT / FF (ps)           +29.9 /      +9.7 /       +35.2 /
                                 +17.6 /      +10.6 /      +20.4 /
                                 +7.6         +9.9         +8.9
Shift setup (ps)                 +4,743.0     +4,733.3     +4,740.0
Power, workload (mW)             85.67        77.17        85.27
Logic power (mW)                 12.476       10.517       12.083
                                 (<= 13.5)    (<= 11.201)  (<= 13.5)
Clock power (mW)                 3.064        2.257        2.626
                                 (<= 2.95)    (<= 2.671)   (<= 2.95)
IR drop, worst rail              0.90%        0.82%        0.90%
Mean clk insertion (ps)          269.6        255.9        256.2
Port registers from mean (ps)    13.8         8.6          13.0
clk branch spread, sign-off (ps) 26.8         29.4         27.9
Clock slew at TT (ps)            51.0         49.6         50.8
Cells                            47,410       45,811       47,285
SLVT share                       4.4%         2.2%         4.9%
Cell area (um2)                  6,961        6,709        6,936
Wire (um)                        265,282      260,301      264,837
================================ ============ ============ ============

Run 26 has the netlist of run 24, which is not the text of run 21's
(doc/plan.rst, section 13.1), and a different ``hclk`` tree, so its
figures differ from run 21's (setup +15.6, hold at SS +35.0 ps, clock
power 2.484 mW) within the record's tolerance.

6 Worst paths of the final runs
===============================

Run 27, setup at SS (``make worst-paths GRADE=1100``):

::

    Worst 10 setup endpoints of clk at ss, 909.000000 ps
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_winner.held_cost[0]_reg/D (SDFHx1_ASAP7_75t_L) 1097.0 1092.5    4.5 (MET)
    u_datapath.u_weight.index_v[4]_reg/D (SDFHx1_ASAP7_75t_L) 1089.4 1070.0   19.4 (MET)
    u_in_port.beat_data[146]_reg/D (SDFHx1_ASAP7_75t_L) 1100.8 1080.9   19.9 (MET)
    u_in_port.beat_data[58]_reg/D (SDFHx1_ASAP7_75t_L) 1093.5 1073.5   20.0 (MET)
    u_datapath.u_vertical.g_lane[8].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1112.0 1092.0   20.1 (MET)
    u_in_port.beat_data[90]_reg/D (SDFHx1_ASAP7_75t_L) 1099.5 1079.4   20.1 (MET)
    u_in_port.beat_data[107]_reg/D (SDFHx1_ASAP7_75t_L) 1099.6 1079.4   20.2 (MET)
    u_in_port.beat_data[45]_reg/D (SDFHx1_ASAP7_75t_L) 1091.2 1071.0   20.2 (MET)
    u_datapath.u_left.g_lane[1].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1117.4 1097.2   20.2 (MET)
    u_in_port.beat_data[57]_reg/D (SDFHx1_ASAP7_75t_L) 1093.5 1073.2   20.3 (MET)

Run 27, hold at FF:

::

    Worst 10 hold endpoints of clk at ff, 909.000000 ps
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_col_state.u_colstate0.held_data[82]_reg/SI (SDFHx1_ASAP7_75t_L)  175.9  184.7    8.9 (MET)
    u_datapath.u_weight.costs[28]_reg/SI (SDFHx1_ASAP7_75t_L)  170.2  179.5    9.3 (MET)
    u_datapath.u_col_state.u_colstate0.held_data[77]_reg/SI (SDFHx1_ASAP7_75t_L)  176.4  187.6   11.3 (MET)
    u_datapath.u_right.g_lane[14].u_lane.state[12]_reg/SI (SDFHx1_ASAP7_75t_L)  166.9  180.3   13.3 (MET)
    u_datapath.u_guide_row.u_guide0.g_256x32.u_macro/we_in (fakeram7_256x32)  205.0  221.5   16.5 (MET)
    u_seq.row[10]_reg/SI (SDFHx1_ASAP7_75t_L)  164.1  181.7   17.6 (MET)
    u_out_port.g_slot[0].data[14]_reg/SI (SDFHx1_ASAP7_75t_L)  167.1  184.7   17.7 (MET)
    u_datapath.u_reverse.u_rev_cost1.held_data[46]_reg/SI (SDFHx1_ASAP7_75t_L)  172.6  190.5   17.9 (MET)
    u_datapath.u_col_state.u_colstate0.held_data[130]_reg/SI (SDFHx1_ASAP7_75t_L)  168.5  187.1   18.6 (MET)
    u_datapath.u_weight.column[31]_reg/SI (SDFHx1_ASAP7_75t_L)  156.5  175.6   19.1 (MET)

Run 26, setup at SS (``make worst-paths``):

::

    Worst 10 setup endpoints of clk at ss, 1000.000000 ps
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_seq.step_reg/D (SDFHx1_ASAP7_75t_L) 1182.7 1163.5   19.2 (MET)
    u_datapath.u_vertical.g_lane[1].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1187.6 1167.5   20.2 (MET)
    u_datapath.u_left.g_lane[7].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1184.9 1164.6   20.3 (MET)
    u_datapath.u_vertical.g_lane[14].u_lane.state[11]_reg/D (SDFHx1_ASAP7_75t_L) 1193.8 1172.4   21.4 (MET)
    u_datapath.u_right.g_lane[2].u_lane.state[12]_reg/D (SDFHx1_ASAP7_75t_L) 1194.0 1172.6   21.5 (MET)
    u_datapath.u_vertical.g_lane[8].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1183.0 1160.9   22.1 (MET)
    u_datapath.u_weight.index_h[3]_reg/D (SDFHx1_ASAP7_75t_L) 1181.9 1159.7   22.2 (MET)
    u_seq.g_step[3].copy_reg/D (SDFHx1_ASAP7_75t_L) 1184.0 1161.7   22.2 (MET)
    u_seq.g_step[1].copy_reg/D (SDFHx1_ASAP7_75t_L) 1184.0 1161.7   22.2 (MET)
    u_seq.g_step[2].copy_reg/D (SDFHx1_ASAP7_75t_L) 1183.9 1161.6   22.3 (MET)

Run 26, hold at FF:

::

    Worst 10 hold endpoints of clk at ff, 1000.000000 ps
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_reverse.entry_column[0]_reg/SI (SDFHx1_ASAP7_75t_L)  171.5  181.3    9.9 (MET)
    u_datapath.u_vertical.g_lane[0].u_lane.state[1]_reg/SI (SDFHx1_ASAP7_75t_L)  163.1  173.1   10.0 (MET)
    u_datapath.u_weight.costs[94]_reg/SI (SDFHx1_ASAP7_75t_L)  170.2  180.4   10.2 (MET)
    u_datapath.u_weight.costs[522]_reg/SI (SDFHx1_ASAP7_75t_L)  173.4  183.8   10.5 (MET)
    u_datapath.u_reverse.u_rev_cost1.g_256x128.u_macro/addr_in[3] (fakeram_256x128)  203.8  215.3   11.4 (MET)
    u_datapath.u_reverse.column6[1]_reg/SI (SDFHx1_ASAP7_75t_L)  172.8  184.9   12.1 (MET)
    u_datapath.u_weight.guide[68]_reg/D (SDFHx1_ASAP7_75t_L)  182.2  196.7   14.4 (MET)
    u_datapath.u_reverse.column6[2]_reg/SI (SDFHx1_ASAP7_75t_L)  171.4  186.0   14.6 (MET)
    u_datapath.u_reverse.address[10]_reg/SI (SDFHx1_ASAP7_75t_L)  171.4  186.0   14.6 (MET)
    u_datapath.u_guide_row.address[5]_reg/SI (SDFHx1_ASAP7_75t_L)  166.5  181.7   15.3 (MET)

7 The Verilator stop in table_race
==================================

signoff 1.6d still stops ``table_race`` seed 4 at 0.909 ns ("Missed a time
slot"). A copy of the locked bench outside the repository, with one
``$display`` of each wait in ``offer_tuser_at`` (``HCLK_PERIOD / 2 +
offset``, offsets from -2.5 ns), was built with the sign-off's Verilator
command on the grade's RTL and run on 40 seeds at 0.909 ns. All 14 runs
that asked for a negative wait stopped right after it (seed 4: -0.650 ns at
2014.37 ns), and none of the 26 others did; those 26 passed. The stop is
the locked bench's negative delay under Verilator, before any check of the
design, and stays a ``tool:`` row in ``signoff/pending``.

8 Metal-only ECO rehearsal (run 28)
===================================

``eco/rehearsal_1100`` holds the change of ``eco/rehearsal`` (metal
revision 0 to 1, and the interrupt register rebuilt from the ``ahb_regs``
spare cluster) on the grade's gate names: Yosys numbers the grade's cells
apart from release 1.3's, so each cell was found by its connections in run
25's final netlist (the inverter on metal revision bit 0's TIELO net, the
OA222 of the status and enable flags' QN nets, the NOR2 before the irq
register and the inverter after it). Synthesis is unchanged since run 25,
so the names hold in run 27.

Trials on a kept copy of run 25's final folder, before run 27 ended:

================================ ==========================================
Trial                            Result
================================ ==========================================
Change file only, 2 router       4 markers on changed nets: a short of
passes                           ``eco_irq_ab_n`` with held net
                                 ``_00034_`` on M2, and three V3
                                 cut-spacing markers on the spare flop's
                                 QN net, which runs 72 um along the south
                                 edge to the irq inverter
``_00034_`` in ``free_nets``,    3 markers (the V3 ones)
2 passes
``_00034_`` freed, 3 passes      0 markers, 0 of 2,830 held nets moved
Whole rehearsal, 3 passes        every ECO check passed but bench,
                                 coverage, mutants and gatesim (the
                                 Verilator stop, no pending rows yet for
                                 ``diffa_cae_1100_eco``), goals (run 25's
                                 clock power) and record
================================ ==========================================

``flow/eco_metal.tcl`` now takes the router's passes from a file
``passes`` beside the change file (``ECO_PASSES`` still overrides it); the
grade's holds 3. The router may move held wires from its fourth pass on,
and the stage stops if any held net moved.

Run 28 on run 27's database: 16 changed nets and one freed net in a window
of 97.0 x 25.4 um (x = 84.8 to 181.8 um, y = -7.3 to 18.1 um), 2,789 held
nets; no marker, 0 of 2,806 held nets moved; the stage took 320 s.
``make metal-only`` passed (nothing below M1 changed; M1 to M6 and V1 to
V5 changed, M7 to M9 and V0 not), and its self-test on run 27's database
(one NAND2 resized) failed as it must, on 13 layers below M1. ``make
spare-report`` passed with the four used spares exempt, and the nine views
were written and read back (9 passed, 0 failed). ``make eco-rehearsal``
took 2,827 s.

================================ ==========================================
Check of the ECO sign-off        Result
================================ ==========================================
frozen                           6 of 6: ports, base layers, pins, pin
                                 order, outline and V0 unchanged
goals                            10 of 10: 0 cells added, removed, resized
                                 or moved; logic power 12.083 mW; clock
                                 power within its goal
equiv, rtl                       6 of 6 and 7 of 7 against the patched RTL
                                 and its synthesis
slack                            36 of 36: setup +4.5 ps at SS, hold
                                 +8.9 ps at FF
drc, lvs, routing                pass
bench, coverage, mutants,        open: the Verilator stop of
gatesim                          ``table_race`` seed 4 (``tool:`` rows of
                                 ``diffa_cae_1100_eco``)
record                           no row of ``diffa_cae_1100_eco`` yet
================================ ==========================================

The ECO sign-off gave SIGNOFF FAIL with 24 passed (record failed; bench,
coverage, mutants and gatesim open). ``signoff run
signoff/diffa_cae_1100_eco.toml --record`` with the same ``-D`` settings
then gave SIGNOFF OPEN with 24 passed, the same four checks open, and wrote
the ``diffa_cae_1100_eco`` rows of ``runs/signoff.csv`` (wire length
264,930 um against run 27's 264,837).

Stand-in for the open runs on the ECO's patched design list: ``make
function-standin GRADE=1100
DESIGN_JSON=build/grade_1100/eco/rehearsal_1100/design.json`` passed
design, bench (15 of 15), coverage (3 of 3) and mutants (2 of 2), with
``+metal_rev=1``. The gate-level stand-in was run on run 27's netlists
only (section 4).
