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
reading of the plan against the interface specification. P1 to P6 come from
the same kind of review of the power grid of release 1.1, worked through the
requirements and the plan only. E1 to E10 come from a review of the release
1.2 changes (ID register, spare cells, decap, metal-only ECO) worked
through the requirements, the plan and the scripts. S1 to S5 come from the
review of the 1.1 GHz grade's plan (architecture plan, section 9). Every
finding is fixed
in the plan, the interface specification or the integration notes, or
stated there as open, and each is covered by the testbench run
(``+test=``) or make target named in the following table.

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
     one track in three reserved, only             metal is one 96 nm pad, centred
     the 96 nm between two reserved wires          between reserved tracks.
     may hold block metal. A wider or
     misaligned pad cuts a reserved track
     at every stack, which block DRC does
     not see and SoC routing finds late.
P1   The M9 pairs end at x = 181.3 um,    high     None. Grid trial E on run 09's     signoff ir at SS and
     and the last VSS strap lies beyond            database added a pair at the east  the ir_drop_pct goal
     the M6 straps, so the east 18.5 um            edge: VSS 5.16 mV to 4.70 mV, VDD  (make signoff),
     of the core, with part of                     unchanged, both within the 1.5%    runs/09_power_grid.rst
     ``u_colstate1``, is fed sideways on           share. The plan states the case
     M6 from one side.                             and derives its drop.
P2   The plan said that every large       medium   The plan states which macros have  signoff ir at SS
     macro has a pair over it. The                 both rails over them. The cost     (make signoff)
     reversal cost macros have only one            macros read 3.4 to 4.0 mV at SS,
     net's strap over an edge.                     the lowest of the eight.
P3   The plan drew the stack landing as   medium   The landing is one 96 nm pad with  signoff drc, 0 judged
     two 32 nm wires. A 32 nm cut                  one column of cuts, as the grid    markers, and make
     centred between them sits in the              script draws it. Plan and          check-floorplan
     gap and breaks V6.AUX.1 and                   integration notes corrected.       (m7_clear)
     V7.AUX.1.
P4   The plan left 25 um at the east end  medium   The plan gives the channel widths  make check-floorplan
     of the row, from a core wider than            of the frozen core (12.9, 23.0     (channels, macro_row)
     the frozen one. The frozen core               and 45.0 um), with the east pair
     leaves 7 um.                                  on the core edge.
P5   The plan gave 561 rows for the       low      Corrected to 545 core rows.        make check-floorplan
     core. 561 rows is the die height,                                                (outline)
     and the core holds 545.
P6   The 1.5% IR share was stated but     low      The plan derives the drop of the   signoff ir at SS and
     not derived, so it could not be               worst case (about 5.4 mV at SS,    the ir_drop_pct goal
     checked.                                      7.0 mV on VSS from release 1.2).   (make signoff)
E1   28 of the 52 spare flops shared      medium   The spare flops are sinks of the   signoff clocks (slew,
     their clock net only with clock               clock tree again, balanced with    skew) and slack, make
     gates, so they were clocked a gate            the registers of their domain.     signoff
     delay ahead of the gated registers            The same build broke the clock
     beside them.                                  slew limit (63.6 ps at TT).
E2   A spare flop used by a fix is not    medium   Fixed in run 13. The spare flops   make check-floorplan
     scanned, and the scan checks skip             are stitched into the chains,      (scan_coverage,
     every spare flop, used or not.                which stay balanced (410 or 411),  scan_enable), make
                                                   and a fix moves only D.            scan-sim, make
                                                                                      scan-selftest
E3   The decap budget assumes one         medium   The plan derives the budget from   make decap-budget,
     cycle's charge comes from the                 the charge above the average       make decap-report
     block's capacitance, which 128.8 pF           current, a droop allowance of its
     of decap cannot give. The allowance           own and the quiet nets (253 pF).
     is the plan's own choice.                     Missed with 127 pF, and stated.
E4   The metal revision TIEHI cells lie   low      Fixed in run 13. Each pair sits    make spare-report,
     29 to 45 um from the inputs they              within 1.35 um of its load, and    make
     would drive, so a revision flip is            the spare report fails beyond.     spare-report-selftest
     routed over that distance.
E5   The plan gave 48 spare flops on      low      Corrected to 46 and 6.             make spare-report
     ``clk`` and 4 on ``hclk``.
E6   The plan and the integration notes   low      Corrected. The worst case is       signoff ir at SS
     still listed a tenth VSS strap, and           derived on VSS, about 7.0 mV.
     the worst case used the VDD strap.
E7   Comments in the spare stage and the  low      Plan corrected. The spare stage's  make spare-report
     plan contradicted the scripts: the            comment holds again, since the
     tree builder does not balance the             spare flops are tree sinks
     spare flops, and the HB hold cells            (c118a49).
     are allowed.
E8   The macro power was given as 65.6 mW low      Both stand: 65.6 mW is the         signoff power
     and as 66.7 mW, and 104.17 pC did             dynamic power that the charge
     not follow from 65.6 mW.                      counts, 66.7 mW includes leakage.
                                                   The charge is 104.1 pC.
E9   ``ECO_RELEASE`` defaulted to         low      The ECO targets need the release   make eco-rehearsal
     ``build/final``, which the next flow          folder named and stop without it.
     run rewrites, so an ECO could be
     judged against another database.
