.. ============================================================================
.. integration.rst -- Diffa-CAE notes for chip integration
.. ============================================================================

===========================
Diffa-CAE integration notes
===========================

1 Block
=======

Diffa-CAE is a flat hard block with eight SRAM macros. It takes the cost
stream of its 16 disparities on the west edge, returns the filtered stream on
the east edge, and is programmed over AHB-Lite from the south edge. The block
has no hardened partitions inside, so its timing views describe it
completely. The ports, registers and behaviour are specified in the Diffa-CAE
interface specification, and the implementation in the Diffa-CAE plan.

Figures in these notes come from the sign-off of run 21, release 1.3
(commit 7e1ac08 built, runs/21_release_1_3.rst), unless another run is
named. Release 1.3 keeps the RTL, ports, pins, outline and views of release
1.2 and changes the clock trees and the threshold flavours of the cells, so
its layout and its timing views differ (sections 2.2, 6 and 8). The size of
the block is given in the following table.

=============== =============================================================
Item            Value
=============== =============================================================
Die             201.960 x 151.470 um, fixed at RTL freeze
Core            197.640 x 147.150 um, 2.160 um inside the die on every side
Macros          eight, 9,799 um2, in one row along the north core edge
Standard cells  45,887 placed, 57.1% utilization with the macros, with
                728 spare cells and 38,596 decap cells
=============== =============================================================

2 Clocks
========

2.1 Clock ports
---------------

The block takes two clocks on the south edge, listed in the following table.

======= ========= ================= =========================================
Port    Frequency Relation          Use
======= ========= ================= =========================================
clk     1.0 GHz   asynchronous to   core datapath, sequencer and SRAMs, and
                  hclk              both stream ports
hclk    400 MHz   asynchronous to   AHB-Lite slave, registers and ``irq``
                  clk
======= ========= ================= =========================================

``hclk`` may run at 100 to 400 MHz; ``clk`` runs at its grade's frequency
(section 11). The clocks need no phase relation in functional mode. Every
crossing between them is synchronized inside the block. In scan shift both are driven from
the tester at 100 MHz in phase (section 7). Both clocks must keep running
while their resets are asserted.

2.2 Insertion delay
-------------------

The insertion delay of each clock is its mean arrival at the clock pins of
its registers, from the clock port, on the routed and extracted block
(macros are not counted). The port budgets of section 4.3 count from this
arrival, and the Liberty views hold it in their arcs. The SoC's clock tree
must balance each clock pin of the block as a sink with this delay, so that
the SoC's registers at the other end of each port see the same edge. The
figures of run 21 in ``func`` are given in the following table, with the
number of port registers of each clock and the largest deviation of their
arrival from the mean at SS.

===== ======= ======= ======= ============== ============================
Clock SS (ns) TT (ns) FF (ns) Port registers Largest deviation at SS (ps)
===== ======= ======= ======= ============== ============================
clk     0.252   0.190   0.156            571                         11.8
hclk    0.205   0.153   0.123            847                          6.8
===== ======= ======= ======= ============== ============================

SS is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at 0 C.
Release 1.4 builds ``hclk``'s top tree with two levels instead of three
(flow/cts.tcl), and its insertion moves by up to 18 ps. Release 1.4's
figures (ns at SS, TT, FF) are given in the following table.

============================ ===================== =====================
Grade (run)                  ``clk``               ``hclk``
============================ ===================== =====================
1.0 GHz (run 29)             0.249, 0.189, 0.155   0.187, 0.140, 0.113
1.1 GHz (run 30)             0.254, 0.192, 0.156   0.190, 0.142, 0.115
============================ ===================== =====================

The largest deviation for ``clk`` is 8.1 ps at TT and 6.5 ps at FF. The
insertion delay of ``clk`` fell from 0.376 ns at SS in release 1.2 (run 14)
and 0.259 ns in run 17, the first build of release 1.3, because the trees
are built from their loads with no delay chains and sized by delay
(Diffa-CAE plan, section 5.5). A SoC tree balanced to release 1.2's views
must be balanced again to release 1.3's.

The Liberty views of section 8 carry this latency inside their arcs: the
clock-to-output and setup and hold arcs of each port are timed from the
block's clock pin through the block's own tree, at 0.252 ns (SS) and
0.156 ns (FF) for ``clk`` and 0.205 and 0.123 ns for ``hclk``. A top-level
integrator times the block's clock pins as ideal sinks in the views and
must not add the latency again, but must give the SoC tree's arrival at
those pins, since the views hold none of it. Against release 1.2's views
the ``clk`` arcs move by 124 ps at SS.

