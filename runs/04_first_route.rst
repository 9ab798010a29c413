.. ============================================================================
.. 04_first_route.rst -- first routed design and first full sign-off
.. ============================================================================

=====================================
Run 04: first route and sign-off
=====================================

The first pass through clock trees, routing and the GDS on the run 03
placement (the scripts of commit a1c7b91 before the fixes below), followed by
``signoff run signoff/diffa_cae.toml`` with every check on a copy of the
final database, 8 jobs.

Flow
====

The stage results are listed in the following table (SS and FF in
``func``, WNS / TNS in ps).

================== ============== ======== ============= ========
Point              Setup SS       Hold SS  Setup FF      Hold FF
================== ============== ======== ============= ========
After tree repair  -12.1 / -17.5  +22.2    +172.7        +12.5
After global route -28.1 / -62.6  +22.3    +168.5        +9.1
Signoff, extracted +19.0 / 0      +13.4    +178.3        +4.6
================== ============== ======== ============= ========

Global routing had no overflow. Detailed routing went from 8,907
violations to 2 by its fourth iteration and stayed at 2 until iteration 64,
in 44 minutes and 20 GB. Clock insertion was 295 ps at SS with 64 ps of
skew.

Sign-off
========

17 checks passed, among them drc (0 markers beyond the 21,870 that stock
blocks also show), lvs, equiv, grid, ir (2.59% at 80.5 mW), power,
placement, macros, sdc, constrained and exceptions. The failures, their
causes and the fixes are listed below.

===================== ============================================= ==========================================
Check                 Seen                                          Fix
===================== ============================================= ==========================================
bench, gatesim,       three runs named in an older list of the      design.json takes the bench's final run
coverage, mutants     bench's runs (``unknown test frames``)        names
structure             8 lockup latches, 20 unread AHB inputs        listed under ``[[allow]]`` with reasons
crossings             823 crossings without a scheme                the reset, the four handshake bits and the
                                                                    two qualified groups are listed
rtl                   967 registers not matched (column-state       packed arrays in col_state, lane_bank and
                      shift registers read as memories, k copies)   vert_bank (commit 787dd04)
electrical            64 pins over 320 ps of slew behind one        design repair again after the tree, and
                      BUFx24 with 122 loads; 51 ports without a     ``buffer_ports`` in the repair stage
                      buffer
slack                 hold in ``shift`` from rst_n into the reset   hold repair also covers rst_n, with the
                      synchronizer, -58.6 ps at SS                  func cut lifted in the flow only
clocks                clock slew 84.5 ps at TT (limit 60) on 8      buffers every 30 um in the tree
                      pins along the macro row
routing               2 M4 spacing markers where the stacked        the stacked pairs keep a gap of twelve M4
                      macro pairs abut                              pitches
record                no row in runs/signoff.csv                    recorded once the design passes
===================== ============================================= ==========================================

Not judged in this run: nothing was left out, but the bench-based checks
ran on the wrong run names, so gatesim covered only nine of the twelve
runs (all nine passed on both netlists from every start).
