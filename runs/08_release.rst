.. ============================================================================
.. 08_release.rst -- closing run and release 1.0
.. ============================================================================

=================================
Run 08: closure and release 1.0
=================================

Run 08 is the closing run and the release run. It is ``make signoff`` from a
clean checkout of commit 077234b with an emptied build folder, 8 threads and
8 sign-off jobs, then ``signoff run signoff/diffa_cae.toml --record`` and
``signoff run signoff/diffa_cae.toml --release`` on the same database, 12
jobs each. Commit 077234b is release 1.0. The commits after it change only
documents, run records, report scripts, tests and CI targets, and no input
of the flow or of the sign-off checks other than record.

1 Verdicts
==========

The verdicts are listed in the following table.

======================== ===================================================
Run                      Verdict
======================== ===================================================
``make signoff``         SIGNOFF FAIL: 27 passed, record failed, since
                         ``runs/signoff.csv`` held run 05's figures
``--record``             SIGNOFF PASS: 27 passed, record wrote 16 figures
                         and was not compared
``--release``            SIGNOFF PASS: 28 passed, nothing open
check-floorplan          25 of 25 items passed
Scan shift simulation    PASS, 16 chains of 406 to 407 flops shift exactly
Four-state check         PASS on RTL and netlist
``make views``           9 views, 9 read back, 0 failed
======================== ===================================================

The failing record items of ``make signoff`` were::

    fail excepted_endpoints: 2502, recorded as 2520 (within 0.02)
    fail exceptions: 16, recorded as 14 (within 0.02)
    fail hold_slack_ns: 0.010767, recorded as -0.039693 (within 0.02)

Each follows from a change that run 07's record explains (the named crossing
endpoints, the bound of the scan crossings and the repaired shift hold).
``runs/signoff.csv`` now holds run 08's figures. The lock check is not
applicable in the clean checkout, which has no lock to compare with, and
passes in the working tree.

2 Figures
=========

The sign-off figures are listed in the following table. Power and IR drop
rest on the typical-only SRAM models and the specified macro powers, so they
are estimates.

=============================== =================== ==================
Figure                          Limit               Run 08
=============================== =================== ==================
Setup, SS / TT / FF, ``func``   >= 0                +27.2 / +132.9 /
                                                    +185.6 ps
Hold, SS / TT / FF, ``func``    >= 0                +37.3 / +22.3 /
                                                    +10.8 ps
Setup, SS, ``shift``            >= 0                +4,768.9 ps
Hold, SS / TT / FF, ``shift``   >= 0                +37.3 / +22.3 /
                                                    +10.8 ps
Clock slew at TT                <= 60 ps            41.6 ps
Clock skew at SS                                    81 ps
Insertion, ``clk`` SS / FF                          316 / 187 ps
Insertion, ``hclk`` SS / FF                         196 / 118 ps
Port register skew, ``clk``     <= 50 ps            14.4 ps
Static IR drop, VDD / VSS       <= 3%               2.58% / 0.94%
Power, workload at TT                               80.2 mW, 66.7 mW
                                                    SRAM
DRC, judged markers             0                   0
DRC, stock markers                                  21,976
LVS                             clean               clean
Router violations               0                   0
Utilization after routing                           57.3%
Cells, synthesized / placed     <= 104,000          37,963 / 45,717
Standard-cell area                                  6,768 um2
Die area                        30,590 to 30,591    30,590.9 um2
                                um2
Coverage, lines / branches      >= 90%              99.8% / 99.5%
Mutants, all / control          >= 85% / >= 70%     100% / 95%
Throughput                      >= 1000             1000 pixels per
                                                    kcycle
=============================== =================== ==================

The stage results of the flow are listed in the following table (WNS in ps,
TNS 0 unless given). The ECO stage found nothing to repair and passed the
routed database on unchanged.

================== ================ ======== ============= ========
Point              Setup SS         Hold SS  Setup FF      Hold FF
================== ================ ======== ============= ========
After tree repair  +11.2            +45.7    +176.3        +16.2
After global route -11.7 / -53.2    +44.0    +164.7        +15.2
Extracted, flow    +31.4            +37.3    +189.0        +10.8
Sign-off           +27.2            +37.3    +185.6        +10.8
================== ================ ======== ============= ========

The run times per stage were: floorplan 9 s, place 176 s, repair 47 s, tree
84 s, tree repair 120 s, global route 155 s, detailed route 2,543 s, ECO
56 s, finish 136 s. Detailed routing ended with 0 violations.

3 Clock tree and skew
=====================