3 Resets
========

The two resets are independent, and either may be asserted alone at any
time, with its clock running. Their requirements are given in the following
table, and their effect at the ports in the interface specification, section
Resets and events.

======== ================ ===================================================
Port     Kind             Requirement
======== ================ ===================================================
rst_n    asynchronous,    Any source, held low for at least three ``clk``
         active low       cycles. The two-flop synchronizer ``reset_sync``
                          takes both edges into ``clk``, so the core's
                          registers are reset at the third ``clk`` edge after
                          the fall and run normally from the third edge after
                          the rise. A shorter pulse can be missed.
hresetn  synchronous to   Driven from a flip-flop on ``hclk``, as AHB
         hclk, active low requires. It is used directly and timed with the
                          AHB budget of 1.1 ns on both edges.
======== ================ ===================================================

The ports of each domain during its reset and in the first cycles after it
are given in the following table.

========= ================================ ==================================
Reset     During the reset                 After the release
========= ================================ ==================================
rst_n     ``s_axis_tready`` and            ``s_axis_tready`` rises as the
          ``m_axis_tvalid`` are 0. The     interface specification, section 9,
          frame in progress is lost.       states. Beats are discarded until
                                           a TUSER beat, which starts a frame.
hresetn   ``ahb_hreadyout`` is 1,          The transfer in the first address
          ``ahb_hresp`` and ``irq`` are    phase is decoded, with the
          0, and transfers are ignored.    exceptions of the interface
          The core finishes its frame.     specification, section 5.2.
========= ================================ ==================================

No order between the two resets is required at power-up. ``CTRL.PASS``,
``GEOMETRY`` and both tables have no reset and keep their values through a
fabric reset, so software must write them before the first enable after
power-up. In scan shift both resets are held high.

4 Pins
======

4.1 Pin map
-----------

The pins are placed by the floorplan script in a fixed order, so their
positions do not change between runs. The stream pins are spread over the
band of their edge below the macro row, valid, ready, last and user first,
then the data bits upward from bit 0. The south pins run from west to east
in the order scan inputs, ``scan_en``, resets, ``hclk``, AHB-Lite requests,
``clk``, AHB-Lite responses, ``irq`` and scan outputs. Each pin is a 96 nm
deep rectangle at the die edge on the middle of a routing track. No signal
pin is on M7, M8 or M9.

The map below is generated from the block's LEF by ``flow/pin_map.py``,
which fails on a pin that is not on an edge or a LEF statement that it
cannot read.

.. include:: pin_map.rst

4.2 Drivers and loads
---------------------

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L``. The output
loads assumed at sign-off are given in the following table. A larger load
must be buffered outside the block.

=============================== ============
Ports                           Load (fF)
=============================== ============
``s_axis_tready``               20
``m_axis_*``                    5
``ahb_*``, ``irq``              10
``scan_out`` and all others     10
=============================== ============

4.3 Port budgets
----------------

The port budgets are those of the specification's limits, listed in the
following table as maximum delays. Each delay is the part of the cycle taken
outside the block, counted from the clock's insertion delay of section 2.2.
Minimum delays are 0 ns throughout.

=============================== ====== ======= ======== ====================
Ports                           Mode   Clock   In (ns)  Out (ns)
=============================== ====== ======= ======== ====================
``s_axis_*``                    func   clk     0.55     0.55
``m_axis_*``                    func   clk     0.40     0.40
``ahb_*``, ``irq``, ``hresetn`` func   hclk    1.1      1.1
every port                      shift  both    4.0      4.0
=============================== ====== ======= ======== ====================

``rst_n`` is asynchronous and has no budget. ``scan_en`` is held at 0 in
``func``, and ``scan_in`` and ``scan_out`` are unused there. The input stream
is the tight one, because its distributor sits across the die. The block
keeps 420 ps of each ``clk`` cycle for it, and every input stream pin goes
straight to a flip-flop or, for ``s_axis_tvalid``, to the step decision
described in the Diffa-CAE plan, section Pipeline. The outputs
``s_axis_tready``, ``m_axis_*``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``
come from flip-flops. ``ahb_hrdata`` is selected among registers by the
registered address phase.

