.. ============================================================================
.. 18_eco_rehearsal_1_3.rst -- metal-only ECO rehearsal on release 1.3
.. ============================================================================

================================================================
Run 18: metal-only ECO rehearsal on release 1.3, not released
================================================================

Run 18 repeats the metal-only ECO of runs 12 and 15 on the routed database
of release 1.3 (run 17). It is not a release. A kept copy of run 17's final
folder served as the release, and ``make eco-rehearsal THREADS=4
ECO_RELEASE=<that copy>`` ran the whole sequence (flow/eco.mk) from a clean
checkout with an emptied build folder, beside other runs. The change file
``eco/rehearsal/changes.eco`` is run 12's: the metal revision from 0 to 1,
and the interrupt register rebuilt from the ``ahb_regs`` spare cluster,
with the spare flop kept on its scan chain.

1 First attempt
===============

The first attempt, from commit 58ed89f, stopped in the metal-only stage:

::

   Routing violations 5 on changed nets, 0 between held wires
   Error: eco_metal.tcl, 327 5 routing violations on changed nets

All five markers (M2 spacing and end-of-line rules) lie at (102.44,
4.77) um between the new net ``eco_irq_ab_n`` and the held tie net of
metal revision bit 3, ``u_ahb_regs.g_metal_rev\[3\].u_bit.low``. With the
held wire fixed, the router found no access to the new net's pin there.
Four router passes (``ECO_PASSES=3``) left the same five markers. The
metal-only check, the views and the ECO sign-off then had no database.

The stage now reads a list of held nets to route again with the changed
nets, ``free_nets`` beside the change file (commit 6de0dd5). The
rehearsal's list names the bit 3 tie net, whose cells and connections stay
as they are.

2 Stage
=======

The second attempt, from commit 6de0dd5, read 16 changed nets and the
freed net in a window of 80.7 x 24.0 um (x = 86.9 to 167.6 um, y = -7.8 to
16.2 um), with 2,456 held nets and 6,363 cells kept in the routing copy.
The router ended its first pass with 12 markers and its second with none,
and 0 of the copy's 2,473 held nets moved. The stage took 265 s. The new
wiring is given in the following table. The OA222 output (``_08113_``) and
the bit 0 TIELO net lost their only load and carry no wire.

======================================================= ==================
Net                                                     New wiring
======================================================= ==================
``_00891_`` (register D, to the spare flop)             M1 to M6
``spare_ahb_regs_flop_0_QN`` (spare flop QN)            M1 to M6
``_00008_``, ``_00044_``, ``_00045_``, ``_00046_``,     M1 to M4
``_00047_``
``_00009_``, ``_00833_``, ``eco_irq_ab_n``,              M1 to M3
``eco_irq_c_n``, ``spare_ahb_regs_low``, bit 3 tie net
``eco_irq_any``, ``u_ahb_regs.g_metal_rev\[0\].u_bit.high`` M1, M2
======================================================= ==================

3 Checks
========

``make metal-only`` compared the ECO's GDS with run 17's layer by layer and
passed: nothing below M1 changed. The changed layers are the 11 in the
following table. M7 to M9, V6 to V8, V0 and every front-end layer are
unchanged.

====== ================== ====== ==================
Layer  Changed (um2)      Layer  Changed (um2)
====== ================== ====== ==================
M1     0.0025             V1     0.0194
M2     0.5335             V2     0.0476
M3     0.5141             V3     0.0108
M4     0.2768             V4     0.0023
M5     0.0808             V5     0.0046
M6     5.1961
====== ================== ====== ==================

The check's self-test on run 17's database (one NAND2x1 resized) failed it
as it must: 13 layers below M1 changed. ``make spare-report`` on the ECO's
database passed with the four used spares exempt (728 of 728 spares,
revision ties within 0.69 um), and the ECO's nine views were written and
read back (9 passed, 0 failed).

4 ECO sign-off
==============

``make eco-signoff`` (``signoff/diffa_cae_eco.toml``, the release named by
``-D release``) gave SIGNOFF FAIL with 27 passed. The record failed
because the ``diffa_cae_eco`` rows were run 15's (cell area 6,736 against
6,888 um2, and the new logic power figure), and the clock power goal stays
open as in run 17. The items of the rehearsal are listed in the following
table.

======================== ===================================================
Check                    Result
======================== ===================================================
frozen                   6 of 6: ports, base layers, pins, pin order,
                         outline and V0 unchanged
goals                    9 of 10: 0 cells added, removed, resized or moved;
                         IR 0.82%; logic power 10.912 mW; clock power
                         2.702 mW open (runs/17_release_1_3.rst)
equiv                    against the synthesis of the patched RTL: 199 of
                         199 outputs, 6,558 of 6,558 registers
rtl                      against the patched RTL: 6,592 of 6,604 registers
                         proved, the other 12 by 64 random runs of 20,000
                         cycles
bench, gatesim           16 of 16 and 24 of 24, the registers run with
                         ``+metal_rev=1``
slack                    36 of 36 in both modes at every corner: setup at
                         SS +9.5 ps, hold at FF +9.6 ps
drc, lvs, routing        pass; 0 judged markers, 0 router violations
record                   16 of 18 (above)
======================== ===================================================

``signoff run signoff/diffa_cae_eco.toml --record`` on the same database
then gave SIGNOFF OPEN (27 passed, open: the clock power goal) and wrote the ``diffa_cae_eco`` rows of
``runs/signoff.csv`` from this run (wire length 261,838 um).
``make eco-rehearsal`` took 2,231 s and ended with status 1, from the
record check and the open goal above.