The derived tree settings of run 07 (``07_closure.rst``, section 1) gave a
clock slew of 41.6 ps at TT, 18.4 ps under the limit and inside the 45 ps
target. The worst sinks are the ``u_out_port`` slot flags and the
``u_seq`` step copies on one net of fanout 9::

    41.6 register u_out_port.write_slot[0]_reg/CLK   BUFx12_ASAP7_75t_L   9  101.8
    38.8 register u_seq.g_step[4].copy_reg/CLK       BUFx12_ASAP7_75t_L   9  101.8

``make timing-reports`` (``flow/report_skew.tcl``) gives the skew of 81 ps at
SS as the spread of the registers' mean arrival. It is set by
``u_datapath.u_reverse.column6[4]_reg`` at 271.6 ps, behind the reversal
buffer's clock gate, and ``u_datapath.u_weight.column[16]_reg`` at 352.8 ps,
behind the weight unit's gate. Both ends are gated registers. The arrivals
by sink class are listed in the following table (mean of early and late at
SS, in ps).

========= ===== ========================
Class     Sinks Min / mean / max
========= ===== ========================
macro         8 234.6 / 291.7 / 327.3
gated     5,069 271.6 / 316.8 / 352.8
port        571 301.8 / 311.2 / 326.8
ordinary     18 316.3 / 326.0 / 346.8
========= ===== ========================

The skew costs no setup slack. On none of the worst 100 register paths at SS
does the skew term work against the check by more than the slack. It sets
the hold slack of 50 of the worst 100 paths at SS (44 macro to gated, 6
gated to gated) and 22 at FF (15 gated to gated, 6 gated to macro, 1 port to
macro). Every one of them meets hold, with the hold buffers of the tree
repair. The skew was not reduced. It comes from the builder's balancing of
the gated branches against each other, and a balanced gated tree would need
a trunk of its own, which was not tried. The cost is hold
buffer area, not slack.

4 Exceptions
============

``flow/report_exceptions.tcl`` lists every exception of ``func.sdc`` and
``shift.sdc`` with the endpoints it covers, and fails when an endpoint lies
outside the class its reason names. It was run from commit 1613bb7 on run
08's database, because the version at 077234b skipped the bound inside the
``if`` block of ``func.sdc`` without a word. The results are listed in the
following table.

================ ============= ========= =====================================
Exception        SDC line      Endpoints Endpoint classes
================ ============= ========= =====================================
rst_n bound,     func 83, 84   1         ``u_reset_sync.stage1_reg/D``
hold cut
scan_in bound,   func 94, 95   16        first flop ``SI`` of each chain
hold cut
scan_out bound,  func 96, 97   16        ``scan_out`` ports
hold cut
hclk to clk      func 127, 129 786       working copy 784, synchronizer
bound, hold cut                          first stages 2
clk to hclk      func 132, 134 20        report flags 18, synchronizer first
bound, hold cut                          stages 2
Scan crossing    func 144, 145 9         ``SI`` of the core flops behind the
bound, hold cut                          9 lockup latches
Hold cut hclk    shift 101     786       working copy 784, synchronizer
to clk data                              first stages 2
Hold cut clk     shift 103     20        report flags 18, synchronizer first
to hclk data                             stages 2
================ ============= ========= =====================================

Every exception covers only the endpoints its reason names, with 0
endpoints outside in both modes. The hclk-to-clk bound reaches only the
configuration copy and the synchronizer inputs, and the shift hold cuts
reach only ``D`` pins across the domains, no ``SI`` pin. Each pair of bound
and hold cut is counted twice, so the table sums to 1,696 in ``func`` and
806 in ``shift``, which equals the sign-off's 2,502 excepted endpoints. Its
28,614 timed endpoints are the 14,307 of each mode. The sign-off counts 16
exceptions against the 14 of the table. The difference was not traced.

In run 05 the two crossing bounds named the clocks only, and covered 8 scan
inputs behind the lockup latches besides the crossing registers. The report
was seen to fail on three bad inputs in ``tests/cases/exceptions/``: a
fabric bound on every clock (11,639 endpoints outside), a shift hold cut
on ``SI`` pins (8 outside) and a bound hidden in a loop.

5 Open points
=============

* The IR drop is analysed at TT only. Scaled to SS it is about 2.9% of
  0.63 V on VDD, which leaves the SoC's grid about 0.1% (integration notes,
  section 6).
* Hold at FF is +10.8 ps at the block. Flat timing at a top can read a few
  ps less.
* Every SRAM figure is an estimate on the typical-only abstract models.
* The skew of section 3 was not reduced.
* The ECO path that changes cells reroutes every net (``07_closure.rst``,
  section 3). It was tried once, on run 06's database, and not used here.