5 Routing over the block
========================

The block routes signals on M1 to M7. M8 and M9 carry its power grid only,
and the SoC must not route signals over the block on them. On M7 one track in
three is reserved over the whole block for the SoC's distribution of costs to
the other instances. The reserved tracks are given in the following table.

================= ===========================================================
Item              Value
================= ===========================================================
Layer             M7, vertical
Platform grid     0.064 um pitch, first track at 0.016 um
Reserved          tracks 0, 3, 6 and so on, one in three
Position          x = 0.016 + 0.192 n um from the block origin, n = 0 to 1051
Wire              0.032 um wide, full block height of 151.470 um
Listed in         ``diffa_cae_m7_tracks.txt``
================= ===========================================================

The block must be placed in R0 with its origin at a multiple of 0.192 um in
x, so that the reserved tracks fall on the SoC's own tracks 0, 3, 6 and so
on. Mirrored about the y axis they would leave the SoC's grid, which is why
the LEF states no SYMMETRY. The SoC routes each distribution wire straight
across the block on a reserved track at 0.032 um width. M6 and M8 are
obstructed over the whole block, so the wire changes layer only outside the
outline. A wider wire needs more spacing than the track leaves, because the
M7 width table allows nothing between 0.032 and 0.160 um and wider wires
need 0.072 um of spacing.

No reserved track carries block metal, power vias included. The block's
power stacks from M6 to M8 land on M7 only inside the 0.096 um between the
spacing halos of two reserved wires, as one 0.096 um pad centred between
them with a single column of cuts. The LEF's M7 obstructions cover the
block's own shapes only, so the reserved tracks are open to the SoC router.
``make views`` checks the LEF against the track list
(``tests/lefcheck/lef_tracks.py``), and a floorplan check in CI
(``make check-floorplan``) fails on any metal on a reserved track.

6 Power
=======

6.1 Supply pins and grid
------------------------

The supply pins are VDD and VSS, drawn as the block's M9 straps and listed
in section 4.1. M9 is left open in the LEF so that the SoC's M9 straps can
join them. The straps are 1.6 um wide and stand in VSS and VDD pairs, 1.2 um
apart, every 21.6 um. The first pair is centred over the guide macros, with
VSS at x = 4.94 um and VDD at x = 7.74 um (strap centres). There are 9 VSS
straps, the last at x = 177.74 um, and 9 VDD straps, the last at
x = 180.54 um, from y = 2.151 um to 149.319 um.

Release 1.0 had its straps half a pitch apart, VSS at 7.16 + 21.6 n um and
VDD at 17.96 + 21.6 n um, 9 of each. Release 1.1 moved them to the pairs
above and added a tenth VSS strap at x = 199.34 um. That strap lay east of
the M6 straps with no stack under it and fed nothing inside the block, so
release 1.2 drops it from the grid and the pins, which leaves nine VSS and
VDD pairs that the SoC grid meets at one 21.6 um pitch. Signal pins did not
move.

Inside the block the grid consists of the M1 and M2 rails, M5 straps
(0.12 um, every 5.4 um per net), M6 straps (0.544 um) with M8 straps
(1.0 um) above them, and the M9 straps. M7 has no straps. M6 joins M8 by
via stacks under the rule of section 5, six at each crossing of an M8 strap
with an M9 strap of its net, seven cuts per via level. The macros' supply
bars on M4 join the M5 straps above them.

6.2 Current and IR drop
-----------------------

The static IR drop is judged by the sign-off at SS (0.63 V, 100 C), with
the power of the workload run of the testbench on the final netlist in
``func``, fed from the block's M9 pin straps as ideal supplies. It covers
the drop inside the block only. The TT figures come from a run of the same
check at TT (``make ir-typical``). The figures of run 21 (release 1.3) are
given in the following table. The current is the power divided by the
supply, and the worst point of each rail is given by the instance there and
its position.

==== ====== ========== ============ ========= ======== ======================================
Rail Corner Power (mW) Current (mA) Drop (mV) Drop (%) Worst point (um)
==== ====== ========== ============ ========= ======== ======================================
VDD  SS           77.3        122.7      4.12     0.65 macro clock buffer (21.8, 148.8)
VSS  SS           77.3        122.7      5.16     0.82 ``u_colstate1`` VSS pin (183.2, 107.2)
VDD  TT           79.4        113.5      4.38     0.63 clock buffer (21.8, 86.7)
VSS  TT           79.4        113.5      4.65     0.66 ``u_colstate1`` VSS pin (183.2, 107.2)
==== ====== ========== ============ ========= ======== ======================================

