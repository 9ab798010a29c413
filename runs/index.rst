.. ============================================================================
.. index.rst -- table of runs
.. ============================================================================

==============
Diffa-CAE runs
==============

Every run that decided something is listed in the following table, failed
ones too. Slack is at SS in ``func`` unless noted, hold is the worst of SS
and FF, and area is the standard-cell area without the 9,799 um2 of macros.

=== ========================== ============== ======== ========== ======== ======== ===== =========== =========================
Run Stage reached              Commit         WNS (ps) TNS (ps)   Hold     Overflow DRC   Area (um2)  Record
=== ========================== ============== ======== ========== ======== ======== ===== =========== =========================
01  synthesis                  bdbfd30        +172     0          --       --       --    5,296       01_first_synthesis.rst
02  detailed placement, failed 9e7a6bd (a)    --       --         --       --       --    --          02_first_placement.rst
03  placement and repair       9e7a6bd        +18.9    0          -14.3    0        --    5,296 (b)   03_placement.rst
04  GDS and full sign-off      a1c7b91 (c)    +19.0    0          +4.6     0        0 (d) 6,579       04_first_route.rst
05  GDS and full sign-off      b633474        +22.6    0          +7.4 (e) 0        0     6,749       05_second_route.rst
06  GDS and full sign-off      4083565        +22.4    0          +7.4     0        0     6,750       06_shift_hold.rst
07  GDS and full sign-off      5003313        +29.2    0          +10.7    0        (f)   6,768       07_closure.rst
08  release, signed off        077234b        +27.2    0          +10.8    0        0     6,768       08_release.rst
09  release 1.1, signed off    2655679 (g)    +23.8    0          +11.0    0        0     6,768       09_power_grid.rst
10  GDS and full sign-off      fda126b        +9.2     0          +10.7    0        0     6,844       10_spare_clocks.rst
11  release 1.2, not signed    c118a49,       +13.0    0          +6.8     0        0     6,835       11_release_1_2.rst
    off                        4665781 (h)
12  metal-only ECO rehearsal   4665781 (i)    +13.0    0          +6.8     --       0     6,835       12_eco_rehearsal.rst
13  sign-off, not a release    8d9d7d8        -0.95    -0.95      +17.3    0        0     6,885       13_release_1_2_tree.rst
14  release 1.2, signed off    606cb18 (j)    +14.1    0          +8.1     0        0     6,888       14_release_1_2.rst
15  metal-only ECO rehearsal   606cb18 (k)    +14.1    0          +8.1     --       0     6,888       15_eco_rehearsal_1_2.rst
16  finish, stopped            9db7284        --       --         --       0        --    --          17_release_1_3.rst
17  release 1.3, not signed    58ed89f (l)    +9.5     0          +9.6     0        0     6,736       17_release_1_3.rst
    off
18  metal-only ECO rehearsal   6de0dd5 (m)    +9.5     0          +9.6     --       0     6,736       18_eco_rehearsal_1_3.rst
19  GDS and full sign-off      9bce8c3 (n)    +20.0    0          +11.7    0        0     6,706       21_release_1_3.rst
20  placement, stopped         910129b        --       --         --       --       --    --          21_release_1_3.rst
21  release 1.3, signed off    7e1ac08 (o)    +15.6    0          +13.3    0        0     6,714       21_release_1_3.rst
22  metal-only ECO rehearsal   7e1ac08 (p)    +15.6    0          +13.3    --       0     6,714       22_eco_rehearsal_1_3.rst
23  1.1 GHz grade, full        edf0919 (q)    +1.0     0          +7.6     0        0     6,961       23_grade_1100.rst
    sign-off at 909 ps
24  1.0 GHz grade of release   f807f10 (r)    +20.4    0          +8.7     0        0     6,723       23_grade_1100.rst
    1.4, signed off
25  1.1 GHz grade of release   f807f10 (r)    +1.0     0          +7.6     0        0     6,961       23_grade_1100.rst
    1.4, open
26  1.0 GHz grade of release   ff6dd28 (s)    +19.2    0          +9.7     0        0     6,709       26_release_1_4.rst
    1.4, signed off
27  1.1 GHz grade of release   ff6dd28 (s)    +4.5     0          +8.9     0        0     6,936       26_release_1_4.rst
    1.4, tool stop open
28  metal-only ECO rehearsal   996e54d (t)    +4.5     0          +8.9     --       0     6,936       26_release_1_4.rst
    on the 1.1 GHz grade
29  1.0 GHz grade of release   ead4223,       +4.8     0          +5.5     0        0     6,712       29_frame_start.rst
    1.4, frame start mended,   4211473 (u)
    signed off
