.. ============================================================================
.. 06_shift_hold.rst -- shift-mode hold repair and full sign-off
.. ============================================================================

=======================================
Run 06: shift hold repair and sign-off
=======================================

``make signoff`` from an emptied build folder at commit 4083565 (the scripts
of run 05 with the hold repair of the scan ports from commit 1ea67f6, and the
die area goal in the limits), 8 threads and 8 sign-off jobs.

Flow
====

The flow gave the same figures as run 05 up to the tree repair, which now
also delays the scan input paths. The stage results are listed in the
following table (WNS / TNS in ps, in ``func``).

================== ============== ======== ============= ========
Point              Setup SS       Hold SS  Setup FF      Hold FF
================== ============== ======== ============= ========
After tree repair  -12.8 / -13.4  +16.7    +166.6        -1.0
After global route -30.8 / -74.5  +13.9    +153.4        -2.5
Extracted, flow    +15.1 / 0      +27.7    +183.8        +8.8
Sign-off           +22.4 / 0      +22.2    +187.7        +7.4
================== ============== ======== ============= ========

Sign-off
========

27 checks passed, and slack and record failed. No path misses its
constraint. The slack check failed only because the pending row for shift
hold had nothing left under it::

    FAIL  slack        36 of 37 items passed, 163 s
            fail pending/hold/shift/*: nothing fails under the pending row
            diffa_cae:slack:hold/shift/*: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail hold_slack_ns: 0.007397, recorded as -0.039693 (within 0.02)

The hold figures in ``shift`` before and after the scan port repair are
listed in the following table.

================ ============ ============
Corner           Run 05       Run 06
================ ============ ============
SS               -39.7 ps     +22.2 ps
TT               -32.2 ps     +11.9 ps
FF               -27.7 ps     +7.4 ps
================ ============ ============

The record check compares with run 05's figures and fails on the changed
hold slack. It is written again only from a passing run. The pending row was
removed at commit 0997f14.

Project checks
==============

The scan shift simulation and the four-state check passed. The floorplan
check failed its three scan items (chain 0 breaks after ``scan_in``, 13 of
6,510 flops traced), because the hold buffers now sit between the scan ports
and the first flops, and between some flops and the next scan input where
the same output also feeds functional logic through a second hold buffer.
The check followed only plain buffers, and only the first one on a net. It
now searches through buffers and hold delay cells for the next scan input
(commit 0997f14). On run 06's database it then passed with 16 chains of
406 to 407 flops. With one ``SI`` pin disconnected in a copy of the
database, it failed as it must (chain 0 breaks after
``u_datapath.u_weight.costs[661]_reg``, 6,426 of 6,510 flops traced).

Clock tree
==========

Run 06's tree was the one of run 05. Its clock slew at TT was 40.0 ps at
sign-off, but a trial of the tree on the placed database showed 72.8 ps
estimated at two clock gates fed by a 199 um net. That finding and the
derived tree settings of the next run are in ``07_closure.rst``.