The macros draw 66.7 mW of this power, and the IR figures assume what the
following table gives for each macro class. The abstract Liberty of every
class states about the same power, almost all of it internal power on the
clock pin, and the sign-off adds the specification's estimate to it. The
Liberty models are typical only and serve SS too, so every figure of this
section is an estimate.

================= ===== =============== ================== ==============
Macro class       Count Liberty (mW)    Specification (mW) Total per
                                                           macro (mW)
================= ===== =============== ================== ==============
fakeram7_256x256      2 2.86            10.0               12.86
fakeram_256x128       2 2.83            6.0                8.83
fakeram7_256x32       4 2.82            3.0                5.82
================= ===== =============== ================== ==============

The drop at a macro is the drop at its supply pins, which the solver joins
as one terminal. The drops of run 17 at SS by macro class are given in the
following table (``make macro-ir``, flow/macro_ir.py, from the sign-off's
node voltages). They are estimates, as above.

================= ===== ================= =================
Macro class       Count VDD drop (mV)     VSS drop (mV)
================= ===== ================= =================
fakeram7_256x256      2 3.94 to 4.02      3.77 to 5.16
fakeram_256x128       2 3.40 to 3.90      3.80 to 3.96
fakeram7_256x32       4 3.78 to 4.10      4.12 to 4.69
================= ===== ================= =================

The worst VSS drop of the block lies at the VSS terminal of
``u_colstate1``, the east macro of the 256x256 class. Runs 13 and 14 gave
the same figures to 0.02 mV, since the macros draw 66.7 mW in every run.

6.3 Share of the IR budget
--------------------------

Static IR drop is at most 3% per rail. In the SoC the drop of its own grid
down to the block's M9 pins adds to the block's figure. The block keeps at
most half (1.5%, a goal of the sign-off configuration), and the SoC's grid
must hold its drop to the share in the following table (run 21).

==== ==================== ====================
Rail Left at SS (0.63 V)  Left at TT (0.70 V)
==== ==================== ====================
VDD  2.35% (14.8 mV)      2.37% (16.6 mV)
VSS  2.18% (13.7 mV)      2.34% (16.4 mV)
==== ==================== ====================

Release 1.0 left the SoC 0.42% on VDD at TT and nothing at SS, where its
VDD drop was 3.19%.

7 Scan
======

The block is full scan, with 6,562 scan flip-flops in 16 chains, the 52
spare flops among them. The chains are stitched before the clock tree, so
runs 14 and 17 have the same chains, listed in the following table.

======= ===== ============== =======================
Chains  Flops Lockup latches Domains along the chain
======= ===== ============== =======================
0 to 4    410 none           clk
5 to 10   410 1 each         hclk, then clk
11, 12    411 1 each         hclk, then clk
13        410 1              hclk, then clk
14, 15    410 none           clk
======= ===== ============== =======================

The chains follow these rules:

* ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it, through a
  ``BUFx2_ASAP7_75t_L`` buffer.
* The flops are ordered by placement. They are cut into 16 stripes by x,
  chain 0 in the west. Within a stripe the ``hclk`` flops come first and the
  ``clk`` flops last, each walked north along the stripe's west half and
  south along its east half. No chain ends on the first stage of a
  synchronizer.
* Each spare flop is then inserted where it adds the least wire, between
  flops of its own clock, so that the chains stay balanced within one flop.
  Its D input stays tied. A metal-only change that uses a spare flop moves
  only its D input and adds loads to its output, so it stays on its chain.
* A lockup latch (``DLLx1_ASAP7_75t_L``) stands where a chain passes from
  ``hclk`` to ``clk``. It is clocked by ``hclk``, is open while ``hclk`` is
  low and adds no shift cycle. Every chain ends in ``clk``.
* The scan flip-flop (``SDFHx1``) has only an inverting output, so each flop
  passes its bit on inverted. A bit shifted through a whole chain leaves it
  inverted on the chains of 411 flops and true on those of 410.
* Shift runs at 100 MHz with ``clk`` and ``hclk`` driven in phase, ``scan_en``
  at 1, and ``rst_n`` and ``hresetn`` held high. Every clock gate is open
  through its test enable during shift.
