.. ============================================================================
.. 14_release_1_2.rst -- release 1.2, signed off
.. ============================================================================

==================================
Run 14: release 1.2, signed off
==================================

Run 13 missed setup at SS in ``func`` by 0.95 ps on the enable of
``u_seq.u_table_gate`` and the slew limit at FF on ten pins. Run 14 is
``make signoff`` from a clean checkout of commit 606cb18 with an emptied
build folder, 8 threads and 8 sign-off jobs, then ``signoff run
signoff/diffa_cae.toml --record`` and ``--release`` on the same database.
It changes how the flow reads the port budgets and adds a slew repair on a
global route (Diffa-CAE plan, section 7.5). Release 1.2 is commit
4688c52, which adds this run's record (``runs/signoff.csv``) and
documents to 606cb18 and changes no flow input.

1 Causes
========

**Port budget reference.** The SDC counts every port budget from the
register nearest the mean clock arrival, and picks it when the SDC is read
(the sign-off's ``at_mean_arrival``). The sign-off reads its extraction
first and then the SDC, one corner at a time. The flow's stages read the
SDC first, with no parasitics. On run 13's routed database the ECO stage
so picked ``u_in_port.head_data[10]_reg`` and the sign-off picked
``u_datapath.u_weight.costs[437]_reg``, whose arrival is 12.4 ps later.
The following table gives the table gate's enable on run 13's database in
four sessions of the same extraction (``eco_routed.spef``).

================================ ========== ===========================
Session                          Slack (ps) Reference register
================================ ========== ===========================
SDC, then SPEF; SS and FF         +11.37    ``u_in_port.head_data[10]``
SDC, then SPEF; SS alone          +11.37    ``u_in_port.head_data[10]``
SPEF, then SDC; SS and FF         -0.12     ``u_vertical...state[6]``
SPEF, then SDC; SS alone          -0.95     ``u_weight.costs[437]``
Sign-off, SS                      -0.95     ``u_weight.costs[437]``
================================ ========== ===========================

The same error reached every stage after the tree: the repair after the
tree (``cts_repair``) timed the port paths against a register that its own
estimate placed about 15 ps early, and left the gate enables short.

**Slew at FF.** The ten pins lie on one net, a BUFx10 driving 98 loads from
one end of their 21 um strip (``read_pending`` of ``u_colstate0``). Its
loads read 155 ps on the placement estimate, 240 ps on the global route's
estimate and 324 ps at FF once extracted (305 ps at SS). The wire tree
holds 7.9 kOhm in 263 segments. The SLVT twin of the driver, tried on run
13's extraction, left 320.75 ps: the wire sets the slew.

2 Fix
=====

- flow/setup.tcl splits the constraints into ``load_rc`` and ``load_sdc``.
  Each stage with a built tree sets its parasitics in between: the
  placement estimate in ``cts_repair``, the global route in ``groute``, the
  extraction in ``eco``, ``finish`` and the branch and clock slew reports.
- flow/cts_repair.tcl repairs slew once more on a global route with 30%
  margin, after hold repair, and legalizes. 30% covers the ratio of 1.35
  from the global route to the extraction on the net above.
- The clock gate SLVT swap of the ECO stage is a shared procedure
  (``gate_twins``) with its 10 ps window.

Two trials went before this form, each from run 13's tree database
(``cts.odb``) through the global route:

- A fanout limit of 64 on the repair after the tree split the 14 nets of
  more than 64 loads with BUFx3 drivers of 64 loads each; the worst slew on
  the global route rose to 296 ps at SS. Dropped.
- The gates' SLVT twins ahead of the setup repair after the tree: setup
  repair reached +4.0 ps, then hold repair delayed the head gate's enable
  and setup ended at -72.6 ps. Dropped; the twin stays in the ECO stage.

With the reference picked on the placement estimate, the repair after the
tree starts 15 ps worse than in run 13 (-134.8 against -119.5 ps, with its
10 ps margin) and ends at -2.5 ps at SS; the global route reads -29.0 ps
(run 13 -19.2 ps against the early reference). Run 14 repeated the trials'
cts, cts_repair, decap and groute figures exactly.

3 ECO stage
===========

On the routed database the ECO stage read setup +13.6 ps and hold -1.9 ps
at SS on ``spare_band_r1_c7_flop_0/SI``, a spare flop's scan link. No gate
was within the SLVT window. Hold repair added one delay cell, so the stage
took its timing ECO path: every signal net routed again from a new global
route (0 violations after 7 passes; the stage took 49 minutes). It then read setup +13.9 ps, hold
+27.2 ps at SS and +8.1 ps at FF.

4 Verdicts
==========

========================== =================================================
Run                        Verdict
========================== =================================================
``make signoff``           SIGNOFF FAIL: 27 passed; failed record on
                           ``wire_length_um`` (261,138 um against run 09's
                           255,170 um, within 5,100 um)
``--record``               SIGNOFF PASS: 27 passed, record wrote 16 figures
``--release``              SIGNOFF PASS: 28 passed, nothing open; record
                           18 of 18 against run 14
Slack                      36 of 36: setup at SS +14.1 ps (``s_axis_tuser``
                           to ``u_seq.u_table_gate`` ENA), hold at FF
                           +8.1 ps (a scan link)
Electrical                 13 of 13: worst data slew 256.5 ps at SS,
                           236.4 ps at FF
Clocks                     16 of 16: port register skew of ``clk`` 17.8,
                           14.5 and 12.1 ps at SS, TT and FF, of ``hclk``
                           6.9, 5.4 and 4.6 ps; clock slew at TT 50.4 ps
check-floorplan            26 of 26 items, 6,562 of 6,562 scan flops on
                           chains, 52 of 52 spare flops
Scan shift simulation      PASS, 16 chains of 410 to 411 flops
Four-state check           PASS on RTL and netlist
``make views``             9 views written and read back
``make ir-typical``        PASS: 80.9 mW, VDD 0.62%, VSS 0.66% at TT
``make spare-report``      PASS: 728 of 728, revision ties within 0.69 um
``make decap-report``      PASS: 126.99 pF at SS
``make branch-report``     PASS: every port register within 35 ps of its
                           clock's mean at SS, TT and FF
========================== =================================================

The record check failed in ``make signoff`` because the wire grew by 2.3%,
0.3% beyond the check's 2%: the slew repair on the global route added
buffers, and the ECO stage routed every net again. ``--record`` writes run
14's figures, against which later runs are checked. Checks that were not
applicable: frozen, antenna (no antenna rules in the kit), rebuilt, levels,
faults, and lock in the clean checkout. The sign-off's DRC counted 34,717
markers in 16 rules that stock blocks break too, which it does not judge
(run 11: 34,546).

5 Branch report
===============

The branch report (``make branch-report``, on the sign-off's parasitics)
for the branches of run 13's table, at SS (mean 375.6 ps), is given in the
following table.

================================ ===== ====== ====== ====== ====== ======
Branch                           Regs  Dist   Gate   Min    Mean   Max
                                       (um)   (ps)   (ps)   (ps)   (ps)
================================ ===== ====== ====== ====== ====== ======
``u_datapath.u_weight``            898   63.6  225.6  362.7  384.4  425.9
``u_in_port.u_skid_gate``          168    2.8  276.0  361.1  364.4  367.0
``u_in_port.u_head_gate``          168    5.1  276.2  360.3  364.4  368.5
``u_seq.u_table_gate``             768    2.6  238.8  353.1  360.8  364.7
``u_datapath.u_right``             422   11.3  234.2  354.3  363.8  372.1
``u_datapath.u_reverse``           249   23.5  277.3  395.0  409.7  423.9
Ungated register tree              139      -      -  358.4  370.5  399.2
================================ ===== ====== ====== ====== ====== ======

The branch means of ``clk`` at SS lie between 354.7 and 414.5 ps. The port
registers lie within 17.8 ps of the mean at SS, 14.5 ps at TT and 12.1 ps
at FF (``u_out_port.m_axis_tdata[39]_reg``), and within 6.9 ps for
``hclk``.

Setup at SS from the input ports to the clock gate enables, from the branch
report, is given in the following table.

================================= ========== ========== ========== ==========
Enable                            Run 11     Run 13     Run 14     Gate clock,
                                  (ps)       (ps)       (ps)       run 14 (ps)
================================= ========== ========== ========== ==========
``u_seq.u_table_gate``            +20.8      +11.4 (b)  +14.5      223.6
``u_in_port.u_head_gate``         +12.7 (a)  +32.0      +21.5      258.9
``u_in_port.u_skid_gate``         +19.8      +39.9      +33.5      258.8
================================= ========== ========== ========== ==========

(a) with the SLVT twin of run 11's ECO stage. (b) read with the early
reference; the sign-off read -0.95 ps. Runs 11 and 13 were read with the
early reference, run 14 with the sign-off's. The ECO stage's SLVT swap
acted on no gate in run 14.

6 Before and after
==================

Power and IR rest on typical-only SRAM models and are estimates.

============================== ============ ============ ============ ============
Figure                         Run 09       Run 11       Run 13       Run 14
============================== ============ ============ ============ ============
Setup SS / TT / FF, ``func``   +23.8 /      +13.0 /      -0.95 /      +14.1 /
                               +128.1 /     +117.5 /     +106.6 /     +119.9 /
                               +181.3 ps    +173.8 ps    +163.2 ps    +176.6 ps
Hold SS / TT / FF, ``func``    +37.4 /      +23.3 /      +36.9 /      +27.2 /
                               +21.8 /      +23.2 /      +26.0 /      +15.7 /
                               +11.0 ps     +6.8 ps      +17.3 ps     +8.1 ps
Setup at SS, ``shift``         +4,768.2 ps  +4,771.4 ps  +4,771.4 ps  +4,770.6 ps
Port register skew, ``clk``    12.4 ps (c)  50.6 ps      16.8 ps      17.8 ps
Mean arrival of ``clk`` at SS  316.9 ps     333.8 ps     372.4 ps     375.6 ps
Branch means of ``clk`` at SS  292 to 334   287 to 365   355 to 409   355 to 415
Clock slew at TT               40.4 ps      46.8 ps      48.2 ps      50.4 ps
Slew at FF, worst data pin     pass         pass         323.8 ps     236.4 ps
IR at SS, VDD / VSS            0.65/0.82%   0.68/0.82%   0.66/0.82%   0.66/0.82%
IR at TT, VDD / VSS            0.61/0.68%   0.64/0.66%   0.62/0.66%   0.62/0.66%
Power at SS                    78.6 mW      78.8 mW      79.1 mW      79.1 mW
Placed cells                   --           46,240       46,683       46,701
Utilization                    57.3%        57.5%        57.7%        57.7%
Wire length                    255,171 um   255,663 um   256,706 um   261,138 um
Stock DRC markers              34,307       34,546       not read     34,717
Router violations              0            0            0            0
============================== ============ ============ ============ ============

(c) from the branch report on run 09's sign-off parasitics.

Everything release 1.1 met is met: setup and hold in both modes at every
corner, IR within 1.5% per rail at SS and TT, clock slew, SLVT share
(10.6%), 16 balanced chains, throughput (1000 pixels per kcycle),
bit-exact results (bench 16 of 16, gate-level 24 of 24), coverage (lines
99.8%, branches 99.5%), mutants (100% and 95%), outline, M7 reservation,
views 9 of 9 read back and signal pins. The 728 spare cells, 126.99 pF of
decap and the ``ID`` register of run 11 stay.

7 Left open
===========

- The hold slack at FF (+8.1 ps) is 2.9 ps below run 13's 17.3 ps and
  1.3 ps above run 11's 6.8 ps; it ends on a scan link.
- The ECO stage routed every net again for one delay cell. A timing ECO
  of one cell changes every metal mask.
- The branch balance is still set on the placement estimate.
