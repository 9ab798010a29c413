.. ============================================================================
.. integration.rst -- Diffa-CAE notes for chip integration
.. ============================================================================

===========================
Diffa-CAE integration notes
===========================

1 Block
=======

Diffa-CAE is a flat hard block of about 52,000 cells and eight SRAM macros on
a core of about 216 x 162 um. It takes the cost stream of its 16 disparities
on the west edge, returns the filtered stream on the east edge, and is
programmed over AHB-Lite from the south edge. The block has no hardened
partitions inside, so its timing views describe it completely and no flat
timing across a hierarchy is needed at the block level. The ports, registers
and behaviour are specified in the Diffa-CAE interface specification, and the
implementation in the Diffa-CAE plan.

2 Clocks
========

The block takes two clocks on the south edge, listed in the following table.

======= ========= ================= =========================================
Port    Frequency Relation          Use
======= ========= ================= =========================================
clk     1.0 GHz   asynchronous to   core datapath, sequencer and SRAMs, and
                  hclk              both stream ports
hclk    400 MHz   asynchronous to   AHB-Lite slave, registers and ``irq``
                  clk
======= ========= ================= =========================================

The clocks need no phase relation in functional mode. Every crossing between
them is synchronized inside the block. In scan shift both are driven from
the tester at 100 MHz in phase (section 7). Both clocks must keep running
while their resets are asserted.

3 Resets
========

The two resets are independent, and either may be asserted alone at any
time. Their requirements are given in the following table, and their effect
at the ports in the interface specification, section Resets and events.

======== ================ ===================================================
Port     Kind             Requirement
======== ================ ===================================================
rst_n    asynchronous,    Any source. Held low for at least three ``clk``
         active low       cycles, because the core enters reset on the second
                          ``clk`` edge after the fall. A two-flop synchronizer
                          inside the block releases the core.
hresetn  synchronous to   Driven from a flip-flop on ``hclk``, as AHB
         hclk, active low requires. It is used directly and timed with the
                          AHB budget of 1.1 ns, so the transfer in the first
                          address phase after its release is decoded.
======== ================ ===================================================

No order between the two resets is required at power-up. Software must write
``GEOMETRY``, both tables and ``CTRL.PASS`` before the first enable, because
they have no reset.

4 Pins
======

4.1 Edges
---------

The pin edges follow the data flow, as the following table shows.

=================================== ===== ====== ==========================
Ports                               Count Edge   Layers
=================================== ===== ====== ==========================
``s_axis_*`` (input stream)         172   west   M4, M6
``m_axis_*`` (output stream)        164   east   M4, M6
``ahb_*`` (AHB-Lite)                86    south  M5
``irq``                             1     south  M5
``clk``, ``hclk``                   2     south  M5
``rst_n``, ``hresetn``              2     south  M5
``scan_en``                         1     south  M5
``scan_in``, ``scan_out``           32    south  M5
=================================== ===== ====== ==========================

The stream pins are spread over the part of their edge below the macro row,
which stands along the north edge. The AHB-Lite pins and ``hclk`` are placed
near the middle of the south edge, beside the registers. No pin is on M7,
M8 or M9 except the supply pins.

4.2 Port budgets
----------------

The port budgets are those of the specification's limits, listed in the
following table as maximum delays. Each delay is the part of the cycle taken
outside the block, counted from the mean clock arrival at the block's port
registers. Minimum delays are 0 ns throughout.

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
``s_axis_tready``, ``m_axis_*``, ``ahb_hreadyout``, ``ahb_hrdata``,
``ahb_hresp`` and ``irq`` come from flip-flops.

4.3 Drivers and loads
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

5 Routing over the block
========================

The block routes signals on M1 to M7. M8 and M9 carry its power grid only,
and the SoC may not route signals over the block on them. On M7 one track in
three is reserved over the whole block for the SoC's distribution of costs to
the other instances. The reserved tracks are tracks 0, 3, 6 and so on of the
platform's M7 grid (64 nm pitch, 32 nm wide, vertical), at
x = 0.016 + 0.192 n um from the block origin. The block must be placed with
its origin at a multiple of 0.192 um in x, so that these tracks fall on the
SoC's own distribution tracks.

No reserved track carries block metal, power vias included. The block's power
stacks from M6 to M8 land on M7 only inside the 96 nm between the spacing
halos of two reserved wires, centred between them, and there on the two
free tracks at 32 nm width. The LEF's M7 obstructions cover the block's own
shapes only, so the reserved tracks are open to the SoC router. A floorplan
check in CI (``make check-floorplan``) fails on any metal on a reserved track.

6 Power
=======

6.1 Pins and grid
-----------------

The supply pins are VDD and VSS, drawn as the block's M9 straps. The SoC
connects its bumps or its own M9 straps to them. Inside the block the grid
consists of the M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps. M7
has no straps, and M6 joins M8 by via stacks under the rule of section 5.
The macros' supply straps on M4 join the M5 straps above them.

6.2 IR drop
-----------

Static IR drop is at most 3% per rail. The block's figure is computed with
the sources on its own M9 pins, so it covers the drop inside the block only.
In the SoC the drop of the SoC's grid down to those pins adds to it, and the
3% is divided between the two levels. The SoC's grid must therefore hold its
own drop to 3% less the block's figure, which is reported with the block's
sign-off results.

The block's figure rests on 10 mW per fakeram7_256x256, 6 mW per
fakeram_256x128 and 3 mW per fakeram7_256x32 at 1 GHz, 44 mW for the eight
macros. These are estimates on abstract models. The logic's power comes from
the activity of the testbench's workload run.

7 Scan
======

The block is full scan with 16 chains. Their rules are the following:

* The chains are balanced within one flip-flop and ordered by placement.
  ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
* A lockup latch (``DLLx1_ASAP7_75t_L``) stands wherever a chain passes from
  one clock domain to the other.
* The scan flip-flop (``SDFHx1``) has only an inverting output, so data
  inverts along a chain. The netlist gives the polarity of each cell.
* Shift runs at 100 MHz with ``clk`` and ``hclk`` driven in phase, ``scan_en``
  at 1, and ``rst_n`` and ``hresetn`` held high. Every clock gate is open
  through its test enable during shift.
* Capture uses the functional clocks and pulses one clock domain per pattern.
  Paths between ``clk`` and ``hclk`` are timed in neither mode, so a pattern
  that pulsed both could capture across a crossing. Pattern generation must
  keep to this rule.
* ``scan_out`` is driven low in the RTL and connected by the flow when the
  chains are stitched, so a netlist from before stitching drives it low.

The scan shift simulation (``make scan-sim``) shifts a pattern through every
chain of the final netlist.

8 Hand-off views
================

The Makefile builds the views in the following table from the routed
database.

================= ===========================================================
View              Content
================= ===========================================================
GDS               final layout, merged with the cells and macros
LEF               abstract with pins, the M9 supply pins, obstructions, and
                  the reserved M7 tracks open
Liberty, SS       timing model at SS, 0.63 V, 100 C
Liberty, FF       timing model at FF
Netlist           Verilog after routing, with the scan chains
SPEF              parasitics of the routed block
SDC               constraints of ``func`` and ``shift``
Reference model   the Python model of the function, bit-exact to the RTL
================= ===========================================================

Each Liberty view is written in a session that has only its own corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output. The views are written from an SDC without driving cells, so
their arcs hold no port driver delay. The block's clock insertion delay is in
the views' arcs and is to be balanced by the SoC's clock tree.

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