* Capture uses the functional clocks and pulses one clock domain per pattern.
  Paths between ``clk`` and ``hclk`` are timed in neither mode, so a pattern
  that pulsed both could capture across a crossing. Pattern generation must
  keep to this rule.

The scan shift simulation (``tests/scansim/scansim.py``), which
``make signoff`` runs on the final database, shifts a pattern through every
chain.

8 Hand-off views
================

8.1 Views
---------

``make views`` writes the views into ``build/views`` from the final database,
netlist, SPEF and GDS of one run, and rebuilds nothing. ``make signoff`` runs
it after the sign-off. The GDS, netlist and SPEF are copied, and the other
views are written by scripts in ``flow/``. Each view is read back once, as
listed in the following table, and ``build/views/logs/report.txt`` holds the
results. The track check is ``tests/lefcheck/lef_tracks.py``.

=========================== ================= ================================
View                        Written by        Read back
=========================== ================= ================================
``diffa_cae.gds``           copied            KLayout, one top cell
                                              ``diffa_cae`` filling the die
                                              outline
``diffa_cae.lef``           ``views_lef.tcl`` OpenROAD, a block with the
                                              netlist's pins, the die size and
                                              the obstructions of section 8.2,
                                              linked as an instance
``diffa_cae_m7_tracks.txt`` ``views_lef.tcl`` ``lef_tracks.py``, every
                                              reserved track open in the LEF
``diffa_cae_ss.lib``        ``views_lib.tcl`` OpenSTA, the netlist's ports
                                              with timing arcs
``diffa_cae_ff.lib``        ``views_lib.tcl`` the same, and FF clock-to-output
                                              below SS at every clocked output
``diffa_cae.v``             copied            OpenROAD, linked, with the final
                                              database's cells less fill and
                                              taps
``diffa_cae.spef``          copied            OpenSTA, with the netlist and
                                              each SDC
``diffa_cae_func.sdc``      ``views_sdc.tcl`` OpenSTA on the final netlist and
                                              SPEF, the database's WNS, TNS
                                              and unconstrained endpoints at
                                              SS and FF
``diffa_cae_shift.sdc``     ``views_sdc.tcl`` the same in ``shift``
=========================== ================= ================================

All nine views of run 21 passed their read-back. The reference model is handed
over as ``model/diffa_model.py`` (section 9).

8.2 Notes on the views
----------------------

* The Liberty views model ``func`` at one corner each, SS at 0.63 V and
  100 C and FF at 0.77 V and 0 C. Each is written by ``write_timing_model``
  in a session that has only its own corner loaded, because with both
  corners loaded the fast view took the slow clock-to-output. The SDC it is
  written from has no driving cells, so the arcs hold no port driver delay.
  The arcs include the clock insertion delay of section 2.2, which release
  1.3 lowered by 124 ps at SS for ``clk``, so its views replace release
  1.2's. The views hold no power data; the block's power is given in
  section 6.
* Arcs through the SRAM macros rest on the macros' typical-only Liberty and
  are estimates at both corners.
* The LEF has CLASS BLOCK and no SYMMETRY, so the block is placed in R0 only
  (section 5). M1 to M6 are obstructed over the whole block. On M7 the
  obstructions cover only the block's own metal (signal routes, the power
  stacks and any cell that draws on M7), which leaves the reserved tracks
  open. M8 has one obstruction over the whole block, because its straps of
  both nets close it. VDD and VSS are pins on M9, and M9 has no
  obstruction.
* The SDC views are the mode constraints written out on the final database.
  Their port delays refer to the clock pin of the register whose arrival is
  nearest the mean of section 2.2 (``-reference_pin``), so they hold only
  with the block's own netlist and SPEF.

8.3 DRC markers
---------------

The sign-off runs the flow's KLayout deck on the GDS and holds the GDS to the
database. It judges every rule except those that stock ASAP7 blocks also
break. The deck ran its 258 rules on 68 of the die's 336 windows of 10 um, so
the counts below cover those windows only.

Run 21 passed this check. No judged rule has a marker, and no wire, via or
pin of the database is missing from the GDS. The markers in the rules that
are not judged (``drc_stock_markers``) number 34,510 in run 21 (run 17:
34,618, run 14: 34,717). ``make drc-markers`` (flow/drc_markers.py) puts
each in one class by the routed DEF's shapes that it touches: the power
grid, a routed net, a standard cell's own layout, or a macro edge. Run
21's markers are given by rule and class in the following table.

