.. ============================================================================
.. 07_closure.rst -- closure run with derived clock tree and ECO stage
.. ============================================================================

==============================
Run 07: first closure attempt
==============================

``make signoff`` from an emptied build folder at commit 5003313, 8 threads
and 8 sign-off jobs. Against run 06 it carries four changes: the clock tree
settings derived from the slew limit, crossing bounds that name their
endpoints, the timing ECO stage after detailed routing, and the hand-off
views. The RTL is that of the freeze (787dd04). The run failed in routing,
drc, lvs and constrained, for two causes that commit 077234b removed, and
run 08 repeated it.

1 Clock tree settings
=====================

1.1 Derivation
--------------

The clock slew limit is 60 ps at the registers' clock pins at TT. The tree
uses ``BUFx12_ASAP7_75t_L`` and is estimated on M5 (19.3 ohm/um,
0.1716 fF/um). ``flow/cts_budget.py`` models a clock net as the buffer
driving one wire with its loads at the far end, with a far-end slew of
sqrt(driver slew^2 + Elmore delay^2). The driver slew is read from the TT
Liberty table of the buffer at the wire's load. A quarter of the limit is
kept for routing detours and coupling, so the target is 45 ps. The results
are listed in the following table.

=============================== ========== ==================================
Case                            Bound      Use in the tree
=============================== ========== ==================================
Trunk, wire to two buffer       136 um     half of it (68 um) is the longest
inputs of 1.25 fF                          clock wire, since a branch point
                                           can add the other branch's wire
Leaf, wire to 20 flop clock     102 um     half of it (51 um) is the sink and
pins of 0.49 fF                            gate cluster diameter
Buffer spacing                  68 um      30 um is used (section 1.2)
=============================== ========== ==================================

The model puts the far-end slew of the 199 um, three-gate net of the old
tree at 82.6 ps, against 72.8 ps in the timer's placement estimate, so it
errs on the safe side. ``cts.tcl`` now clusters the clock gates with the
derived diameter (they were clustered with the builder's default before) and
ends the tree with ``repair_clock_nets -max_wire_length 68``, which split 12
long clock wires in the trial.

1.2 Trials on run 06's placement
--------------------------------

Each variant ran the tree, its repair and global routing on run 06's
repaired placement. Slew is the worst sink slew at TT on the placement
estimate (``flow/report_clock_slew.tcl``), slack is at global route. The
results are listed in the following table.

================================ ========== ============ ============ =========
Tree                             Slew (ps)  Setup SS     Hold FF      Used
================================ ========== ============ ============ =========
Run 06 (30 um, diameter 40)      72.8       -30.8 ps     -2.5 ps      no
Derived, spacing 68 um           50.2       -59.7 ps     -24.7 ps     no
Derived, spacing 30 um           43.5       -11.7 ps     +15.2 ps     yes
Derived, spacing 30, diameter 40 43.5       -12.6 ps     +10.5 ps     no
================================ ========== ============ ============ =========

In run 06's tree the worst slews were at ``u_in_port.u_head_gate`` and
``u_in_port.u_skid_gate`` (72.8 and 70.7 ps), fed by one 199 um net with
three gates, and at the read flags of the SRAM wrappers (60.5 ps), on a
sparse ungated net along the macro row. The clock slew at sign-off stayed
under 60 ps only because routing happened to shorten those nets. At the
full 68 um spacing the builder added delay buffers to balance the tree, the
gate arrivals moved by 20 to 30 ps against their enable paths, and setup fell
by 29 ps. At 30 um every wire stays well inside the bound, and setup and hold
both improved on run 06.

1.3 Result
----------

The flow's figures with the derived tree are listed in the following table
against run 06 (WNS in ps, in ``func``).

================== ================ ================
Point              Run 06           Run 07
================== ================ ================
Tree repair, SS    -12.8            +11.2
Global route, SS   -30.8            -11.7
Global route, FF   -2.5 (hold)      +15.2 (hold)
Extracted, SS      +15.1            +31.4
Extracted, FF hold +8.8             +10.7
Sign-off setup SS  +22.4            +29.2
Sign-off hold FF   +7.4             +10.7
Clock slew, TT     40.0 ps          43.3 ps
Clock skew, SS     87 ps            81 ps
Insertion, SS      301 ps           316 ps
================== ================ ================

The clock slew at sign-off is 43.3 ps, 16.7 ps under the limit, within the
45 ps target of the derivation. Unlike run 06's 40.0 ps, it no longer rests on
routing shortening the long gate nets, because no clock wire is longer than
68 um.

2 SRAM wrapper hold registers
=============================

``make hold-probe`` builds the bench with the held read word of ``sram_sp``
replaced by its bitwise inverse and runs all twelve bench runs. Five fail
(``+test=stall +seed=1``, ``core_reset``, ``fabric_reset``, ``errors`` and
``short``), and the unchanged RTL passes all twelve. The datapath's read
registers are clocked by the step enable, so a stall between a read and the
next step makes them take the held word. The hold registers therefore stay,
and doc/plan.rst, section 4.5, names the probe as the reason.

3 ECO stage
===========

The ECO stage (``flow/eco.tcl``) extracts the routed design, repairs setup
with no margin and hold with 3 ps at SS and FF, and legalizes only the
changed cells. In run 07 it found nothing to repair::

    before  setup ss  WNS     31.4 ps  TNS        0.0 ps
    before  hold  ff  WNS     10.7 ps  TNS        0.0 ps
    ECO cells         0 new or resized

It then wrote its database after ``extract_parasitics``, which drops the
router's patches, so the final database lost them. The script now copies
the routed database unchanged when nothing was repaired, and writes the
database ahead of extraction otherwise.

The path with repairs was tried on run 06's routed database with a hold
margin of 10 ps, which made it insert 2 hold buffers. Rerouting only the
nets of the changed cells left the router with 440,474 markers in its first
iteration, with the global routes rebuilt or not, and was stopped. Rerouting
every signal net from new global routes ended with 0 router violations in
about 55 minutes on 6 threads, with setup at +14.9 ps and FF hold at +9.9 ps
against +15.1 and +8.8 ps before. The stage therefore reroutes every net
when it changes a cell.

4 Sign-off
==========

24 checks passed, and routing, drc, lvs, constrained and record failed::

    FAIL  lvs          6 of 7 items passed, 206 s
            fail gds/wires: 10 wires, vias or pins of the database are
            missing from the GDS: on M2 at 80.934 14.697 um, ...
    FAIL  constrained  18 of 19 items passed, 431 s
            fail crossings/func: hclk to clk: no bound on the paths to
            u_crossing.u_report_ack_sync.stage1_reg/SI, ... and 7 more
    FAIL  routing      4 of 14 items passed, 659 s
            fail rules/Min_Area/M2: 16334 in .../routing/violations.txt
    FAIL  drc          2 of 8 items passed, 748 s
            fail rule/M3.S.6: 890 of 'Min. corner-to-corner spacing ...'

The routing, drc and lvs failures are the lost router patches of section 3.
The constrained failure came from the crossing section of ``func.sdc`` at
5003313, which cut the scan paths from the fabric lockup latches into core
``SI`` pins with a false path. The sign-off wants every path between the
clocks bounded, so those paths now get a bound of one ``clk`` period with
the hold check cut, under a reason of their own. A partial sign-off
(``--only constrained,exceptions,sdc,slack``) of run 07's database with the
new SDC passed all four checks. Slack passed in both modes, and the record
check failed on the changed figures.
