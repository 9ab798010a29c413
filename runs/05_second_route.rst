.. ============================================================================
.. 05_second_route.rst -- second routed design and full sign-off
.. ============================================================================

=====================================
Run 05: second route and sign-off
=====================================

``make gds`` from a clean checkout of commit b633474 (frozen RTL, the fixes
of run 04), 8 threads, then ``signoff run signoff/diffa_cae.toml`` with every
check, 8 jobs. The first attempt of this run stopped in the tree repair
stage, because OpenSTA has no ``reset_path`` command
(``invalid command name "reset_path"``). Commit b633474 uses a hold
multicycle of 0 with ``-reset_path`` instead.

Flow
====

The stage results are listed in the following table (WNS / TNS in ps, in
``func``).

================== ============== ======== ============= ========
Point              Setup SS       Hold SS  Setup FF      Hold FF
================== ============== ======== ============= ========
Placement          +15.6 / 0      --       --            --
After tree repair  -12.8 / -13.4  +16.7    +166.6        -1.0
After global route -30.8 / -74.5  +13.9    +153.4        -2.5
Extracted, flow    +14.7 / 0      +27.9    +183.4        +9.0
Signoff            +22.6 / 0      +22.8    +187.2        +7.4
================== ============== ======== ============= ========

Global routing had no overflow. Detailed routing reached 0 violations,
against 2 in run 04, so the gap between the stacked macros cleared the M4
spacing markers. The run times per stage were: floorplan 8 s, place 181 s,
repair 43 s, tree 34 s, tree repair 139 s, global route 154 s, detailed
route 2,295 s, finish 143 s.

Sign-off
========

27 checks passed, and slack and record failed. The figures that changed
since run 04 are listed in the following table.

======================== ================ ================
Figure                   Run 04           Run 05
======================== ================ ================
Setup slack, SS func     +19.0 ps         +22.6 ps
Hold slack, FF func      +4.6 ps          +7.4 ps
Hold slack, SS shift     -58.6 ps         -39.7 ps
Slew over the limit      64 pins          0
Ports without a buffer   51               0
Clock slew at TT         84.5 ps          41.2 ps
Clock skew               64 ps            88 ps
Router violations        2                0
Power, workload          80.5 mW          80.2 mW
Static IR drop           2.59%            2.58%
Utilization              56.6%            57.2%
======================== ================ ================

The remaining slack failure is hold in ``shift`` on five paths from
``scan_in`` ports to the first flop of their chains, worst -39.7 ps at SS
(``scan_in[4]`` to ``u_reset_sync.stage2_reg/SI``). The flow repairs hold
in ``func`` only, and ``func.sdc`` cuts the hold check of the scan ports
since commit b8174bd, so nothing repaired them. The tree repair stage now
lifts that cut for the repair, as it does for ``rst_n`` (commit 1ea67f6).
This fix has not been run yet. The record check failed because ``runs/signoff.csv`` did not exist. A
second sign-off run of the same database with ``--record`` wrote it, with the
same verdict otherwise (27 passed, slack failed).

Power and IR figures rest on the typical-only SRAM models and the specified
macro powers, so they are estimates.
