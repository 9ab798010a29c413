.. ============================================================================
.. 23_grade_1100.rst -- runs 23 to 25: the 1.1 GHz speed grade, release 1.4
.. ============================================================================

======================================================
Runs 23 to 25: the 1.1 GHz speed grade and release 1.4
======================================================

1 Runs
======

============ ============================================================
Run          What was run
============ ============================================================
23           The 1.1 GHz grade (``make GRADE=1100``) from the working tree
             of edf0919, 8 threads, to GDS; sign-off with ``signoff run
             signoff/diffa_cae_1100.toml`` on its final database.
24           The 1.0 GHz grade from a clean checkout of f807f10 (emptied
             build folder, 8 threads): ``make signoff``, then ``--record``
             and ``--release`` on the same database at e8dd7cd and later,
             which change no flow input.
25           The 1.1 GHz grade from the same checkout of f807f10, side by
             side with run 24 at 8 threads: ``make signoff GRADE=1100``,
             then ``--record`` on the same database.
============ ============================================================

Runs 23 and 25 have the same netlist and flow inputs at 8 threads, and
their sign-off figures are equal to the last digit (setup +1.015 ps, clock
power 3.0637 mW). Flow stages took 58 min (run 24) and 60 min (run 25)
side by side.

2 Release 1.3 timed at 909 ps
=============================

``flow/report_classes.tcl`` on run 21's final database with its sign-off
extraction at SS, ``CLK_PERIOD=909`` (classes and budgets in
doc/plan.rst, sections 13.2 and 13.3). The worst 12 endpoints:

::

    Worst 20 setup endpoints of clk at ss
       Slack Class       Depth  Cell ps  Wire ps  Startpoint -> endpoint
       -75.4 input          10    287.2     39.1  s_axis_tvalid -> u_seq.g_step[6].copy_reg/D
       -75.3 input          10    287.2     39.1  s_axis_tvalid -> u_seq.g_step[5].copy_reg/D
       -75.0 input          10    287.2     39.1  s_axis_tvalid -> u_seq.step_reg/D
       -74.6 input          10    287.2     38.1  s_axis_tvalid -> u_seq.g_step[4].copy_reg/D
       -70.9 horizontal     18    768.7     59.5  u_datapath.u_right.copy_negative[2]_reg/QN -> u_datapath.u_right.g_lane[1].u_lane.state[13]_reg/D
       -69.9 vertical       18    736.2     81.9  u_seq.work_pass_reg/QN -> u_datapath.u_vertical.g_lane[14].u_lane.state[13]_reg/D
       -69.8 input           9    317.1     21.2  s_axis_tuser -> u_seq.row[10]_reg/D
       -69.0 vertical       18    730.1     87.0  u_seq.work_pass_reg/QN -> u_datapath.u_vertical.g_lane[15].u_lane.state[13]_reg/D
       -68.7 vertical       19    777.9     44.2  u_seq.work_pass_reg/QN -> u_datapath.u_vertical.g_lane[6].u_lane.state[13]_reg/D
       -68.7 output          6    357.8     14.5  m_axis_tready -> u_out_port.g_slot[1].u_gate.u_icg_clone_0/ENA

3 Placed report of the grade
============================

``make class-report GRADE=1100`` on run 25's repaired placement (ideal
clocks, placement parasitics). No endpoint fails; the worst has +52.8 ps,
18.1% of the cells are SLVT after synthesis. The vertical bank's worst
endpoint has +77.2 ps, so V2 is not split (finding S3). The worst 12:

::

    Worst 20 setup endpoints of clk at ss
       Slack Class       Depth  Cell ps  Wire ps  Startpoint -> endpoint
        52.8 other          18    687.1     29.0  u_datapath.u_guide_row.guide_up[5]_reg/QN -> u_datapath.u_weight.index_v[4]_reg/D
        65.2 other          18    688.1      4.6  u_datapath.u_weight.guide[57]_reg/QN -> u_datapath.u_weight.index_h[1]_reg/D
        67.2 other          14    594.4     86.1  u_seq.row[1]_reg/QN -> u_seq.g_step[0].copy_reg/D
        67.2 other          14    594.4     86.0  u_seq.row[1]_reg/QN -> u_seq.g_step[1].copy_reg/D
        67.3 other          14    594.4     86.0  u_seq.row[1]_reg/QN -> u_seq.g_step[2].copy_reg/D
        72.2 input           3    164.4     20.3  u_in_port.s_axis_tready_reg/QN -> s_axis_tready
        73.6 winner         18    659.7     12.7  u_datapath.u_vertical.g_lane[14].u_lane.state[8]_reg/QN -> u_datapath.u_winner.held_cost[0]_reg/D
        74.5 other          14    594.4     80.2  u_seq.row[1]_reg/QN -> u_seq.g_step[3].copy_reg/D
        74.8 winner         18    645.3     13.6  u_datapath.u_vertical.g_lane[14].u_lane.state[8]_reg/QN -> u_datapath.u_winner.held_cost[5]_reg/D
        75.5 horizontal     20    672.2     31.0  u_datapath.u_left.copy_top[0]_reg/QN -> u_datapath.u_left.g_lane[14].u_lane.state[14]_reg/D
        77.0 other          18    674.2      5.2  u_datapath.u_weight.guide[57]_reg/QN -> u_datapath.u_weight.index_h[0]_reg/D
        77.2 vertical       18    665.6     42.3  u_seq.work_pass_reg/QN -> u_datapath.u_vertical.g_lane[10].u_lane.state[13]_reg/D