30  1.1 GHz grade of release   ead4223,       +6.5     0          +10.9    0        0     6,943       29_frame_start.rst
    1.4, signed off            4211473 (u)
=== ========================== ============== ======== ========== ======== ======== ===== =========== =========================

Notes: (a) the scripts before the legalization fix. (b) synthesized area,
utilization 54.3% after repair. (c) the scripts before the fixes that the
run called for. (d) router: 2 M4 spacing markers. (e) in ``func``; ``shift`` misses hold by
39.7 ps on five scan input paths. (f) 16,334 M2 min-area markers and more,
from router patches lost in the ECO stage. (g) built from 2655679. A clean
``make signoff`` of 2655679 fails its record check, because the power
figure moved from TT to SS, so release 1.1 is commit 9885366. Its flow
inputs equal those of 2655679 (it changes documents and
``runs/signoff.csv`` only), and run 09's ``--release`` sign-off passed with
its record.

(h) c118a49 through detailed routing, then the ECO stage of 4665781 on a
copy of that build folder (runs/11_release_1_2.rst, section 1). (i) the
ECO inputs of 4665781 on run 11's final database, not released. Run 13 is a
clean build; it passes the port register skew and misses setup by 0.95 ps
on one clock gate enable and the slew limit at FF on ten pins.

(j) built from 606cb18. Its clean ``make signoff`` fails only the record
check (wire length 2.3% above run 09's, against 2%); ``--record`` and
``--release`` on the same database pass, so release 1.2 is the commit that
adds run 14's record to 606cb18 and changes no flow input. (k) the ECO
inputs of 606cb18 on run 14's final database, not released.

(l) ``make gds`` from a clean checkout of 58ed89f, then ``make signoff``
on the same build folder at c59c58d, which adds only the pending list, so
no stage ran again. Run 16 is the same build at 9db7284, stopped at the
finish stage for 42 clone SE pins over the slew limit. Release 1.3 leaves
two targets open (clock power 80.9% of run 14's against 80%, branch spread
52.5 ps against 40 ps), so ``--release`` fails. (m) the ECO inputs of
6de0dd5 on run 17's final database, not released; the first attempt at
58ed89f stopped on five routing markers (runs/18_eco_rehearsal_1_3.rst).

(n) the delay-balanced tree without the branch trim and with bottom sizes
of BUFx3 to BUFx12; it met the clock power goal (2.375 mW) and the branch
spread (37.9 ps), and failed only the pending row and the record. (o) built
from 7e1ac08. Its clean ``make signoff`` fails the pending row of the clock
power goal, which passes, and the record of logic power (2.3% below run
17's); ``--record`` and ``--release`` run on the same database at e5b7a27,
which only removes the pending list. (p) the ECO inputs of 7e1ac08 on run
21's final database, not released. (q) the working tree of edf0919 with
the grade's flow; its sign-off failed the clock power goal (3.064 mW) and
the gate-level and bench runs that Verilator stops (table_race seed 4).
(r) clean builds of both grades from f807f10 side by side at 8 threads;
``--record`` and ``--release`` run on the same databases at later commits
that change no flow input (runs/23_grade_1100.rst). (s) clean builds of
both grades from ff6dd28 side by side at 8 threads, with two top-tree
levels for up to 160 sinks; ``--record`` and ``--release`` at 996e54d,
which changes no input of the build. Run 26's ``--release`` passes; run
27's fails only the four checks that Verilator's stop in ``table_race``
seed 4 leaves open. (t) the grade's change file on a kept copy of run 27's
final folder, not released. (u) clean builds of both grades from ead4223
side by side at 8 threads, then the ECO stage and the stages after it
again at 5cf40eb and at 4211473, which change only ``flow/eco.tcl``; at
ead4223 run 29 passed at +0.02 ps and run 30 failed 14 scan enable pins'
slew, at 5cf40eb run 29 failed setup by 5.0 ps and run 30 passed. The
figures are 4211473's.

A release is the commit on which a clean ``make signoff`` passes, with flow
inputs equal to those of the run that signed it off.
Runs 01 to 03 are unplaced or placed estimates. Run 03's hold is with ideal
clocks. Runs 04 to 09 are signoff's figures on extracted parasitics. Run 09
changes only the power grid of run 08 (release 1.0).

``runs/signoff.csv`` holds the main figures of run 29 (the 1.0 GHz grade
of release 1.4), of run 30 (``diffa_cae_1100``) and the ECO sign-offs'
figures of run 22 (``diffa_cae_eco``) and run 28
(``diffa_cae_1100_eco``). It is written by
``signoff run signoff/diffa_cae.toml --record`` and must not be edited. The
record check compares later runs with it.
