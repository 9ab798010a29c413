.. ============================================================================
.. 17_release_1_3.rst -- release 1.3, power recovery, two targets open
.. ============================================================================

===================================================
Run 17: release 1.3, power recovery, two targets open
===================================================

Release 1.3 lowers the block's logic power at the same RTL, clock, outline,
limits and workload as release 1.2 (run 14). Run 17 is ``make gds`` from a
clean checkout of commit 58ed89f with an emptied build folder and 8
threads, then ``make signoff`` on the same build folder at commit c59c58d,
which adds only the pending list to 58ed89f, so no stage ran again. Run 16
was the same build at 9db7284 and was stopped at the finish stage (section
3). The sign-off gives logic power 10.91 mW against 12.45 mW (87.7%) and
standard-cell leakage 0.386 mW against 0.868 mW (-55.5%). Two targets are
open: the clock power is 80.9% of run 14's against 80%, and the branch
means of ``clk`` spread over 52.5 ps after routing against 40 ps.

1 Where the power went in release 1.2
=====================================

Run 14 was rebuilt from 4688c52 on this machine for its database and power
run. It repeated run 14's figures exactly (79.108 mW, setup +14.1 ps at
SS, SIGNOFF PASS with 28 passed). ``make power-classes`` on its sign-off
gives the following table, at SS with the workload's activity. The macro
power holds 44 mW of the specification's estimate and 22.66 mW from the
SRAM Liberty, and all of it is an estimate.

=============================== ====== ========= ========= ======= ======= ========
Class (run 14)                  Cells  Internal  Switching Leakage Total   Share of
                                       (mW)      (mW)      (mW)    (mW)    logic (%)
=============================== ====== ========= ========= ======= ======= ========
Clock tree buffers              993    1.736     1.493     0.061   3.291   26.4
of which branch delay chains    47     0.231     0.031     0.002   0.264   2.1
of which macro clock buffers    8      0.036     0.080     0.000   0.116   0.9
Clock gates                     152    0.037     0.006     0.005   0.048   0.4
Registers                       6,519  3.682     0.342     0.162   4.186   33.6
Lanes (left, right, vertical)   20,507 1.620     1.074     0.477   3.174   25.5
Other logic by unit             10,843 0.493     0.775     0.140   1.405   11.3
Hold and delay cells            6,826  0.137     0.132     0.016   0.285   2.3
Spare cells                     780    0.050     0.000     0.006   0.056   0.5
Logic power                     --     7.755     3.823     0.868   12.446  100
Macros (Liberty and estimate)   8      --        --        --      66.662  --
=============================== ====== ========= ========= ======= ======= ========

Leakage was 0.537 mW in LVT and 0.331 mW in the 8,952 SLVT cells. The
largest consumers that the layout can change are the clock tree (3.29 mW,
26.4% of the logic power, 0.26 mW of it in branch delay chains) and the
leakage of the standard cells (0.87 mW). The registers' power (4.19 mW) is
mostly their clock pins, set by the flop type and the workload.

2 Changes
=========

**Clock trees** (flow/cts.tcl, Diffa-CAE plan, section 5.5). The tree
builder and the branch delay chains are gone. Gates of over 64 registers or
over 30 um of span are cloned beside their register groups (158 clones),
ungated registers hang on pseudo-gate buffers (29), every gate drives one
leaf buffer for each cluster of up to 32 registers (491 leaves), and a
quartered top tree of equal depth from a BUFx16f at each clock port drives
the gates. Bottom, pseudo-gate and leaf buffers take the size from their
level's list (BUFx2 to BUFx12) whose arrival lies nearest the level's
median. The trees hold 700 buffers (run 14: 993) and 310 gates (152).

The trials on run 14's placed database, each through the repair after the
tree, are given in the following table. Arrivals are at SS, spreads on the
global route of ``cts_repair``, and the clock power is OpenSTA's clock group
at SS with its default activity, all on estimates.

===== ========================================= ======== ======== ======== ========
Trial Tree                                      clk mean Spread,  Spread,  Clock
                                                (ps)     placed   global   power
                                                         (ps)     route    (mW)
                                                                  (ps)
===== ========================================= ======== ======== ======== ========
C     tree builder and branch chains            405.1    64.8     --       3.31
      (release 1.2)
J     clones of at most 64 registers, leaves,   265.1    112.1    --       2.22
      quartered top tree, slew sizes only
P     clones and leaves within a span, each     265.5    36.6     39.5     3.39
      level sized to the arrival that 90% of
      it reach
R     as P, each level sized to its median      278.6    42.6     45.4     2.97
Y     as R, small groups may span twice as far, 276.0    39.7     41.6     2.67
      leaves of up to 32 registers (released)