4 Closure by stage (run 25, SS)
===============================

================================ ============ ============ =============
Stage                            Setup (ps)   Hold FF (ps) SLVT
================================ ============ ============ =============
Placement, ideal clocks          +52.8        --           18.1%
Tree and repair, placement       +2.8         +7.4         --
Global route                     -18.3        +4.6         --
Detailed route                   -22.8        +2.1         15.3%
Threshold stage (RVT by slack)   -0.1         +7.6         4.4%
ECO stage: 3 cells on faster     +1.0         +7.6         4.4%
twins
Sign-off extraction              +1.0         +7.6         4.4%
================================ ============ ============ =============

The ECO stage's ``repair_timing -setup`` stopped with a segmentation fault
in run 23 on the one endpoint at -0.14 ps (u_winner.held_cost[0]), as it
did on run 11's database. ``flow/eco.tcl`` now first gives the cells on the
worst path to each short endpoint their next faster twin (same footprint,
no wire changed) and undoes a round that breaks hold; repair_timing runs
only on what is left. In runs 23 and 25 three cells took their SLVT twins
and nothing was left.

5 Verdicts
==========

================================ ==========================================
Run and command                  Verdict
================================ ==========================================
24 ``make signoff`` (f807f10)    SIGNOFF PASS, 28 passed; check-floorplan
                                 26/26, scan shift 16 chains, four-state,
                                 pins equal release 1.3's, branch report,
                                 power classes pass. Views failed on the
                                 SDC writer (if/else in func.sdc), mended
                                 at e8dd7cd: views 9/9 on the same database.
25 ``make signoff GRADE=1100``   SIGNOFF FAIL, 22 passed; failed gatesim
                                 (table_race seed 4, Verilator stop), goals
                                 (clock power) and record (no row yet);
                                 open bench, coverage, mutants (the same
                                 stop). check-floorplan 26/26, scan shift
                                 16 chains of 431 to 432, four-state, pins
                                 equal release 1.3's, branch report pass;
                                 power classes failed on the 1.0 GHz macro
                                 powers, mended at e8dd7cd: PASS. Views
                                 9/9 after the SDC writer fix.
23 stand-in                      ``make function-standin GRADE=1100``:
                                 design, bench (16 of 16), coverage (3 of
                                 3) and mutants (2 of 2) pass without the
                                 stopped run. ``make race-sweep
                                 GRADE=1100``: 26 of 40 table_race seeds
                                 pass, 0 fail, 14 stopped by Verilator.
================================ ==========================================

On the same databases at e8dd7cd (no flow input changed):

================================ ==========================================
Run and command                  Verdict
================================ ==========================================
24 ``--record``                  SIGNOFF PASS, 27 passed; ``diffa_cae`` rows
                                 of ``runs/signoff.csv`` rewritten
24 ``--release``                 SIGNOFF PASS, 28 passed; no row of ``diffa_cae`` pending
25 ``--record``                  SIGNOFF OPEN, 22 passed; open bench,
                                 coverage, mutants, gatesim and goals;
                                 ``diffa_cae_1100`` rows written
24, 25 ``make timing-reports``   exception reports of both grades in func:
                                 the same 13 report lines, exceptions and
                                 endpoint counts, the one-period bounds at
                                 1000 and 909 ps
================================ ==========================================

The two ``--record`` runs wrote their rows into two checkouts; the
committed ``runs/signoff.csv`` holds both sets as written, with the ECO
rows of run 22.

6 Figures (SS unless noted)
===========================

================================ ============ ============ ============
Figure                           Run 21 (1.3) Run 24 (1.0) Run 25 (1.1)
================================ ============ ============ ============
Period                           1000 ps      1000 ps      909 ps
Setup SS / TT / FF (ps)          +15.6 /      +20.4 /      +1.0 /
                                 +125.6 /     +123.9 /     +115.8 /
                                 +185.4       +181.2       +164.4
