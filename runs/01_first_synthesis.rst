.. ============================================================================
.. 01_first_synthesis.rst -- first synthesis of the full design
.. ============================================================================

=====================================
Run 01: first synthesis
=====================================

The first synthesis of the complete RTL at ``LANES`` = 16, with
``yosys -c flow/synth.tcl`` (commit bdbfd30). The hierarchical pass counts
cells by unit at LVT and SS, and the flat pass maps for 1000 ps and then
moves gates on paths with less than 300 ps of slack to SLVT.

Cells by unit from the hierarchical pass are listed in the following table
(standard cells only, without the SRAM macros).

====================== ======== ======== ==========
Unit                   Cells    Flops    Area (um2)
====================== ======== ======== ==========
``u_ahb_regs``         3,108    841      465.8
``u_crossing``         53       14       6.8
``u_in_port``          919      343      142.9
``u_out_port``         1,536    655      272.5
``u_seq``              1,815    821      293.9
``u_datapath``         32,948   3,908    4,235.0
  ``u_weight``         3,795    898      503.1
  ``u_guide_row``      400      125      59.0
  ``u_left``           7,511    428      939.2
  ``u_reverse``        1,963    573      283.5
  ``u_right``          7,511    428      939.2
  ``u_col_state``      2,843    811      406.9
  ``u_vertical``       7,582    292      923.2
  ``u_winner``         1,312    353      178.2
Total (hierarchical)   40,384   6,584    5,417.6
Flat netlist           37,855   6,528    5,295.8
====================== ======== ======== ==========

Decisions
=========

``LANES`` stays at 16. The flat count of 37,855 cells lies below the planned
52,000 at the largest lane count that the architecture allows, so no smaller
count comes nearer. No logic is added to reach a size.

SLVT is assigned by slack, not by module. Mapping all 32 horizontal lanes
to SLVT would put about 35% of the cells in SLVT, because a lane came out at
about 410 cells rather than the planned 250. Assignment by slack gave 5,212
SLVT cells (13.8%), 3,203 of them in the two horizontal banks.

Yosys merged the k copies of each lane bank and the step-enable copies
despite ``keep`` on their nets. The script reads with
``--no-implicit-memories`` and moves ``keep`` onto the driving flops, so
each bank keeps four copies (428 flops) and the sequencer eight step flops.

Unplaced worst setup slack at SS in ``func`` (ideal clocks, no wires, 5%
derate) was +172 ps, on ``s_axis_tuser`` into the table-copy clock gate. The
lane loops had +296 to +304 ps.

Not checked in this run: timing with wires, hold, and the shift mode beyond
``check_setup``.
