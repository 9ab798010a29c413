.. ============================================================================
.. design_review.rst -- Diffa-CAE plan review findings
.. ============================================================================

=======================
Diffa-CAE design review
=======================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R5 come from that review. C1 to C3 come from a later
reading of the plan against the interface specification. Every finding is
fixed in the plan, the interface specification or the integration notes, and
each is covered by the testbench run (``+test=``) or make target named in the
following table.

==== ==================================== ======== ================================== ======================
ID   Failing case                         Severity Fix                                Covered by
==== ==================================== ======== ================================== ======================
R1   Row r reads the column state of row  high     The column state is banked by      one-access assertion
     r-1 and writes its own three steps            column parity, with the row parity in every memory
     later. With one macro per row                 in address bit 7, and the          wrapper, +test=pass1,
     parity, the first three reads of a            read-to-write distance is odd      +test=pass2,
     row meet the last three writes of             (three). The read and the write of +test=workload
     the row before on one single-port             a step then always fall in
     macro, at every row boundary of both          different macros.
     passes. Three bubbles per row would
     break one pixel per cycle.

R2   The step enable resets to 0, so      high     The gate enable of every register  +test=core_reset on
     step-gated valid and metadata                 that has a reset includes that     RTL and netlist, make
     registers see no clock edge during a          reset, and the valid and metadata  xcheck
     synchronous core reset. After a               bits have a reset.
     reset in mid-row the first steps
     push stale valid, TUSER and TLAST
     bits into the output FIFO. A
     gate-level start from all ones does
     the same.

R3   hresetn rises with an hclk edge and  high     hresetn is used directly and timed +test=first_cycle
     the master may start a transfer at            with the AHB budget. rst_n keeps
     the next one. A two-flop                      its synchronizer, and
     synchronizer would still hold the             s_axis_tready stays low until the
     slave in reset with HREADYOUT high,           core is out of reset and has
     so a write is lost and a read                 sampled the request.
     returns 0 with OKAY.

R4   A table write accepted just after    medium   ENABLE crosses by a four-phase     +test=table_race,
     ENABLE is cleared can land while the          request and acknowledge.           +test=fabric_reset
     core, still seeing ENABLE high,               Configuration writes are accepted
     copies the tables at a TUSER beat.            only while the engine is idle, the
     Only the clock ratio protects it, by          fabric's copy of the acknowledge
     about 1 ns. A fabric reset that               resets to busy, and a fabric reset
     cleared the tables would change them          keeps the geometry and the tables.
     during such a copy.

R5   A capture that pulses both clocks    medium   Each capture pattern pulses one    make scan-sim,
     times the paths from hclk to clk              clock domain only. The plan and    crossing check of make
     registers (request, table copy) in            the integration notes state the    signoff in func
     no mode, since func treats the                rule for pattern generation.
     clocks as asynchronous and shift
     times only the scan path. About 300
     ps of core insertion against 120 ps
     in the hclk tree would capture the
     new value.

C1   A fabric reset or a CTRL write       high     PASS has no reset, so a fabric     +test=pass_race,
     clears ENABLE and PASS at one hclk            reset keeps it, and a CTRL write   +test=registers
     edge, while the core still sees               changes it only while the engine
     ENABLE high through its synchronizer          is idle (interface specification,
     for up to about 2 ns. A TUSER beat            section Registers). ENABLE can
     in that window copies PASS = 0, and           still be cleared at any time.
     a pass-2 frame runs through the
     horizontal banks, where its 9-bit
     costs wrap.

C2   Applied to the tables and the        high     The reset enters only the gate     +test=fabric_reset
     geometry, the rule that a gate                enables of registers that have a
     enable includes its domain's reset            reset. Tables, geometry and PASS
     opens their gates for the whole               are gated by their write strobe
     fabric reset. Each hclk edge then             alone, and the strobe is forced
     loads ahb_hwdata into all 128 table           low while hresetn is low.
     entries and the geometry, which
     breaks their retention and can feed
     corrupt values into a frame copy.

C3   Power stacks from M6 to M8 need M7   medium   The stacks follow the 192 nm       make check-floorplan
     landing pads. At 64 nm pitch with             reservation pattern, and their M7
     one track in three reserved, only             metal stays within 96 nm, centred
     the 96 nm between two reserved wires          between reserved tracks, on the
     may hold block metal. A wider or              two free tracks.
     misaligned pad cuts a reserved track
     at every stack, which block DRC does
     not see and SoC routing finds late.
==== ==================================== ======== ================================== ======================

2 Checked and found sound
=========================

The following points were worked through and needed no change:

* The lane state never exceeds 32,736, which is below 2^15, and no bank's
  hand-on wraps as long as the horizontal banks see only 8-bit pass-1 costs.
* Each bank takes the weight that joins the element to its predecessor,
  including k_h of column c+1 for the right-to-left bank.
* The guide row and the reversal buffer are ping-ponged so that each macro is
  read or written once per step.
* The beat formats agree with the interface specification.
* Macros of 9,800 um2 and 8,500 um2 of cells at 52% fit a 216 x 162 um core
  at 4:3, and the macro row with its channels fits that width.
* The pin counts fit their edges, and the port budgets leave time for the
  registers at the ports.
* The 218 ps macro paths are registered at both ends.
* An instance needs about 0.60 Gpixel/s against the 1.0 Gpixel/s it
  delivers.
* Twelve lanes fit the planned memories.
* The horizontal lanes in SLVT would stay within the 25% cap at the
  planned lane size. The first synthesis found lanes of about 410 cells
  rather than 250, which would put 35% of the cells in SLVT, so SLVT is
  assigned by slack instead (run 01 of the run records).