Hold SS / TT / FF (ps)           +35.0 /      +8.7 /       +29.9 /
                                 +22.4 /      +10.2 /      +17.6 /
                                 +13.3        +8.7         +7.6
Shift setup (ps)                 +4,736.3     +4,734.9     +4,743.0
Power, workload (mW)             77.33        77.29        85.66
Logic power (mW)                 10.667       10.638       12.476
                                 (<= 11.201)  (<= 11.201)  (<= 13.5)
Clock power (mW)                 2.484        2.386        3.064
                                 (<= 2.671)   (<= 2.671)   (<= 2.95,
                                                           missed)
IR drop, worst rail              0.82%        0.82%        0.90%
Mean clk insertion (ps)          251.6        260.4        269.6
Port registers from mean (ps)    11.8         9.0          13.8
clk branch spread, sign-off (ps) 19.3         22.8         26.8
Clock slew at TT (ps)            46.5         48.7         51.0
Cells                            45,887       45,878       47,410
SLVT share                       1.8%         2.1%         4.4%
Cell area (um2)                  6,714        6,723        6,961
Wire (um)                        261,176      260,688      265,282
================================ ============ ============ ============

Run 24's netlist is not the text of run 21's (doc/plan.rst, section 13.1),
so its layout and figures differ from run 21's within the record's
tolerance. Its hold at SS is +8.7 ps against +35.0 in run 21.

Clock power of run 25 by level (mW): port, root and trunk 0.318 (44
buffers), bottom 0.520 (128), gates 0.078 (153), clones 0.244 (87),
pseudo-gates 0.073 (21), leaves 1.703 (513), macro clock buffers 0.128.
clk's top tree has 129 sinks against 125 in run 21, one more than two
levels of quarters serve at 8 a buffer, so it took a third level
(signoff/pending).

7 Worst paths of the final runs
===============================

Run 25, setup at SS (``make worst-paths GRADE=1100``):

::

    Worst 10 setup endpoints of clk at ss, 909.000000 ps
    max_delay/setup group clk
    
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_winner.held_cost[0]_reg/D (SDFHx1_ASAP7_75t_L) 1126.2 1125.2    1.0 (MET)
    u_out_port.m_axis_tdata[146]_reg/D (SDFHx1_ASAP7_75t_L) 1113.8 1107.3    6.5 (MET)
    u_out_port.m_axis_tdata[26]_reg/D (SDFHx1_ASAP7_75t_L) 1104.1 1097.5    6.6 (MET)
    u_out_port.m_axis_tdata[27]_reg/D (SDFHx1_ASAP7_75t_L) 1104.1 1096.7    7.4 (MET)
    u_out_port.m_axis_tdata[25]_reg/D (SDFHx1_ASAP7_75t_L) 1104.2 1094.9    9.2 (MET)
    u_out_port.m_axis_tdata[37]_reg/D (SDFHx1_ASAP7_75t_L) 1100.2 1090.3   10.0 (MET)
    u_out_port.m_axis_tdata[147]_reg/D (SDFHx1_ASAP7_75t_L) 1113.9 1104.0   10.0 (MET)
    u_out_port.m_axis_tdata[29]_reg/D (SDFHx1_ASAP7_75t_L) 1100.5 1090.5   10.0 (MET)
    u_out_port.m_axis_tdata[120]_reg/D (SDFHx1_ASAP7_75t_L) 1116.7 1106.2   10.4 (MET)
    u_out_port.m_axis_tdata[118]_reg/D (SDFHx1_ASAP7_75t_L) 1114.0 1103.4   10.6 (MET)

Run 25, hold at FF:

::

    Worst 10 hold endpoints of clk at ff, 909.000000 ps
    min_delay/hold group clk
    
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_col_state.u_colstate0.held_data[82]_reg/SI (SDFHx1_ASAP7_75t_L)  185.8  193.4    7.6 (MET)
    u_datapath.u_weight.costs[28]_reg/SI (SDFHx1_ASAP7_75t_L)  181.6  189.4    7.8 (MET)
    u_datapath.u_col_state.u_colstate0.held_data[77]_reg/SI (SDFHx1_ASAP7_75t_L)  186.4  194.4    8.0 (MET)
    u_datapath.u_right.g_lane[14].u_lane.state[12]_reg/SI (SDFHx1_ASAP7_75t_L)  176.2  187.4   11.2 (MET)
    u_datapath.u_col_state.u_colstate0.held_data[130]_reg/SI (SDFHx1_ASAP7_75t_L)  177.2  191.1   13.9 (MET)
    u_datapath.u_right.g_lane[2].u_lane.state[9]_reg/SI (SDFHx1_ASAP7_75t_L)  173.0  187.2   14.3 (MET)
    u_datapath.u_weight.column[31]_reg/SI (SDFHx1_ASAP7_75t_L)  169.1  183.5   14.4 (MET)
    u_datapath.u_weight.column[25]_reg/SI (SDFHx1_ASAP7_75t_L)  169.1  184.9   15.7 (MET)
    u_datapath.u_reverse.u_rev_side1.held_data[17]_reg/SI (SDFHx1_ASAP7_75t_L)  178.3  194.9   16.6 (MET)
    u_datapath.u_weight.column[17]_reg/SI (SDFHx1_ASAP7_75t_L)  168.9  185.9   17.0 (MET)

Run 24, setup at SS:

::

    Worst 10 setup endpoints of clk at ss, 1000.000000 ps
    max_delay/setup group clk
    
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_seq.step_reg/D (SDFHx1_ASAP7_75t_L) 1187.5 1167.0   20.4 (MET)
    u_datapath.u_vertical.g_lane[13].u_lane.state[7]_reg/D (SDFHx1_ASAP7_75t_L) 1201.3 1180.8   20.6 (MET)
    u_datapath.u_vertical.g_lane[2].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1208.3 1187.6   20.7 (MET)
    u_datapath.u_vertical.g_lane[11].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1198.7 1177.9   20.8 (MET)
    u_datapath.u_winner.held_cost[27]_reg/D (SDFHx1_ASAP7_75t_L) 1216.0 1194.9   21.1 (MET)
    u_datapath.u_right.g_lane[2].u_lane.state[12]_reg/D (SDFHx1_ASAP7_75t_L) 1198.6 1177.2   21.5 (MET)
    u_datapath.u_left.g_lane[3].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1202.2 1180.3   21.9 (MET)
    u_datapath.u_right.g_lane[5].u_lane.state[14]_reg/D (SDFHx1_ASAP7_75t_L) 1207.0 1185.0   22.0 (MET)
    u_datapath.u_vertical.g_lane[5].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1200.4 1178.3   22.2 (MET)
    u_datapath.u_right.g_lane[0].u_lane.state[13]_reg/D (SDFHx1_ASAP7_75t_L) 1197.9 1175.6   22.2 (MET)

Run 24, hold at FF:

::

    Worst 10 hold endpoints of clk at ff, 1000.000000 ps
    min_delay/hold group clk
    
                                         Required Actual
    Endpoint                              Delay  Delay  Slack
    ---------------------------------------------------------
    u_datapath.u_weight.costs[94]_reg/SI (SDFHx1_ASAP7_75t_L)  173.5  182.2    8.7 (MET)
    u_datapath.u_reverse.entry_column[0]_reg/SI (SDFHx1_ASAP7_75t_L)  174.7  184.3    9.6 (MET)
    u_datapath.u_weight.costs[522]_reg/SI (SDFHx1_ASAP7_75t_L)  176.1  185.8    9.7 (MET)
    u_datapath.u_reverse.u_rev_cost1.g_256x128.u_macro/addr_in[3] (fakeram_256x128)  206.8  218.2   11.4 (MET)
    u_datapath.u_reverse.column6[1]_reg/SI (SDFHx1_ASAP7_75t_L)  175.7  187.9   12.1 (MET)
    u_datapath.u_vertical.g_lane[0].u_lane.state[1]_reg/SI (SDFHx1_ASAP7_75t_L)  166.4  179.6   13.2 (MET)
    u_datapath.u_reverse.column6[2]_reg/SI (SDFHx1_ASAP7_75t_L)  174.6  188.9   14.4 (MET)
    u_datapath.u_reverse.address[10]_reg/SI (SDFHx1_ASAP7_75t_L)  174.5  189.4   14.8 (MET)
    u_datapath.u_reverse.entry_column[3]_reg/SI (SDFHx1_ASAP7_75t_L)  176.2  191.1   14.9 (MET)
    u_datapath.u_reverse.entry_column[4]_reg/SI (SDFHx1_ASAP7_75t_L)  176.6  191.8   15.2 (MET)

8 Not done in these runs
========================

* The grade's metal-only ECO rehearsal: its change file needs the grade's
  own gate names and was not written.
* The grade's clock power goal: one attempt (section 6); the fix at its
  cause, the level count of the top tree, needs a flow change that
  rebuilds both grades.

Both were taken up in runs 26 to 28 (runs/26_release_1_4.rst).