=============== ======= ====== ========== ======= =========================================
Rule            Markers Cells  Power grid Routing Check
=============== ======= ====== ========== ======= =========================================
V4.M5.AUX.2       8,234      0      8,234       0 V4 not exactly as wide as the M5 wire
V5.M6.AUX.2       6,881      0      6,768     113 V5 not exactly as wide as the M6 wire
V6.M7.AUX.2       4,340      0      4,340       0 V6 not exactly as wide as the M7 wire
V7.M8.AUX.2       4,340      0      4,340       0 V7 not exactly as wide as the M8 wire
V2.M3.AUX.2       3,984      0      3,984       0 V2 not exactly as wide as the M3 wire
M1.S.2            2,822  2,697          0     125 M1 spacing beside an edge over 36 nm
LIG.S.4-5         2,701  2,701          0       0 LIG spacing between short edges
V1.S.4              559      0          0     559 V1 corner-to-corner spacing
M4.S.5              286      0          1     285 M4 parallel run on adjacent tracks
V0.S.1              143    143          0       0 V0 spacing
M1.S.6               91      0          0      91 M1 corner-to-corner spacing
LIG.LISD.S.7         82     82          0       0 LISD to LIG corner-to-corner spacing
GATE.ACTIVE.S.4      28     28          0       0 gate to active spacing
GATE.S.1             11     11          0       0 gate spacing
M4.S.3                6      0          4       2 M4 tip-to-tip spacing on adjacent tracks
M4.S.4                2      0          2       0 M4 tip-to-tip spacing on adjacent tracks
=============== ======= ====== ========== ======= =========================================

No marker lies at a macro edge. The grid markers lie on the kit's via
shapes under the block's straps: the M2 to M5 stacks, the middle cut of
their VIA23, the M5 to M6 vias and the M7 landings of the M6 to M8 stacks,
where the cuts are narrower than the landing. The 1,175 routing markers lie
on the router's pin-access VIA12 (beside the V1 drawn inside SDFHx1 clock
pins, or with an M1 pad past a small pin), on short M4 pieces between
adjacent tracks, and on routed VIA56, which the deck flags like the grid's.
The SoC's own DRC will show the same markers in the block's GDS.

9 Reference model
=================

9.1 Model
---------

The reference model (``model/diffa_model.py``) computes the block's output
stream bit-exact from its input stream and its register values. It needs
Python 3 and its standard library only. It models one pass under one
configuration per call, so a pass-2 stream, which holds the pass-1 rows in
reverse order, is assembled by the caller. A stream is run with the calls in
the following table.

==================== ========================================================
Call                 Use
==================== ========================================================
``Config``           configuration from ``pass_number`` (1 or 2),
                     ``last_row``, ``last_stripe`` and the 64 entries each of
                     ``table_h`` and ``table_v``
``unpack_input``     input beat from a word {tuser, tlast, ``s_axis_tdata``}
``run``              runs a list of input beats under a configuration and
                     returns a ``Result``
``pack_output``      word {tuser, tlast, ``m_axis_tdata``} of an output beat
==================== ========================================================

``Result.beats`` holds the output beats in the order of the port, and
``Result.frames`` holds one report per frame with the ``TLAST_ERROR`` and
``TUSER_ERROR`` flags of ``INT_STATUS``. Beats that arrive between frames
without TUSER are counted in ``Result.discarded``, as the block drops them.
The output of a frame is produced once its last input beat has arrived, so
the beats of a frame left incomplete at the end of the stream are counted in
``Result.pending`` and give no output.

9.2 Stream files
----------------

The vectors of each case in ``tests/cases/`` are written by
``model/gen_vectors.py`` from the case list ``tests/cases/cases.json``
(``make vectors``). A case directory holds the files in the following table.
Each file begins with one comment line and then holds one hexadecimal word per
line. The bit fields of ``s_axis_tdata`` and ``m_axis_tdata`` are those of the
interface specification, section Stream beats.

============== ====== =======================================================
File           Digits Word on each line
============== ====== =======================================================
``meta.hex``   8      one figure of the case, named in a trailing comment
                      (beat and frame counts, ``CTRL.PASS``, ``LAST_ROW``,
                      ``LAST_STRIPE``, expected error flags)