===== ========================================= ======== ======== ======== ========

With the workload's activity of run 14 applied by name, trial Y read a
clock power of 2.81 mW against 3.52 mW for trial C (-20%). Y was released
as the best balance of the two targets.

**Threshold mix** (flow/vt_swap.tcl, plan 7.6). A stage between detailed
routing and the ECO stage moves data cells with slack from LVT to RVT and
SLVT cells back to LVT, with guards on setup and hold at SS, TT and FF and
on slew. Swaps keep the footprint, so the routing stays.

**scan_en for the clones** (flow/cts_repair.tcl). Run 16 left 42 clone SE
pins over the 320 ps slew limit at SS (worst 410.6 ps on
``u_datapath.u_vertical.u_gate.u_icg_clone_12/SE``), because the clones
load the ``scan_en`` nets that the repair stage had buffered for their
gates alone, and the resizer leaves constant nets alone. The repair after
the tree now lifts the case on ``scan_en`` around both design repairs, as
the repair stage does. Run 17's worst SE slew is 241.1 ps at TT.

3 Stages
========

``cts`` built the trees in 266 s: mean arrival of ``clk`` 275.9 ps at SS
and branch means within 39.7 ps on the placement estimate, 286.4 ps and
41.6 ps on the global route of ``cts_repair``, 287.1 ps and 42.5 ps on the
global route of ``groute``. Setup on the global route read -19.1 ps at SS
(run 14: -29.0 ps). Detailed routing ended with 0 violations in 737 s.

The threshold mix ran in 205 s, as shown below (from its log).

::

   before   setup ss  WNS      5.5 ps   hold ff  WNS      9.7 ps
   after    setup ss  WNS      7.9 ps   hold ff  WNS      9.6 ps
   after    L 15961 cells 34.7%   SL 834 cells 1.8%   R 29232 cells 63.5%
   Leakage at ss     0.7238 mW to 0.3630 mW, 49.9% less
   Threshold swaps   31598 cells, routing kept

The ECO stage gave four clones of the table gate their SLVT twins (setup
+7.9 to +11.0 ps at SS in its own timing) and found no hold miss, so it
kept the routing and took 57 s. In run 14 one delay cell made it route
every net again (49 minutes).

4 Verdicts
==========

The verdicts of run 17 are given in the following table.

========================== =================================================
Run                        Verdict
========================== =================================================
``make signoff``           SIGNOFF FAIL: 26 passed; failed goals
                           (``clock_power_mw`` 2.7016 mW, at most 2.671 mW)
                           and record (``cell_area_um2`` 6,736 against
                           6,888 um2, and ``logic_power_mw`` not recorded)
``--record``               SIGNOFF OPEN: 26 passed, open: the clock power
                           goal; 17 figures written to ``runs/signoff.csv``
``--release``              SIGNOFF FAIL: 27 passed, record 19 of 19;
                           failed the clock power goal, which a release
                           may not leave open
Slack                      36 of 36: setup at SS +9.5 ps, hold at FF +9.6 ps
Electrical                 13 of 13: worst slew 274.9 ps at SS, 244.7 ps
                           at FF
Clocks                     16 of 16: port register skew of ``clk`` 16.3,
                           12.7 and 10.7 ps at SS, TT and FF, of ``hclk``
                           7.4, 5.0 and 3.7 ps; clock slew at TT 52.7 ps
Goals                      logic power 10.912 mW (at most 11.201 mW), pass;
                           clock power 2.702 mW (at most 2.671 mW), fail
check-floorplan            26 of 26 items, SLVT 1.8% of 46,027 cells
Scan shift simulation      PASS, 16 chains of 410 to 411 flops
Four-state check           PASS on RTL and netlist
``make views``             9 views written and read back
``make spare-report``      PASS: 728 of 728, 16 revision ties within
                           0.69 um of their loads
``make decap-report``      PASS: 128.03 pF at SS (run 14: 126.99 pF)
``make branch-report``     FAIL: branch means of ``clk`` over 52.5 ps at
                           SS (limit 40 ps); mean insertion 259.3 ps
                           (limit 300 ps) and every port register within
                           35 ps of its clock's mean pass
``make power-classes``     PASS, table in section 5
========================== =================================================

Checks that were not applicable: frozen, antenna (no antenna rules in the
kit), rebuilt, levels, faults, and lock in the clean checkout. The DRC deck
counted 34,618 markers in rules that stock blocks break too, which it does
not judge (run 14: 34,717).