E10  The tree builder clocks the input    high     Every branch is delayed to the     make branch-report,
     and sequencer gates about 150 ps              latest branch mean by a buffer     signoff clocks
     ahead of their registers, whose               chain at its input, as the plan    (port_skew)
     port registers then miss the port             gives in section 5.5. Port
     skew limit (50.6 ps in run 11).               registers within 35 ps of the
                                                   mean at every corner.
E11  The flow read the SDC before any     high     Each stage with a built tree sets  make branch-report,
     parasitics, so its port budgets               its parasitics before the SDC      signoff slack
     counted from a register 12.4 ps               (plan 7.5). Run 14: setup at SS    (setup/func/SS)
     early. Run 13's ECO stage read the            +14.1 ps at sign-off, +14.5 ps in
     table gate at +11.4 ps where the              the branch report.
     sign-off read -0.95 ps.
E12  A 98-load net read 155 ps of slew    medium   Slew is repaired once more on a    signoff electrical
     on the placement estimate and                 global route with 30% margin       (slew at FF)
     324 ps at FF once extracted, over             (plan 7.5). Run 14: worst data
     the 320 ps limit.                             slew 236.4 ps at FF.
E13  A gate clone shares the enable net,  medium   The enable paths are repaired      signoff slack
     so the clones of the weight gate              from the tree stage on like any    (setup/func/SS),
     load one enable over 20 times, and            data path, and the ECO stage       make branch-report
     the port to enable paths, the                 gives a gate within 10 ps its      (enable table)
     tightest of the block, grow a tree.           SLVT twin (plan 5.5, 7.5).
E14  Clock buffer sizes are chosen by     medium   Every port register must lie       make branch-report
     arrival at SS alone. A BUFx2 and a            within 35 ps of its clock's mean   (SS, TT and FF),
     BUFx12 scale differently to FF, so            at SS, TT and FF, and the branch   signoff clocks
     branches balanced at SS can part at           report reads all three corners.    (port_skew)
     FF and break the port skew.
E15  Clones and pseudo-gates move         medium   Clones share SE, so every clone    make signoff
     registers off their gate's net. A             is open in shift. The shift        (scansim on the final
     clone left without SE, or a                   simulation runs every chain on     database, gatesim)
     register moved to the wrong gate,             the final database, and gate-level
     would break shift or function.                simulation runs the final netlist.
E16  Threshold swaps on the routed        medium   Clock cells, spares and ties keep  signoff slack and
     database slow data paths. A swap on           their flavour. The stage checks    electrical, make
     a clock cell would move skew at               setup at SS, TT and FF, hold, slew vt-swap (its own
     every corner, and a weaker RVT                and capacitance after each round   guards, plan 7.6)
     driver can break the slew limit.              and reverts the cells below its
                                                   guards.
S1   At 909 ps the 550 ps input budget    high     1.1 GHz grade: every s_axis input  locked bench on the
     leaves -57 to -77 ps on s_axis to             enters an ungated register, a      grade (all runs, with
     the step copies and gate enables;             three-entry buffer follows,        stalls), throughput
     run 21 at 909 ps: -75.4 ps. A plain           s_axis_tready reserves room for    1000 pixels/kcycle,
     register before a two-entry skid              the registered beat and is 0 for   make race-sweep
     buffer would pass two beats in                a cycle after it was 1 with only   GRADE=1100, make
     three.                                        a frame's last beat left (plan     class-report (input)
                                                   13.4).
S2   SLVT on all 32 horizontal loops      high     SLVT by slack with a budget by     make check-floorplan
     would be about 13,100 cells, 28.6%            class of at most 25% of placed     (SLVT share), make
     of 45,887, before the Booth-select            cells, from run 21 timed at        class-report
     copies, ports or clock trim take              909 ps (plan 13.2, 13.3).          CLASS_SLVT=1 (plan
     any.                                                                             13.8)
S3   A one-stage split of V2 makes the    high     V2 is split only if a placed       make class-report on
     column-state read-to-write                    report shows it short, and then    the grade's placed
     distance four, so column c and c-4            by two stages or a one-step delay  database (plan 13.4,
     meet in one single-port macro.                of the write data. The grade's     13.8); the wrappers'
                                                   placed report did not, so V2 is    one-access
                                                   not split.                         assertions in the
                                                                                      bench on the grade
S4   The grade's power bounds were not    medium   Logic power at most 13.5 mW and    signoff goals of
     derived: 12.9 mW leaves too little            clock power at most 2.95 mW,       diffa_cae_1100, make
     for SLVT leakage and added                    derived in the architecture        power-classes
     registers, and the 1.0 GHz clock              plan's section 9.4, as goals of
     goal would apply unchanged.                   signoff/diffa_cae_1100.toml.
S5   One RTL would put the added          medium   The stages sit behind the grade    make netlist-equiv
     registers into the 1.0 GHz grade,             package of each design list; the   (1.0 GHz against
     and func.sdc wrote 1000 ps                    1.0 GHz netlist has release 1.3's  release 1.3), both
     literally in five bounds, which               registers and is proved equal to   grades' sign-off, make
     the limits would not catch at                 it with the enable request high;   timing-reports on
     909 ps.                                       every one-period bound takes       both grades
                                                   $clk_period (plan 13.1, 13.7).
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