``config.hex`` 11     register write {``ahb_haddr``, ``ahb_hwdata``}, in the
                      order ``GEOMETRY``, ``TABLE_H``, ``TABLE_V``, then
                      ``CTRL`` with ``ENABLE`` set
``in.hex``     43     input beat {``s_axis_tuser``, ``s_axis_tlast``,
                      ``s_axis_tdata``}, in stream order
``out.hex``    41     output beat {``m_axis_tuser``, ``m_axis_tlast``,
                      ``m_axis_tdata``}, in stream order
============== ====== =======================================================

A case list of its own is written with
``python3 model/gen_vectors.py --cases LIST --out DIRECTORY``. The model's
tests (``make model-test``) check that the committed vectors are current and
that every ``out.hex`` is the model's output for its ``in.hex`` and
``config.hex``.

9.3 Comparison with the block
-----------------------------

The following command runs the stream of a case directory through the model
and writes the expected output beats in the form of ``out.hex``, without the
comment line. It is run from the repository root.

::

   python3 - tests/cases/errors > expected.hex <<'EOF'
   import sys
   sys.path.insert(0, "model")
   import diffa_model as model

   def words(path):
       return [int(line.split()[0], 16) for line in open(path)
               if line.strip() and not line.startswith("//")]

   case = sys.argv[1]
   registers = {word >> 32: word & 0xFFFFFFFF for word in words(f"{case}/config.hex")}
   config = model.Config(
       pass_number = 1 + (registers[0x000] >> 1 & 1),
       last_row    = registers[0x010] & 0x7FF,
       last_stripe = registers[0x010] >> 16 & 0xF,
       table_h     = [registers[0x100 + 4 * n] for n in range(64)],
       table_v     = [registers[0x200 + 4 * n] for n in range(64)],
   )
   result = model.run(config, [model.unpack_input(word) for word in words(f"{case}/in.hex")])
   for beat in result.beats:
       print(f"{model.pack_output(beat):041x}")
   EOF

The block's output is captured as one word {``m_axis_tuser``,
``m_axis_tlast``, ``m_axis_tdata``} at every rising ``clk`` edge with
``m_axis_tvalid`` and ``m_axis_tready`` both high, written in the same
41-digit form. The comparison is bit-exact over all 162 bits of every beat and
in order. The timing of the beats is free. A captured file
``captured.hex`` is compared with

::

   diff captured.hex expected.hex

which prints nothing when every beat matches. The testbench makes the same
comparison beat by beat against ``out.hex`` in every run that streams a case,
and reports each mismatch with its frame, row and position.

10 Identification and late changes
==================================

10.1 ID register
----------------

Software reads the block's identity from the read-only ``ID`` register at
offset 0x018 (Diffa-CAE interface specification, section 5.2). Its fields
are given in the following table.

========== ======= =================================================
Field      Bits    Value in release 1.2
========== ======= =================================================
METAL_REV  7:0     0x00, the revision of the metal layers
RELEASE    15:8    0x12
BLOCK      31:16   0xDCAE
========== ======= =================================================

Each METAL_REV bit comes from one of a pair of tie cells
(``u_ahb_regs.g_metal_rev[b].u_bit.u_low`` and ``u_high``), both kept in
the layout, so a metal-only ECO raises the revision by moving one
connection per bit. Both cells of each pair sit within 1.35 um of the gate
input that the bit drives, so such a connection stays within a few M2 and
M3 tracks beside the cells (Diffa-CAE plan, section 10.4).

10.2 Spare cells
----------------

The block carries 728 spare cells in 52 clusters of 14, each cluster with
its own TIELO cell, on a grid of about 20 um over the standard-cell area,
with one more cluster at the register centroid of each control unit
(``u_seq``, ``u_ahb_regs``, ``u_in_port``, ``u_out_port``, the winner
select and ``u_crossing``). A cluster holds two INVx2, one BUFx2, two
NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1
and XOR2x2, and one SDFHx1 scan flop, all LVT. Every input is tied low and
every output is open. The spare flops are sinks of the clock tree of their
domain (46 on ``clk``, 6 on ``hclk``) and are stitched into the scan chains
(section 7), so they are tested in manufacture like any other flop. No logic
cell lies more than 15.0 um from a cluster or 16.4 um from a spare flop.
The spares are named ``spare_<cluster>_<type>_<index>``, and
``make spare-report`` lists them by type and region (Diffa-CAE plan,
section 10).