The branch means of ``clk`` lie between 237.7 ps
(``u_out_port.u_head_gate.u_icg``, 243.6 ps, and the ungated branch) and
290.2 ps (``u_datapath.u_reverse.u_gate.u_icg_clone_5``). The gates' own
clock arrivals spread over 32 ps (184.9 to 216.8 ps): the quarters of the
top tree have equal depth but not equal wire, and the sizing of the lower
levels cannot take up all of it. The global route read 42.5 ps, so
routing added 10 ps.

5 Power before and after
========================

The following table compares the sign-off's power at SS with the
workload's activity (``make power-classes``).

=============================== ========== ========== ==========
Class                           Run 14     Run 17     Change
                                (mW)       (mW)
=============================== ========== ========== ==========
Clock tree buffers              3.291      2.401      -27.0%
Clock gates                     0.048      0.300      +0.252
Clock power (sign-off)          3.339      2.702      -19.1%
Registers                       4.186      4.233      +1.1%
Lanes (left, right, vertical)   3.174      2.542      -19.9%
Other logic by unit             1.405      1.142      -18.7%
Hold and delay cells            0.285      0.237      -16.8%
Leakage of standard cells       0.868      0.386      -55.5%
Logic power                     12.446     10.912     -12.3%
Total, macros included          79.108     77.574     -1.9%
=============================== ========== ========== ==========

The clock tree's internal power fell from 1.736 to 0.885 mW, with smaller
buffers and no chains. Its switching power rose from 1.493 to 1.502 mW:
the 491 leaf nets and the clones' enable and clock pins carry about as
much wire and pin as the builder's tree did. The 158 clones added
0.25 mW in the gates.

6 Before and after
==================

Power and IR rest on typical-only SRAM models and are estimates.

============================== ============ ============
Figure                         Run 14       Run 17
============================== ============ ============
Setup SS / TT / FF, ``func``   +14.1 /      +9.5 /
                               +119.9 /     +112.8 /
                               +176.6 ps    +165.2 ps
Hold SS / TT / FF, ``func``    +27.2 /      +29.8 /
                               +15.7 /      +18.3 /
                               +8.1 ps      +9.6 ps
Setup at SS, ``shift``         +4,770.6 ps  +4,732.5 ps
Mean arrival of ``clk`` at SS  375.6 ps     259.3 ps
Branch means of ``clk`` at SS  355 to 415   238 to 290
Port register skew, ``clk``    17.8 ps      16.3 ps
Clock slew at TT               50.4 ps      52.7 ps
Worst data slew at FF          236.4 ps     244.7 ps
Clock power at SS              3.339 mW     2.702 mW
Logic power at SS              12.446 mW    10.912 mW
Leakage, standard cells        0.868 mW     0.386 mW
Flavours (logic cells)         LVT 89.4%,   LVT 34.7%,
                               SLVT 10.6%   SLVT 1.8%,
                                            RVT 63.5%
Decap at SS                    126.99 pF    128.03 pF
IR at SS, VDD / VSS            0.66/0.82%   0.65/0.82%
Power at SS                    79.1 mW      77.6 mW
Placed cells                   46,701       46,027
Cell area                      6,888 um2    6,736 um2
Utilization                    57.7%        57.2%
Wire length                    261,138 um   261,760 um
Stock DRC markers              34,717       34,618
Router violations              0            0
============================== ============ ============

Everything release 1.2 met is met again except what section 7 lists as
open: setup and hold in both modes at every corner, IR within 1.5% per
rail, slew, clock slew, port register skew, SLVT share, 16 balanced
chains, spares and revision ties, the ``ID`` register (release 0x12),
M7 reservation, DRC, LVS and the views.

7 Left open
===========

- **Clock power**: 2.702 mW against the goal of 2.671 mW (80% of run 14's
  3.339 mW), 80.9%. Three attempts were made: the tree sized for slew
  alone (trial J, 2.22 mW at default activity, branch spread 112 ps),
  sizing for balance (trials P, R and Y), and RVT twins for the clock
  buffers on run 17's routed database. RVT leaves read 2.64 mW but cost
  12.6 ps of setup at SS (+9.5 to -3.1 ps), and RVT buffers above the
  leaves read 2.63 mW but moved the mean arrival from 259 to 311 ps. The
  goal stands in signoff/pending.
- **Branch spread**: 52.5 ps at SS after routing against 40 ps (section 4),
  listed in signoff/pending. The top tree would need its quarters balanced
  by wire, or the bottom level sized against the routed arrival.
- Hold at FF is +9.6 ps, on a scan link. The ECO stage still cannot repair
  setup beyond the clock gates' SLVT twins (``repair_timing -setup``
  crashes on the routed database).
- The decap budget (253 pF) is missed: 128.03 pF placed. The tree freed
  152 um2 of cell area, which the decap stage filled (491 more cells).