10.3 Decap
----------

DECAP cells fill the row gaps before routing, first where the grid solve
finds the worst drop, and leave six sites at the east end of every gap for
later repair. Filler cells take the rest after routing. Run 21 holds
38,596 decap cells with 128.3 pF at SS (147.6 pF at TT), in the rows that
the smaller clock tree freed. The plan budgets 253 pF at SS (Diffa-CAE plan, section
11.2): the 5.79 pC that the logic draws above its average current in a
core cycle, over a droop allowance of 18.9 mV between the rails, less the
52.9 pF of nets that do not switch. The placed decap misses that budget,
which leaves an estimated 32 mV of droop inside the block, and the free
rows of the outline cannot hold the rest. No transient analysis was run.
The SoC must therefore not count on the block's own capacitance for its
supply droop.

10.4 Metal-only ECO
-------------------

A fix that needs only connections is made on the routed database of a
release, without a new base layer set, with the spare and tie cells above.
The connections are written in a change file (Diffa-CAE plan, section 12.1),
and the RTL change that goes with it as a patch in ``eco/NAME``. The
commands are the following::

    make eco-metal ECO_BASE=<release>/diffa_cae.odb ECO_FILE=eco/NAME/changes.eco ECO_DIR=<out>
    make metal-only ECO_BASE=<release>/diffa_cae.odb ECO_DIR=<out>
    make eco-rehearsal ECO_NAME=NAME ECO_RELEASE=<release folder>

``ECO_BASE`` must name a kept copy of the release's final folder (the
``.odb`` with its ``.def`` and ``.gds``), never ``build/final``, which the
next flow run rewrites. ``make eco-rehearsal`` runs the whole sequence:
the patched RTL and its synthesis, the stage, the metal-only check and its
self-test, the spare report with the used spares exempt, the views of the
result, and ``signoff run signoff/diffa_cae_eco.toml``, which holds every
limit of the block and adds the frozen check against the release.

On release 1.2 (run 15, runs/15_eco_rehearsal_1_2.rst) the rehearsal's
change of 16 nets moved 11 masks, M1 to M6 and V1 to V5, and left every
other wire, cell and pin of the release as it was.

11 Speed grades
===============

Release 1.4 delivers the block in two grades of one footprint: the 1.0 GHz
grade (level ``diffa_cae``, as release 1.3) and the 1.1 GHz grade (level
``diffa_cae_1100``, ``make signoff GRADE=1100``). Figures are from runs 29
and 30 (commit 4211473, runs/29_frame_start.rst).

======================== ========================== ==========================
Item                     1.0 GHz grade              1.1 GHz grade
======================== ========================== ==========================
``clk`` period in func   1000 ps                    909 ps
Bounds of one period     1000 ps                    909 ps (``CLK_PERIOD``)
Input stream latency     beat to head in one cycle  one more cycle: ungated
                                                    input register, then a
                                                    three-entry buffer
``s_axis_tready``        falls when the skid fills  reserves an entry for the
                                                    registered beat; 0 for one
                                                    cycle after each cycle in
                                                    which it was 1, only the
                                                    frame's last beat was left
                                                    and none was offered
Macro power for IR       10, 6, 3 mW a macro        11.0, 6.6, 3.3 mW
Power at SS, workload    77.2 mW                    85.2 mW
Logic, clock power       10.548, 2.288 mW           11.981, 2.534 mW
Mean ``clk`` insertion   249.4 ps (SS)              253.5 ps (SS)
Hold at FF               +5.5 ps                    +10.9 ps
Timing views             diffa_cae_ss/ff.lib,       the same names, from
                         diffa_cae_func.sdc         build/grade_1100/views,
                                                    timed at 909 ps
======================== ========================== ==========================

The same in both grades: top ``diffa_cae``, ports and their budgets in ps
(550, 400, 1,100), outline, every pin's layer and rectangle (checked
against release 1.3's by ``make pin-compare``), macro row, power grid, M7
reservation, ``hclk`` at 2.5 ns, scan shift at 100 MHz with 16 chains,
spare cells and revision ties, the register map and the ``ID`` register
(release 0x12). The 1.1 GHz grade's output follows its input one cycle
later than the 1.0 GHz grade's; the function is the same. An SoC that
knows which grade it carries needs no register to tell them apart.

