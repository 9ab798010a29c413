.. ============================================================================
.. plan.rst -- Diffa-CAE specification, floorplan and clocking
.. ============================================================================

==========================
Diffa-CAE plan
==========================

1 Design
========

Diffa-CAE aggregates the matching costs of a stereo pair with three banks of
first-order recursive filters whose weights follow the edges of a guide
image. It is hardened as one flat ASAP7 block, top module ``diffa_cae``, of
about 52,000 cells and eight single-port SRAM macros, and it processes one
pixel per core cycle at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C). What
is seen at its ports and registers is given in the Diffa-CAE interface
specification. This document gives the implementation behind it.

Each frame passes through the block twice. Pass 1 filters every row
left-to-right, then right-to-left behind a row reversal buffer, then
top-down. Pass 2 receives the pass-1 rows of each stripe bottom row first and
filters top-down in stream order, which is bottom-up in the image. The
parameter ``LANES`` sets the lane count of every bank. The architecture
allows 12 to 16 lanes, and 16 is planned. All sizes below are for 16 lanes.

The block has one sign-off level, ``diffa_cae``, with its limits in
``signoff/diffa_cae.limits.toml``.

1.1 Throughput
--------------

Each of the eight instances in the SoC owns 16 of the 128 disparities and
sees every pixel of both stereo pairs. A 2-MP frame is taken as 1920 x 1080.
With 256-column stripes that overlap by 32 columns, a row needs 9 stripes
(the ninth starts at column 8 x 224 = 1,792), which gives 2,304 beats per row.
The demand per instance is then

::

   2,304 x 1,080 beats x 2 passes x 2 pairs x 60 fps = 0.597 Gbeat/s

against 1.0 Gbeat/s at one beat per cycle. The remaining 40% covers the
pass-1 drain at each frame end and pauses of the source.

2 Pipeline
==========

2.1 Stages
----------

The datapath is one pipeline that advances in lockstep. Its stages are listed
in the following table in data order.

=========== ========================= ==========================================
Stage       Unit                      Work
=========== ========================= ==========================================
I           ``in_port``               two-entry skid buffer, ``s_axis_tready``
                                      from a flip-flop (1.1 GHz grade: input
                                      register and three entries, 13.4)
W1 to W3    ``weight_unit``,          previous guide row read at the column
            ``guide_row``             address, d_h and d_v, table look-up. The
                                      costs are delayed alongside
H           ``lane_bank``             left-to-right lanes, one-cycle loop, 156
            (left-to-right)           bits written to the reversal buffer
row delay   ``rev_buffer``            row r written at column c while row r-1
                                      is read at column 255-c
R           ``lane_bank``             right-to-left lanes, one-cycle loop
            (right-to-left)
V1 to V3    ``col_state``,            state of row r-1 read, vertical lanes
            ``vert_bank``             computed, state of row r written three
                                      steps after its read
X1, X2      ``winner``                minimum of 16, lowest index on ties
O           ``out_port``              four-entry output FIFO, ``m_axis`` from
                                      flip-flops
=========== ========================= ==========================================

In pass 2 the stages H, row delay and R are bypassed, and the vertical lanes
take the input costs and k_v straight from W3. Every beat carries its
metadata (valid, first row of stripe, last row of frame, TUSER) through the
stages beside its data. The core sequencer counts columns, rows and stripes
from the working copy of ``GEOMETRY`` and drives the memory addresses.

2.2 Step enable
---------------

Every pipeline register, every memory access and the sequencer's counters
move on one step enable. A step is taken in a cycle when a frame is running,
an input beat is present in the skid buffer (or the frame end is being
drained with bubble steps), and the output FIFO has room. Without a step
nothing in the pipeline changes, so a pause at either port stops the whole
datapath and no beat is lost or repeated.

The step for cycle t+1 is decided in cycle t and registered. Each unit has its
own copy of the step flip-flop, placed with the unit, and the copy drives the
enables of that unit's clock gates. The copies carry a keep attribute, because
synthesis merges equal registers and one flip-flop would then drive every
gate across the die. The macro chip enables are registered from the same
decision, so a macro is accessed only in a step.

The decision counts the beat accepted at the input port in cycle t
(``s_axis_tvalid`` and ``s_axis_tready``), because a two-entry skid buffer
sustains only two beats in three without it. This puts ``s_axis_tvalid`` on
the path to the step copies, with the 420 ps left after the port budget and
the clock uncertainty. The decision does not count a pop at the output port
in cycle t, which keeps ``m_axis_tready`` off that path. Section 2.3 sizes
the output FIFO for it.

2.3 Output FIFO depth
---------------------

The FIFO count includes the head register that drives ``m_axis_tdata``. A
beat pushed by a step is written into a FIFO entry at the end of that cycle
and is loaded into the head register at the next edge, since the head is
loaded only from the FIFO entries. With ``m_axis_tready`` held at 1, the FIFO
therefore holds two beats at the start of every cycle, the head beat and one
beat in flight behind it.

In cycle t the step of cycle t is already registered and will push a beat,
and the step being decided for cycle t+1 may push another. Without the pop of
cycle t the decision must find room for both, so step t+1 is asserted only
while

::

   count(t) + step(t) + 1 <= depth

In steady flow this is 2 + 1 + 1 = 4, so four entries sustain one beat per
cycle. With three entries the same rule admits a step in three cycles of
four.

3 Recurrence
============

3.1 Lane operator
-----------------

Each lane computes s = x + floor((k * s_prev + 32) / 64) with 6-bit k and
15-bit unsigned state, as defined in the interface specification, section
Function. The input x is at most 511. With k = 63 the state converges to the
fixed point s = 511 + (63 s + 32) / 64, which gives

::

   s_max = 64 x 511.5 = 32,736
   63 x 32,736 + 32 = 2,062,400 < 2^21

so the state never exceeds 32,736 and stays below 2^15, and the product with
its rounding constant needs 21 bits. The hand-on of each bank follows in the
table below.

=============== ============= =============== ============= ==================
Bank            Input x max   State max       Hand-on       Hand-on max
=============== ============= =============== ============= ==================
left-to-right   255 (pass 1)  16,352          s[13:5]       511
right-to-left   511           32,736          s[14:6]       511
vertical        511           32,736          s[14:6]       511
=============== ============= =============== ============= ==================

No hand-on wraps. The left-to-right bank relies on the 8-bit pass-1 costs.
A 9-bit cost there would reach a state of 32,736 and a hand-on of 1,023,
which wraps in 9 bits. The horizontal banks must therefore never see a pass-2
frame, which is why ``PASS`` has no reset and changes only while the engine
is idle (section 5.3).

3.2 Weights
-----------

The weight unit forms d_h and d_v over three stages and looks k_h and k_v up
in the working copy of the tables. The right-to-left lane at column c uses
k_h of column c+1. The reversal buffer stores k_h with each column and is
read from column 255 down, so that weight is read one step before it is used
and is held in one register. The vertical bank takes k_v from the reversal
buffer in pass 1 and from W3 in pass 2.

k is decoded one stage ahead of the lanes, and the rounding constant and the
term 64x are folded into the partial products, so the loop holds only the
partial products, their reduction and one carry-propagate adder.

4 Memories
==========

4.1 Macros
----------

The eight macros stand behind the wrapper ``sram_sp`` in ``rtl/mem/``, which
registers read data at the macro pins. They are listed in the following
table.

=================== =================== ============ =========================
Instance            Macro               Size (um)    Contents
=================== =================== ============ =========================
``u_guide0/1``      fakeram7_256x32     8.36 x 42    previous guide row, 24 of
                                                     32 bits
``u_rev_cost0/1``   fakeram_256x128     16.72 x 84   left-to-right results of
                                                     costs 0 to 13, 126 of
                                                     128 bits
``u_rev_side0/1``   fakeram7_256x32     8.36 x 42    left-to-right results of
                                                     costs 14 and 15, k_h and
                                                     k_v, 30 of 32 bits
``u_colstate0/1``   fakeram7_256x256    33.25 x 84   vertical state, 16 x 15
                                                     = 240 of 256 bits
=================== =================== ============ =========================

Every macro is accessed at most once per step, and each wrapper asserts one
access per cycle. The unused data bits are written as 0 and not read.

4.2 Guide row and reversal buffer
---------------------------------

The guide row and the reversal buffer are ping-ponged by row. Row r is written
into the macro of parity r[0], at the column address, while row r-1 is read
from the other macro. For the guide row the read address is the same column.
For the reversal buffer it is 255-c, and the read of row r-1 starts in the
step after the last write of that row. In each step one macro of a pair is
written and the other is read, so one register holds the write data of both.

4.3 Column state
----------------

The two column-state macros are banked by column parity. Macro c[0] holds
column c for rows of both parities at address {r[0], c[7:1]}. A step reads
the state of row r-1 at one column and writes the state of row r at the
column that was read three steps earlier. Three is odd and a row has an even
number of columns, so the read and the write of a step always fall in
different macros, also where one row ends and the next begins. The following
table shows the boundary from row 4 to row 5 in pass 1, where the columns run
from 255 down. The read for a pixel of row r fetches the state of row r-1.

====== =============== ================ =============== ================
Step   Read for        Macro, address   Write of        Macro, address
====== =============== ================ =============== ================
n      row 4, col 1    1, 128           row 4, col 4    0, 2
n+1    row 4, col 0    0, 128           row 4, col 3    1, 1
n+2    row 5, col 255  1, 127           row 4, col 2    0, 1
n+3    row 5, col 254  0, 127           row 4, col 1    1, 0
n+4    row 5, col 253  1, 126           row 4, col 0    0, 0
n+5    row 5, col 252  0, 126           row 5, col 255  1, 255
====== =============== ================ =============== ================

In pass 2 the columns run upward and the write trails by three columns, with
the same result. On the first row of a stripe the read is skipped and the
lane takes s = x. Bubble steps at a frame end write nothing.

4.4 Macro paths
---------------

Read data is registered at each macro's pins, and write data, address and
enables come straight from flip-flops beside the pins. A macro path therefore
holds only the macro's clock-to-output (218 ps) or its setup (50 ps) and a
short wire. The macro timing comes from an abstract model with one typical
view, so these figures are estimates, and sign-off derates such instances by
10%. The fakeram inputs need 50 ps of hold at every corner, which can take up
to five buffers on each of the 500 input nets. Room for them is allowed in
the channels (section 6.3).

4.5 Held read word
------------------

The macro drives unknown data after a cycle without access, so the wrapper
``sram_sp`` holds each read word in a register clocked only in the cycle after
the read, 896 flip-flops over the eight macros. The datapath's own read
registers are clocked by the step enable, so a stall between a read and the
next step makes them capture the held word, not the macro's output.
``tests/holdprobe/holdprobe.py`` builds the bench with the held word replaced
by its bitwise inverse and runs the twelve bench runs of ``design.json``. With the RTL
of 787dd04 (run at 4083565) five runs fail with it: ``+test=stall +seed=1`` (the
back-pressure run), ``core_reset``, ``fabric_reset``, ``errors`` and ``short``;
the unchanged RTL passes all twelve. The hold registers therefore stay.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, listed in the following table. They are
asynchronous to each other in functional mode.

======= ========= ======== ============== ====================================
Clock   Frequency Period   Uncertainty    Contents
                           setup / hold
======= ========= ======== ============== ====================================
clk     1.0 GHz   1.000 ns 30 / 8 ps      datapath, sequencer, SRAMs, working
                                          copy of the configuration
hclk    400 MHz   2.500 ns 75 / 8 ps      AHB-Lite slave, registers, tables
                                          and geometry as written
======= ========= ======== ============== ====================================

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the wrapper
``clock_gate``, whose test enable is ``scan_en``.

5.2 Crossings
-------------

Three things cross between the domains, each by its own scheme:

* ``ENABLE`` travels to the core as a four-phase request and acknowledge,
  each bit through a two-flop synchronizer (``sync_bit``).
* The frame report travels to the fabric as a four-phase handshake whose two
  error flags are held stable while the request is high.
* ``PASS``, ``GEOMETRY`` and both tables are copied into the core at a TUSER
  beat. The fabric accepts writes to them only while the engine is idle, and
  the core copies only while its acknowledge is high, so they are stable
  whenever they are sampled.

The SDC bounds every crossing path to 1.0 ns with the hold check removed.
The bound keeps the copied configuration ahead of the request, which needs
two core edges to arrive.

5.3 Resets
----------

``rst_n`` is asynchronous and passes through the two-flop synchronizer
``reset_sync``, whose output is the synchronous core reset. ``hresetn``
follows the AHB convention. It is synchronous to ``hclk`` and is used
directly, timed with the AHB budget, so the first transfer after its release
is decoded. Both clocks keep running during their resets. What each reset
does at the ports is given in the interface specification, section Resets
and events.

Control, valid and metadata flip-flops have a synchronous reset. Wide
datapath registers have none. Clock gates and configuration writes follow
three rules:

* A clock gate whose registers have a reset includes the reset in its enable,
  so those registers see an edge during reset.
* The tables, the geometry and ``PASS`` have no reset. Their gates are
  enabled by their write strobe alone, and the strobe is forced low while
  ``hresetn`` is low, so a fabric reset keeps them.
* ``PASS`` is written by a ``CTRL`` write only while the engine is idle, and
  ``ENABLE`` by every ``CTRL`` write. ``ENABLE`` is cleared by a fabric reset.

Putting the reset into the gates of the tables and the geometry would load
``ahb_hwdata`` into them at every ``hclk`` edge of a fabric reset, which the
second rule avoids.

5.4 Modes
---------

The block has two modes. In ``func`` both clocks run at their own frequency
and ``scan_en`` is 0. In ``shift`` both clock ports are driven from the
tester at 100 MHz in phase, ``scan_en`` is 1 and every clock gate is open
through its test enable. The 16 scan chains and their rules are given in the
Diffa-CAE integration notes, section Scan. No chain ends on the first stage
of a synchronizer. The spare flops are scan flops on the chains as well
(section 10.3).

Capture uses the functional clocks and pulses one clock domain per pattern.
Paths between the domains are timed in neither mode, so a capture that
pulsed both clocks could take a new value across a crossing.

5.5 Clock tree
--------------

Both trees are built by flow/cts.tcl from their loads, with no delay chain.
Every register is reached through the same levels, listed in the following
table from the clock port down.

============ ================================ ================================
Level        Cells                            Placement and size
============ ================================ ================================
Port         one buffer at the clock port     BUFx16f
Root         one buffer                       centroid of all sinks, BUFx16f
Trunk        one buffer per quarter           centroid of its sinks, BUFx6f
                                              to BUFx24 by arrival
Bottom       one buffer per quarter of the    centroid of its sinks, BUFx2 to
             last trunk level                 BUFx24 by arrival
Gate         clock gate, its clone, or a      centroid of its registers;
             pseudo-gate buffer               ICGx1 to ICGx5, pseudo-gates
                                              BUFx2 to BUFx12, by arrival
Leaf         one buffer per cluster of at     Manhattan median of the
             most 32 registers                cluster, BUFx2 to BUFx12 by
                                              arrival
============ ================================ ================================

The sinks of the top tree are the clock gates and the pseudo-gates. They
are split in two along the longer side of their box, twice for each trunk
level, down to eight sinks or fewer for a bottom buffer, so every sink has
the same depth. ``clk`` has one trunk level and ``hclk`` two.

A gate whose registers exceed 128, or spread over more than 45 um of half
perimeter, is cloned, one clone for each group of nearby registers from the
same split. Clock, enable and test enable are shared, so a clone changes no
function. A group of fewer than 32 registers may span twice as far, because
scattered registers would otherwise end in groups of one or two. The
ungated registers are split in the same way, and each group hangs on a
pseudo-gate buffer, which stands in for the delay of a clock gate. Each
gate and pseudo-gate then drives one leaf buffer for each cluster of at
most 32 registers within 25 um of half perimeter (50 um below 12
registers).

The clone groups are set by power. A clone's clock pin switches on every
edge whatever its enable, and each clone is one more sink of the top tree.
With groups of 64 registers within 30 um (release 1.3's first build, run
17) the tree had 158 clones and three levels of quarters for ``clk``. On
run 17's placement, groups of 128 within 45 um gave 86 clones and one
trunk level, and the clock power at the workload's activity on the global
route fell from 2.90 to 2.59 mW at the same branch spread.

Sizes are chosen by arrival at SS, in cts.tcl on the placement estimate
and again in cts_repair.tcl on a global route, before any timing repair.
Each trunk and bottom buffer is judged by the mean arrival at the gate and
pseudo-gate clock pins below it, from the top level down, so the wire of
each quarter is taken up at the level where it differs. Each gate or
pseudo-gate is then sized together with its leaves. For every gate size,
the arrival of each leaf at its registers is computed with each leaf size,
and the gate takes the size at which its leaves come nearest the target at
worst. The gate's delay is taken as linear in the load of its leaves,
between the delays with the leaves as they are and with all at their
largest size, and the leaves' delays are computed behind each gate size,
because an ICGx1 behind four leaves slows them by 10 to 15 ps. Every ICG
size has the same clock pin capacitance (2.06 fF), so the gate sizes do not
disturb the top tree. The target of each level is the one at which its
arrivals spread least, and of the targets within 1 ps of that spread the
latest, which leaves the most cells at small sizes. Sizes run from small to
large, and a larger one is taken only where it comes at least 1 ps nearer.
Every buffer size stays within the slew target below.

The slew target is 45 ps at TT (the 60 ps limit less 25% for detours and
coupling), and flow/cts_budget.py gives from the TT Liberty the largest
load that each buffer size drives within it.

The SRAM clock pins are taken off the tree before it is built and hung on
it afterwards, each through a buffer beside its pin, fed from the nearest
ungated pin at least one buffer delay ahead of the mean register arrival.
The tree is sized once these buffers are in place, since they load the
bottom nets that feed them.

The targets follow from the port budgets and from power. The input and
output delays count from the mean register arrival of their clock
(Diffa-CAE integration notes, section 4.3), so every port register of
``clk`` and ``hclk`` must lie within 35 ps of that mean at every corner in
``func``. That leaves 15 ps under the 50 ps limit of the port register skew
for the spread between builds and for metal-only changes. The branch means
of ``clk`` must lie within 40 ps of each other after routing, and its mean
arrival at SS must not exceed 300 ps, because a shorter tree leaves less
clock path to the 5% derate below the common point and draws less power.
The gate clock arrivals of ``clk`` are aimed within 15 ps of each other on
the global route. The head arrivals, branch means and clock wire by level
are reported on the placement estimate in cts.tcl, on the global route in
cts_repair.tcl and groute.tcl, and on the sign-off's extraction by
``make branch-report``, which fails beyond the branch and port limits.

Release 1.2 balanced the tree builder's trees with 49 buffers in chains,
set on the placement estimate. Release 1.3's first build (run 17) balanced
the top tree by count and sized it on the placement estimate alone. The
results on the sign-off's extraction are given in the following table for
run 21, the release, and run 19, the same tree without the branch trim of
section 7.6 and with bottom sizes of BUFx3 to BUFx12.

===================================== ========== ========== ========== ========== ==========
Figure at SS                          Target     Run 14     Run 17     Run 19     Run 21
===================================== ========== ========== ========== ========== ==========
Mean arrival of ``clk``               300 ps     375.6 ps   259.3 ps   257.5 ps   251.6 ps
Branch means of ``clk``, spread       40 ps      59.8 ps    52.5 ps    37.9 ps    19.3 ps
Gate clock arrivals, global route     15 ps      --         --         20.9 ps    11.9 ps
Gate clock arrivals, extraction       --         --         31.9 ps    28.9 ps    17.3 ps
Port registers from the mean          35 ps      17.8 ps    16.3 ps    16.5 ps    11.8 ps
Clock power, workload                 2.671 mW   3.339 mW   2.702 mW   2.375 mW   2.484 mW
Clock gates (clones)                  --         152 (0)    310 (158)  238 (86)   238 (86)
Clock buffers                         --         993        700        626        626
===================================== ========== ========== ========== ========== ==========

The gate clock arrivals spread more after routing than on the global route
(17.3 against 11.9 ps in run 21), and the branch means less (19.3 against
27.2 ps), because the branch trim takes up the rest on the extraction.

6 Floorplan
===========

6.1 Area and outline
--------------------

The macro area is

::

   4 x 8.36 x 42 + 2 x 16.72 x 84 + 2 x 33.25 x 84
     = 1,404 + 2,809 + 5,586 = 9,800 um2

The first estimate for the standard cells is 52,000 cells in 8,500 um2, about
6,500 of them flip-flops after scan. At 52% starting utilization with a 4:3
outline this gives

::

   core area = (8,500 + 9,800) / 0.52 = 35,200 um2
   width     = sqrt(35,200 x 4 / 3)  = 216.6 um
   height    = width x 3 / 4          = 162.5 um

The planned core is 216 x 162 um, which is 600 rows of 0.27 um and 4,000
sites of 0.054 um. The outline is fixed at RTL freeze from the synthesized
area by the same formula, rounded to whole rows and sites. The measured cell
area is entered from the first synthesis run (section 8).

6.2 Macro row
-------------

All eight macros stand in one row along the north core edge, because two
84 um macros do not fit above each other in a 147 um core. Each macro has all
its signal pins on one long side, on M4. The pin counts from the LEFs are
given in the following table.

================== ======= ======= ======= ========= =========== ==========
Macro              rd_out  wd_in   addr_in ce, we,   Signal pins Pin pitch
                                           clk
================== ======= ======= ======= ========= =========== ==========
fakeram7_256x32    32      32      8       3         75          528 nm
fakeram_256x128    128     128     8       3         267         288 nm
fakeram7_256x256   256     256     8       3         523         144 nm
================== ======= ======= ======= ========= =========== ==========

The macros obstruct M1 to M4 only, so M5 to M7 pass over them. Pairs face a
channel with their pins. From west to east the row holds the following:

* the guide pair, stacked, mirrored (MY) with its pins east
* channel A
* the reversal side pair, stacked, with its pins west
* ``u_rev_cost0`` (MY), channel B, ``u_rev_cost1``
* ``u_colstate0`` (MY), channel C, ``u_colstate1``

Pinless sides abut, 10 to 20 nm apart. The datapath flows west to east in
the band below the row, with the input registers at the west edge, the output
FIFO at the east edge and the ``hclk`` domain near the south centre.

6.3 Channel widths
------------------

A channel holds the pin registers of the macros that face it and carries
their nets south to the datapath. Along an 84 um macro edge there are 1,750
M4 tracks (48 nm) and 1,312 M6 tracks (64 nm). The densest edge has 523 pins,
one every third M4 track, so pin escape does not limit the width.

The width follows from the vertical tracks that the nets leaving the channel
need. M5 gives 1 / 0.048 = 20.8 tracks per um and M7, with one track in
three reserved, 2 / 3 x 1 / 0.064 = 10.4 tracks per um. Half of these 31.2
tracks per um are assumed to be free for the nets that leave the channel,
and the rest is left to power straps, the pin registers' own wiring and nets
that cross the row. This gives 15.6 nets per um of channel width.

One write register serves both macros of a pair, and the read data of a pair
is selected after the pin registers, inside the channel. The nets leaving
each channel and the resulting widths are given in the following table, with
2 um of halo on each side.

========= ================================= ======= ======== ==========
Channel   Nets leaving                      Nets    Routing  Width
========= ================================= ======= ======== ==========
A         guide 24 + 24 + 2 x 10,           148     9.5 um   14 um
          side 30 + 30 + 2 x 10
B         126 + 126 + 2 x 10                272     17.4 um  22 um
C         240 + 240 + 2 x 10                500     32.0 um  36 um
========= ================================= ======= ======== ==========

The pin registers of channel C (480 read, 240 write and 20 address and
enable flip-flops, 270 um2 as SDFHx1) and up to 1,300 hold buffers (95 um2 as
BUFx2) need about 9 um of its width at 50% density over the 84 um length.
They sit under the routing, so routing sets the width. The row is then

::

   116.66 um of macros + 72 um of channels + 2 um of gaps = 190.7 um

The frozen core is 197.64 um wide, so the floorplan shares the whole free
width among the channels in proportion to their nets, which gives
12.9 um, 23.0 um and 45.0 um, and the east pair ends on the core edge. The
output logic sits below the row.

6.4 Routing and power
---------------------

Signals use M1 to M7. One M7 track in three is reserved by a routing
blockage over the whole block for the SoC's cost distribution, and no block
metal may lie on a reserved track. The reserved tracks are tracks 0, 3, 6 and
so on of the platform's M7 grid, at x = 0.016 + 0.192 n um from the block
origin.

The supply pins VDD and VSS are on M9. The grid uses the M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps, with no M7 straps, and M8 and M9 carry
power only. The straps are given in the following table.

====== ========= ================================ =====================
Layer  Width     Arrangement                      Joined to
====== ========= ================================ =====================
M5     0.12 um   VDD and VSS side by side, every  M2 rails, macro M4
                 5.4 um                           bars, M6
M6     0.544 um  VDD and VSS 2.7 um apart, every  M8 by via stacks
                 5.4 um per net
M8     1.0 um    over the M6 strap of its net     M9
M9     1.6 um    VSS and VDD pairs 1.2 um apart,  pins
                 every 21.6 um
====== ========= ================================ =====================

The first M9 pair is centred over the guide macros, so both rails lie over
the guide and reversal side columns and over both column-state macros. The
reversal cost macros fall between two pairs, each with a strap of one net
over its edge and the nearest strap of the other net 1.0 to 1.6 um outside
it. Only whole pairs inside the core are drawn, nine of them, ending at
x = 181.3 um, so the east 18 um of the core is fed from the west on M6. A
tenth VSS strap at x = 199.3 um would lie beyond the end of the M6 straps
with no stack under it, and is therefore left out of the grid and the
pins.

Current rises from M6 to M8 only under an M9 strap of its own net, because
pdngen trims each M8 strap to the span of its net's M9 straps. Each stack
lands on M7 as one 96 nm pad centred between two reserved wires, inside the
window of the M7 rule above, with one column of 32 nm cuts at 80 nm pitch
along the strap (seven cuts in the 0.544 um M6 width), and six stacks sit
at each crossing of an M8 and an M9 strap of one net. 0.544 um is the
widest M6 of the technology's width table.

Static IR drop is at most 3% per rail, and the block keeps at most half of
it at SS and TT, which leaves the other half to the SoC's grid. The
analysis uses 10 mW per fakeram7_256x256, 6 mW per fakeram_256x128 and
3 mW per fakeram7_256x32 at 1 GHz (44 mW for the eight), which are
estimates on abstract models, added to the macros' Liberty power (about
2.8 mW each), and the logic's activity from the testbench's workload run.
The budget is derived in the following table for the worst case, the east
part of ``u_colstate1`` on VSS, at SS. The VSS strap of the last pair ends
at x = 178.5 um, 2.8 um west of the VDD strap, so the VSS run is the
longer.

================================= ==========================================
Item                              Value
================================= ==========================================
Budget, 1.5% of 0.63 V            9.45 mV
``u_colstate1`` current           12.9 mW / 0.63 V = 20.4 mA, over 15 M6
                                  rows, 1.36 mA per row
Part east of its VSS strap        21.3 of 33.3 um, 0.87 mA per row
M6 run, 0.38 ohm per square       0.70 ohm per um, 14.9 ohm over 21.3 um
Drop along the run, load spread   0.87 mA x 14.9 ohm / 2 = 6.5 mV
evenly
Stacks, 6 of 2 x 7 cuts of        0.39 ohm per crossing, under 0.5 mV
8.2 ohm
Estimate                          about 7.0 mV, 1.1%, within 9.45 mV
================================= ==========================================

7 Timing budgets
================

7.1 Horizontal loop
-------------------

Each of the 32 horizontal lanes closes register, multiply-add and register in
one cycle, because the next pixel of the same disparity arrives in the next
cycle. The loop starts and ends at the lane's own state register, so clock
skew and clock-path variation cancel, and the budget is as follows. Flip-flop
figures are SDFHx1 from the SS Liberty at 40 ps slews and about 6 fF of load.

========================================= =========== ============
Item                                      LVT (ps)    SLVT (ps)
========================================= =========== ============
Period                                    1,000       1,000
Setup uncertainty                         -30         -30
Setup                                     -30         -20
Left for the data path with 5% OCV        940         950
Data path without OCV (divided by 1.05)   895         905
Clock-to-Q                                -95         -76
Multiply-add budget                       800         829
========================================= =========== ============

A hand estimate from the same Liberty, for scan flip-flop, partial products,
four adder levels, a 21-bit prefix adder and setup, with OCV and uncertainty,
comes to about 835 ps in LVT and 665 ps in SLVT. Taken apart in the same way,
its multiply-add is about 643 ps in LVT and 510 ps in SLVT, which leaves 157
and 319 ps for wire and placement. The lane's registers, multiplier and adder
are therefore kept local, and the horizontal lanes may use SLVT.

The k input enters the same cycle from its copy register (section 7.2). The
copy and its four lanes sit on one gated clock branch, so the skew between
them stays small.

7.2 Weight fanout
-----------------

Each k drives 16 lanes, about 60 loads and 42 fF, which would cost about
1.1 ns from one flip-flop with its wire. Each bank therefore registers k in
four copies, each serving four lanes with about 15 loads and 11 fF. From the
Liberty, the clock-to-Q of SDFHx1 in LVT at SS rises from about 125 ps at
11.5 fF to about 300 ps at 46 fF before any wire. The copies carry a keep
attribute like the step copies.

7.3 Vertical lanes
------------------

The vertical recurrence passes through the column-state macros, so it is not
a one-cycle loop. V2 holds the read-data select, the route from channel C to
the vertical bank and the multiply-add, which is the longest path outside the
horizontal lanes.

7.4 Threshold voltage
---------------------

SLVT is capped at 25% of cells, which is 13,000 of 52,000. The 32 horizontal
lanes come to about 15% of cells (about 7,800), so a lane is about 240 cells.
If V2 needs SLVT too, the 16 vertical lanes add about 7.5%, for 22.5% in all.
The remaining cells use LVT, which has no cap.

7.5 Port budgets and slew in the flow
-------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival, and picks that register when it is read (the sign-off's
``at_mean_arrival``). The sign-off reads its extraction first and then the
SDC, one corner at a time. Up to run 13 the flow's stages read the SDC
first, with no parasitics, and picked a register whose real arrival lay
12.4 ps ahead of the one the sign-off picks: run 13's ECO stage read the
table gate's enable at +11.4 ps, and the sign-off read it at -0.95 ps. The
same stage, with the SPEF read ahead of the SDC and SS alone, reads
-0.95 ps, the sign-off's figure. Each stage with a built tree therefore
sets its parasitics (placement or global route estimate, or extraction)
before it reads the SDC (``load_rc``, then the parasitics, then
``load_sdc`` in flow/setup.tcl). With SS and FF loaded together, the
register is nearest the mean at both corners, and on run 13 the table gate
read -0.12 ps where SS alone reads -0.95 ps; the ECO stage's 10 ps window
for the SLVT twin covers that difference.

The enables of the clock gates that ports drive are the tightest paths of
the block. A gate is clocked ahead of its registers by the depth of its own
tree (the table gate at 237 ps against its registers' mean of 358 ps at SS in run
13), while the input budget of 550 ps counts from the register mean. These
enables are repaired from the tree stage on, and the ECO stage gives a gate
within 10 ps of failing its SLVT twin, which keeps footprint and pins. The
twin ahead of the repair after the tree was tried on run 13's tree: setup
repair reached +4.0 ps, but hold repair then added delay on the head gate's
enable, and setup ended at -72.6 ps, so the twin stays in the ECO stage.

Slew is repaired on the placement estimate after the tree with 20% margin,
and once more on a global route with 30% margin (flow/cts_repair.tcl). In
run 13 a BUFx10 drove 98 loads from one end of their 21 um strip; the loads
read 155 ps of slew on the placement estimate, 240 ps on the global route
and 324 ps at FF once extracted, against the Liberty's 320 ps. That net's
ratio of 1.35 from the global route to the extraction sets the 30% margin.
On run 13's tree the repair on the global route added 18 buffers on 11 nets,
and the worst slew on the next global route fell to 241 ps at SS and
212 ps at FF. A fanout limit of 64 was tried first: the repair split the
nets with BUFx3 drivers of 64 loads each, which read 296 ps on the global
route, worse than before.

7.6 Threshold mix
-----------------

From release 1.3 the stage ``vt_swap`` (flow/vt_swap.tcl), between
detailed routing and the ECO stage, moves cells with slack to slower and
less leaky flavours: LVT to RVT and SLVT to LVT, one step a round. A cell
keeps its footprint and pins when it changes flavour, so the routed wires
stay as they are and only the GDS changes. The stage extracts
``droute.odb``, reads the SDC after the extraction (section 7.5), times SS,
TT and FF in one session and writes ``vt_swap.odb``, which the ECO stage
reads. Every stage before it reads the RVT Liberty as dont_use and has no
RVT master in its database, since the RVT LEF joins the database only
here. The stages ``repair``, ``cts``, ``cts_repair`` and ``groute``, run
again on release 1.2's inputs with these settings, wrote byte-identical
databases.

The rounds take the cells whose worst path has at least 300, 200, 150, 100,
80, 60, 50, 40, 35 and 30 ps of slack. After each round the cells of the
round that sit on a path below its guard, or within three nets of one, go
back to their flavour and stay there, until no path is below its guard.
The three nets cover a side input of a path cell, because OpenSTA passes
the worst slew of all arcs to a cell's output. Clock tree cells, clock
gates, flip-flops, latches, any cell with a pin on a clock net, tie cells,
spares, taps, decap and dont_touch cells are never moved by the rounds. XOR2, XNOR2 and
HAxp5 stay off RVT, because the kit's RVT view at FF times them with arcs
that its SS and TT views do not have.

The guards are given in the following table.

=============== ============== ========================================== ==========================================
Check           Corners        Guard                                      Reason
=============== ============== ========================================== ==========================================
Setup           SS, TT, FF     min(slack before, 20 ps) at each endpoint  ECO routes and hold buffers, the port
                                                                          reference of a three-corner session,
                                                                          and a later metal-only fix
Hold            SS, TT, FF     min(slack before, 5 ps) at each endpoint   no new work for the ECO stage, which
                                                                          repairs to 3 ps and read FF hold up to
                                                                          1.4 ps better than the sign-off
Slew            all            90% of the Liberty limit on every pin of   new routes in the ECO stage
                               a net that a moved cell drives or loads
Capacitance     all            no new violation                           equal limits in every flavour, and RVT
                                                                          inputs load 4% less than LVT
SLVT share      --             at most 25% of cells                       the specification's cap
=============== ============== ========================================== ==========================================

Before the rounds, the stage trims the clock branches of ``clk``
(section 5.5). On its extraction, the gate or pseudo-gate and the leaves of
every branch more than 8 ps from the median branch mean take their RVT
twins when early and their SLVT twins when late. A trimmed leaf may not set
a new worst register clock slew, and the setup and hold guards below
revert any trimmed cell near a path end under its guard. In run 21 the
trim moved 36 cells (5 reverted for slew) and took the branch means from
28.5 to 20.2 ps of spread on the stage's extraction. The sign-off then read
19.3 ps. On run 17's routed database the same trim took them from 52.5 to
33.2 ps.

The stage was run on the routed database of a rebuild of release 1.2
(commit 4688c52, the flow of run 14) with 4 threads. It moved 32,201
cells in 281 s and 3.0 GB. The following table gives its figures before
and after the mix, from its own extraction. Leakage is OpenSTA's at SS for
every cell except the macros.

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
Leakage at SS (mW)              0.767            0.402 (-47.6%)
LVT cells                       41,750 (89.4%)   16,177 (34.6%)
SLVT cells                      4,950 (10.6%)    762 (1.6%)
RVT cells                       0                29,761 (63.7%)
Setup WNS at SS, TT, FF (ps)    +13.8, +119.5,   +14.4, +120.0,
                                +176.2           +176.7
Setup TNS, every corner (ps)    0                0
Hold WNS at SS, TT, FF (ps)     -1.4, +1.4,      +12.1, +8.1,
                                +1.9             +5.4
Worst slew, share of limit      90.1%            90.1%
Slew and capacitance misses     0                0
=============================== ================ ================

Setup improved because the slower flavours load their drivers less. The
ECO stage times SS and FF alone, and picks its port budget reference on
that pair (section 7.5), so it reads slightly different figures. On the
rebuild's ``droute.odb`` it read setup +13.6 ps at SS, hold -1.9 ps at SS
and +1.7 ps at FF, as in run 14, where one delay cell for that hold miss
made it route every net again. On ``vt_swap.odb`` it read setup +14.2 ps
at SS, hold +11.6 ps at SS and +5.2 ps at FF, changed no cell, and passed
the database on with its routes.

The sign-off's timing was run on two finished databases of the same
routes: ``droute.odb`` taken straight to the finish stage, and the
database of the threshold mix through the ECO and finish stages. Its
figures are given in the following table. The mixed database also passed
the sign-off's placement, routing, DRC and LVS checks, with 34,729 markers
in the rules that stock blocks break (release 1.2: 34,717). The leakage
row sums the sign-off's power per instance at SS without the macros, with
the workload's activity.

================================= ================ ================
Sign-off figure                   Without the mix  With the mix
================================= ================ ================
Setup ``func`` SS, TT, FF (ps)    +12.7, +119.2,   +13.3, +119.8,
                                  +176.0           +176.5
Hold ``func`` SS, TT, FF (ps)     +26.3, +15.1,    +26.1, +14.8,
                                  +7.8             +7.6
Hold ``shift`` SS, TT, FF (ps)    -2.7, +1.3,      +10.9, +8.0,
                                  +1.9             +5.4
Worst slew at SS (ps)             288.2            288.4
Leakage at SS (mW)                0.868            0.423 (-51.2%)
Total power at SS (mW)            79.11            78.18
================================= ================ ================

The hold miss without the mix is the scan link from ``scan_in[14]`` into
``spare_band_r1_c7_flop_0``, which the mix delays. The later stages and
views read the RVT Liberty, LEF and GDS. Of these, the ECO and finish
stages and the GDS merge were run on that database.

In run 17 (release 1.3) the stage moved 31,598 cells and left 63.5% of the
logic cells RVT, 34.7% LVT and 1.8% SLVT, with setup at SS from +5.5 to
+7.9 ps and hold at FF from +9.7 to +9.6 ps in its own timing. The
sign-off read the standard cells' leakage at SS at 0.386 mW against run
14's 0.868 mW (-55.5%), and the views and the metal-only stage read the
RVT cells (runs/17_release_1_3.rst and runs/18_eco_rehearsal_1_3.rst).

8 Measured at first synthesis
=============================

The figures of the first synthesis at full size (run 01 of the run records,
hierarchical pass at LVT and SS) are recorded in the following table. They
set ``LANES`` and, at RTL freeze, the outline.

=============================== ============= ===============
Figure                          Plan          Measured
=============================== ============= ===============
Cells, ``in_port``                            919
Cells, ``weight_unit``                        3,795
Cells, ``guide_row``                          400
Cells, ``lane_bank`` (two)                    7,511 each
Cells, ``rev_buffer``                         1,963
Cells, ``col_state``                          2,843
Cells, ``vert_bank``                          7,582
Cells, ``winner``                             1,312
Cells, ``out_port``                           1,536
Cells, ``seq``, ``crossing``                  1,868
Cells, ``ahb_regs``                           3,108
``LANES`` chosen                16            16
Total cells (hierarchical)      52,000        40,384
Total cells (flat netlist)                    37,855
Flip-flops (flat netlist)       6,500         6,528
Standard-cell area (um2)        8,500         5,296
SLVT share (flat netlist)       15%           13.8%
=============================== ============= ===============

``LANES`` stays at 16, the largest count that the architecture allows,
because the design stays below the planned 52,000 cells at that count. A
lane came out at about 410 cells rather than 240, so SLVT is assigned by
slack (paths with less than 300 ps at SS) with a limit of 20% of cells,
instead of by module.

9 RTL freeze and outline
========================

The RTL is frozen at commit 787dd04. After freeze, an RTL change needs a
reason from a report, a review or a failing test, and that reason is written
in its commit.

The outline that 52% utilization gives at that commit is fixed in
``flow/floorplan.tcl`` and listed in the following table. The first
floorplan of the frozen netlist (5,299 um2 of cells and 9,799 um2 of macros)
has a utilization of 51.9%.

=================== =============== =============== ==============
Outline             Width (um)      Height (um)     Area (um2)
=================== =============== =============== ==============
Die                 201.960         151.470         30,591
Core                197.640         147.150         29,083
=================== =============== =============== ==============

The die is 4:3 and the core sits 2.16 um inside it on every side. The die
height is 561 rows of 0.27 um, and the core holds 545 of them.

9.1 Changes after freeze
------------------------

Release 1.2 adds the read-only ``ID`` register at offset 0x018
(doc/interface.rst, section 5.2) to ``ahb_regs``. The reason is
integration: software could not tell the block or the revision of its
layout apart. The register holds a block code, the release number and an
8-bit metal revision. Each bit of the metal revision comes from a
``tie_bit`` wrapper that holds one TIEHI and one TIELO cell, kept through
synthesis and every flow stage, and only one of them drives the bit. A
metal-only change then flips a bit by moving one connection. The register
needs no flip-flop and no new signal pin, and adds 16 tie cells and the
read multiplexer's share of about 20 gates.

10 Spare cells
==============

10.1 Count and kit
------------------

Release 1.2 carries spare cells so that a late logic fix can be made by
changing metal only. The routed database of release 1.1 holds 45,717 logic
cells, counting every cell except the 3,326 taps, the fill and the eight
macros. The spares are sized at 1 to 2% of that figure, 460 to 910 cells,
because a metal fix seldom needs more than a few gates in one place and
each spare cell costs area and leakage in every instance of the SoC.

The spares are grouped in clusters of 14 cells, each with one
``TIELOx1_ASAP7_75t_L`` tie cell. The masters are the LVT drives that the
flow already places, because the platform's xp cells are barred from the
flow except the HB hold cells of the tree repair. The library has no multiplexer, so ``AO22x1`` with a spare inverter
stands in for one. The kit of one cluster is given in the following table.

==================== ===== =================================================
Master               Count Use
==================== ===== =================================================
INVx2_ASAP7_75t_L    2     inversion, multiplexer select with the AO22
BUFx2_ASAP7_75t_L    1     buffering, hold delay
NAND2x1_ASAP7_75t_L  2     gating, enable terms
NOR2x1_ASAP7_75t_L   2     gating, synchronous reset terms
AOI21x1_ASAP7_75t_L  1     complex terms
OAI21x1_ASAP7_75t_L  1     complex terms
AOI22x1_ASAP7_75t_L  1     complex terms
OAI22x1_ASAP7_75t_L  1     complex terms
AO22x1_ASAP7_75t_L   1     two-input multiplexer
XOR2x2_ASAP7_75t_L   1     parity, compare, counter bit
SDFHx1_ASAP7_75t_L   1     register, the scan flop of the flow
==================== ===== =================================================

52 clusters give 728 spare cells and 52 tie cells, which is 1.6% of the
logic cells of release 1.1.

10.2 Placement
--------------

The clusters lie on a grid of about 20 um over the whole standard-cell area,
so that any logic cell is within about 14 um of a cluster (half the diagonal
of a grid cell). The grid is laid over three kinds of area, found from the
macro row by query:

* the band below the macro row, 197.6 x 60.5 um, from the core edge to 2 um
  below the lowest macro, with 10 x 3 clusters
* channel A, 8.9 um wide after a halo of 2 um on each side, with 1 x 4
  clusters
* channel B, 19.0 um wide, with 1 x 4 clusters
* channel C, 41.0 um wide, with 2 x 4 clusters

On the placed database of release 1.1 with the spares added, the largest
distance is 15.1 um from a logic cell to a cluster and 16.3 um to a spare
flop.

Six further clusters sit at the register centroid of each control unit,
where a fix is most likely: ``u_seq``, ``u_ahb_regs``, ``u_in_port``,
``u_out_port``, ``u_datapath.u_winner`` and ``u_crossing``. This halves the
spacing of clusters in the south centre, where the sequencer and the
``hclk`` domain lie.

The stage ``spares`` runs between global and detailed placement on one side
and repair on the other. It reads ``place.odb``, places each cell of a
cluster in the nearest free sites to the cluster's target point, one empty
site from its neighbours and never over a macro or within the 2 um halo of
one, and legalizes. The spares are then set FIRM, so that later legalization
does not move them. Their names mark them as spares, in the form
``spare_<cluster>_<type>_<index>`` (for example ``spare_band_r1_c4_nand2_0``
or ``spare_ahb_regs_flop_0``), and the tie cell of a cluster is
``spare_<cluster>_tie``. The stage writes ``reports/spares.rpt``.

10.3 Ties, clocks and scan
--------------------------

Every input of a spare gate is tied low by its cluster's tie cell, and every
output is left open. The gates, the tie cells and the tie nets are
dont_touch, so repair neither removes, resizes nor buffers them, and
``repair_tie_fanout`` does not replace the tie cells. A dont_touch cell is
skipped by ``global_connect`` (ODB-0383), so the flag is set only after the
supply pins are joined.

``SDFHx1`` has the pins D, SE, SI, CLK and QN and no reset. A spare flop
that takes a register with a synchronous reset therefore needs a spare NOR2
or AOI in front of D. D is tied low, SE is joined to ``scan_en``, and SI
and QN are links of a scan chain. The flop takes the clock of most of the
25 registers nearest its grid point, or of its unit for a control cluster,
which gives 46 spare flops on ``clk`` and
six on ``hclk`` (five grid clusters along the south edge near the register
block, and the ``ahb_regs`` cluster). CLK is joined to the root net of that
clock port in the stage ``spares``, before the clock tree is built, so the
tree builder buffers and balances each spare flop like any register of its
domain. A first build hung the spare flops on the built tree instead, each
on the net of the nearest clock gate or ungated register. That put seven of
them on one leaf net that also clocks the step register, spread it over
68 x 70 um, and raised its clock slew at TT to 63.6 ps against the limit of
60 ps. The flops are not dont_touch, because a dont_touch sink stops the tree builder
(ODB-0370). With D tied, an unused spare flop captures a constant in
``func``, and its only timed paths are the scan links of its chain.

Every spare flop is on a scan chain. It is tested in manufacture whether a
fix uses it or not, and a used one is scanned like the register it
replaces. The chains are stitched in the stage ``place``, before the spares
exist. The stage ``spares`` keeps them and inserts each spare flop into the
gap between two chain links where it adds the least wire (Manhattan
length). Only a gap next to flops of the spare's own clock is taken, or the
gap between a lockup latch and such a flop. No lockup latch is added, and
every chain still ends in ``clk``. A spare flop is never a synchronizer
stage, and no chain comes to end on a first stage. Each chain is filled to
the balanced length of all 6,562 scan flops, 410 or 411, and the spare flops
are shared out over the chains by a minimum-cost assignment of their added
length. The stage then writes ``scan_chains.txt`` again from the database,
with the chain and position of each spare flop, for the scan shift
simulation.

On the placed database of run 11 the chains change as given in the
following table. The spare flops add 351 um of scan wire, at most 40.5 um
for one flop.

========= ============== ============= ==================
Chains    Before (flops) After (flops) Spare flops added
========= ============== ============= ==================
0 to 10   407            410           3 each
11, 12    407            411           4 each
13        407            410           3
14, 15    406            410           4 each
========= ============== ============= ==================

A fix that takes a spare flop changes D by metal and leaves SE and SI on
the chain. Its functional load is joined to the net that QN already drives
to the next scan input. The chain stays whole and the new register is
scanned.

10.4 Metal revision
-------------------

The register block holds an 8-bit metal revision built from 16 tie cells,
one ``TIELOx1_ASAP7_75t_L`` and one ``TIEHIx1_ASAP7_75t_L`` for each bit,
only one of which drives the bit. Their instance names contain
``g_metal_rev``. A metal fix changes the revision by moving the bit's
connection from one tie cell to the other. ``repair_tie_fanout`` replaces
every tie cell by a new one beside each load unless the cell or its net is
dont_touch, which would lose the names and the spare tie cell of each pair.
The stage ``spares`` therefore sets dont_touch on each of these cells and
on the net it drives, ahead of repair.

A TIEHI cell without a load is held in place by no net, and global
placement put those of release 1.2 29 to 45 um from the inputs they would
drive. The stage ``spares`` therefore places both cells of every bit beside
the bit's load (``flow/tie_place.tcl``), before the clusters are placed. The
load is the one input on either tie net, so a bit that a metal fix has
already flipped is placed by the same rule. Each cell, the driving one
first, takes the free site whose output pin is nearest to the load pin,
within 2 um along the row and three rows above or below it. Only free sites
are taken, so no other cell is moved, and both cells are then set FIRM so
that later legalization leaves them in place.

The output pin of either cell must lie within 1.35 um (five row heights) of
the input that the bit drives, measured as the Manhattan distance between
pin centres. The pairs are placed within 0.37 um of their load, but the load
is not fixed, and the legalization of every later stage can move it. The
limit leaves about 1 um for that, more than twice the largest move of a load
seen through the clock tree and decap stages. A revision change of up to
1.35 um can be routed in M2 and M3 beside the cells, so the routing window
of a metal-only change (section 12.2) is set by the load and the pair
alone. The distances on release 1.2 as built, and with this step after the
stages ``spares`` and ``decap``, are given in the following table.

=========== ================== ================== ==================
Cell        Release 1.2 (um)   After spares (um)  After decap (um)
=========== ================== ================== ==================
TIELO       0.28 to 1.14       0.10 to 0.27       0.10 to 0.49
TIEHI       28.8 to 45.3       0.10 to 0.37       0.18 to 0.69
=========== ================== ================== ==================

The clock tree stages moved two of the loads, one by a row and one by
0.4 um. Against release 1.2, the stage left every other cell in place
except the spare flop of the ``ahb_regs`` cluster, which took a free site
2.3 um away because the pairs now fill sites near the cluster's target.
Routing and the later stages were not run with this step.

10.5 Checks
-----------

``make spare-report`` reads a database (``SPARE_DB``, by default the final
one) and lists the spares by master and by region, where the region of a
cluster is the unit that owns most registers within 10 um of it. It gives
the count against the plan, the largest distance from a logic cell to the
nearest cluster and to the nearest spare flop, and the metal revision cells.
For each metal revision bit it gives the distance from both tie cells to
the bit's load. It fails if a spare or a metal revision tie cell is
missing, has another master than the plan, has lost dont_touch, if a
spare input is not tied low or a spare output drives a load, or if a
metal revision tie cell lies more than 1.35 um from its load (section
10.4). A spare that a fix has used is listed in ``spare_used`` in
``flow/spares_plan.tcl`` and is then exempt from the rules on tied inputs,
loads and dont_touch. ``make spare-report-selftest`` makes four copies of a
database, with one spare NAND2 removed, resized or connected, or with the
TIEHI cell of bit 0 moved 30 um away, and requires the report to fail on
each and name that cell.

The scan checks count the spare flops as scan flops. ``make check-floorplan``
fails if any scan flop is off the chains or its SE does not reach
``scan_en`` through buffers, and ``make scan-sim`` fails on the same faults
and when a spare flop is not at the chain and position that
``scan_chains.txt`` gives. ``tests/scansim/chain_damage.tcl`` makes copies
of a database with one spare flop bypassed, its chain cut after it, or its
SE tied low, and both checks must fail on each copy.

11 Decoupling capacitance
=========================

11.1 Switched charge
--------------------

From release 1.2 the block places decap cells in its free row space before
routing. Their budget rests on the charge that the logic draws in the part
of the core cycle where its current exceeds the cycle's average. The SoC's
grid and package deliver the average current but cannot follow a peak
within one 1 ns cycle, so that charge must come from capacitance inside the
block. The figures of this section are from run 11 (release 1.2): the
sign-off power run at SS with the activity of the testbench's workload, and
the SS extraction of the final database. ``make decap-budget`` derives them
with ``flow/decap_budget.py``.

The charge of an instance is its dynamic power (internal and switching,
without leakage) divided by 0.63 V and 1.0 GHz, which gives 17.93 pC a
cycle for the logic (11.30 mW). The power run counts transitions but keeps
no time profile. Each charge is therefore placed in the cycle by the
arrival times that OpenSTA gives at SS on the same database and
parasitics:

* A clock buffer or clock gate draws half of its charge at the rising
  arrival at its output and half at the falling arrival.
* A register draws its internal charge half at each edge of its clock pin,
  and its switching charge evenly between the earliest and the latest
  arrival at its output.
* Every other cell draws its charge evenly between the earliest and the
  latest arrival at its outputs.

Arrivals are folded into the 1.0 ns period. The ``hclk`` domain draws
about 2% of the charge and is placed by its own arrivals in the same way.
The profile of the logic is given in the following table.

============== ============ =============
Time (ps)      Charge (pC)  Current (mA)
============== ============ =============
0 to 100       0.07         0.7
100 to 200     0.22         2.2
200 to 300     0.42         4.2
300 to 400     4.95         49.5
400 to 500     2.00         20.0
500 to 600     2.32         23.2
600 to 700     1.62         16.2
700 to 800     1.03         10.3
800 to 900     4.03         40.3
900 to 1000    1.27         12.7
Cycle          17.93        17.9 (average)
============== ============ =============

The rising edge of ``clk`` reaches its registers between 275 and 375 ps
after the clock port, and the falling edge 500 ps later, because of the
tree's insertion delay (0.33 ns at the reference register in the sign-off
timing). The register outputs and the logic behind them switch mostly
between 350 and 800 ps. With the average current supplied from outside,
the charge drawn beyond it builds up from 325 ps to 935 ps and reaches
5.79 pC, a third of the cycle's charge. This is the peak charge that the
budget covers.

The charge is divided into regions, which ``flow/report_decap.tcl`` also
uses for the placed cells. The core is cut into bins of four rows by
1.08 um. A bin that holds a clock tree buffer or clock gate, or touches one
that does, belongs to the clock region. A bin that holds or touches a
register of a lane of any of the three banks, and is not in the clock region,
belongs to the lanes region. Anything within 5.4 um (one strap pitch) of a
macro outline is SRAM edge, which takes precedence over the other regions.
Each region is taken with its own profile and its own share of the average
current. The charge per cycle and the peak charge of each region are given
in the following table.

================== ============ ============
Region             Charge (pC)  Peak (pC)
================== ============ ============
SRAM edge          3.28         1.02
Clock              7.04         2.15
Lanes              3.24         1.21
Rest               4.36         1.55
Block              17.93        5.79
Macros             104.2        none
================== ============ ============

The macro figure is their dynamic power with the specification's 10, 6 and
3 mW per macro added, on the typical-only abstract Liberty, and it is an
estimate. The macros draw their current through their own M4 supply bars,
and any capacitance inside them is unknown, so the macros get no budget.

11.2 Droop allowance and budget
-------------------------------

The requirements limit the static IR drop only. The plan gives the droop
within one cycle an allowance of its own, equal to the static limit of 3%
of the supply per rail and counted on top of the static drop. The droop of
the SoC's grid and package adds to the block's own, so the allowance is
shared between the levels as the static limit is (Diffa-CAE integration
notes, section 6.3), and the block keeps 1.5% per rail. A decap cell sees
the voltage between the rails, so the block's allowance is 3% of 0.63 V,
18.9 mV, between VDD and VSS.

The load of a net that does not switch in a cycle also holds charge between
the rails, through the on transistor of its driver. In the SS extraction of
run 11 the nets carry 39.71 pF of wire, coupling included, and 82.69 pF of
input pin capacitance from the SS Liberty. Each net's load is weighted by
the chance that the net stays quiet in a core cycle, which is one minus its
transitions per cycle in the workload, so clock nets count nothing. Half
of the weighted load is counted, because a quiet net holds only the part
of its load that is referred to the opposite rail, and neither the
extraction nor the Liberty says which part that is. The internal nodes of
the cells, the wells and the macros are not counted, so the figure is low.

The capacitance needed is the peak charge divided by 18.9 mV, and the decap
budget is what the quiet nets leave of it, as given in the following table.
The quiet nets of a region are those that its cells drive, and the block
row includes 1.1 pF on nets that the macros drive.

================== ============ ============ ============ ============
Region             Peak (pC)    Needed (pF)  Quiet nets   Decap budget
                                             (pF)         (pF)
================== ============ ============ ============ ============
SRAM edge          1.02         54.0         7.3          46.7
Clock              2.15         113.6        15.6         98.0
Lanes              1.21         64.0         11.6         52.4
Rest               1.55         81.9         17.3         64.6
Block              5.79         306.2        52.9         253.3
================== ============ ============ ============ ============

The regions peak at nearly the same time, so their budgets add up to
261.7 pF, close to the block's. The block's 253 pF at SS is the budget.
The figures rest on the power run's activity without glitches, on arrival
times at SS with the 5% derate of the constraints, and on the assumption
that the supply outside the block holds the average current through the
cycle. No transient analysis of the grid and no package model were run.

11.3 Decap cells
----------------

The platform's Liberty has no view of the DECAP cells. Their capacitance
and leakage are therefore measured by ``flow/decap_cap.py`` on the kit's
extracted cell netlists with ngspice and the kit's BSIM-CMG models. Each
cell is held at the corner's supply with a 1 V AC term, its capacitance is
Im(I)/(2 pi f) at 1 GHz, and its leakage is the DC supply current times the
supply. The corners are SS (0.63 V, 100 C) and TT (0.70 V, 25 C). The
figures are written to ``flow/decap_cells.tsv`` (``make decap-cells``) and
are given in the following table.

====================== ========== ========== ========== ============ ============
Cell                   Width (um) SS (fF)    TT (fF)    SS leak (pW) TT leak (pW)
====================== ========== ========== ========== ============ ============
DECAPx1_ASAP7_75t_L    0.216      0.495      0.566      2.7          2.3
DECAPx2_ASAP7_75t_L    0.324      1.004      1.146      7.4          6.8
DECAPx4_ASAP7_75t_L    0.540      1.931      2.215      18.3         9.9
DECAPx6_ASAP7_75t_L    0.756      2.858      3.284      22.9         14.0
DECAPx10_ASAP7_75t_L   1.188      4.709      5.420      26.9         23.6
====================== ========== ========== ========== ============ ============

The LVT flavour is used. The RVT and SLVT cells measure within 2% of the
same capacitance, their leakage is of the same few picowatts, and the
floorplan reads only the LVT and SLVT cell views. A decap holds no off
transistor with the full supply across it, so its leakage is gate leakage
alone, two to three orders of magnitude below a logic cell's. The sign-off power run sees no
Liberty for these cells and counts them at zero.

11.4 Placement
--------------

The stage ``flow/decap.tcl`` runs between ``cts_repair`` and ``groute``. It
solves the static drop of VSS with OpenSTA's own power at its default
activity, since a clean build has no workload run at that point, plus the
specification's estimate for each macro. ``insert_decap`` then fills the row
gaps nearest the worst drop first, with the largest cells that fit, until the
budget is reached. A placement padding keeps at least six sites (0.324 um)
at the east end of every gap free for buffers that later timing repair adds.
Gaps too narrow for a DECAPx1 beside that padding stay empty. No other cell
is moved, and the stage stops if any cell moved.

Decap cells are of LEF class CORE SPACER, which the detailed placer takes
for filler while they are PLACED. The stage sets them FIRM, so that the
legalization of ``flow/eco.tcl`` keeps them in place and the filler placement
of ``flow/finish.tcl`` only fills the gaps between them.

11.5 Result on release 1.1
--------------------------

The stage was run on the clock-repaired database of release 1.1 and
followed by global routing. The free rows hold far less than the budget, so the order of the drop
decided nothing. Every gap with room for a decap beside its padding was
filled. The placed capacitance by region is given in the following
table, from ``make decap-report`` on the global-routed database.

================== ========== ============
Region             Cells      Placed (pF)
================== ========== ============
SRAM edge          6,601      20.9
Clock              4,221      10.4
Lanes              5,025      13.0
Rest               22,480     84.5
Total              38,327     128.8
================== ========== ============

The cells by master were 21,910 DECAPx10, 4,201 DECAPx6, 3,430 DECAPx4,
5,209 DECAPx2 and 3,577 DECAPx1. They occupy 9,050 um2 of the 18,558 um2
of rows, beside 6,865 um2 of other cells, and about 2,640 um2 stays free in
the paddings. The placed cells add 0.80 uW of leakage at SS and 0.65 uW at
TT, against 1.9 mW of leakage in the sign-off power run at SS.

Global routing was unchanged by the decap cells, as the following table
shows, since they have no signal pins and obstruct only M1, which carries no
signal routes.

============================ ============== ==============
Figure at global route       Release 1.1    With decap
============================ ============== ==============
Setup WNS, SS                -12.2 ps       -12.2 ps
Hold WNS, SS                 37.6 ps        37.6 ps
Setup WNS, FF                165.2 ps       165.2 ps
Hold WNS, FF                 15.3 ps        15.3 ps
Overflow                     0              0
Routing usage, M2 to M7      13.72%         13.72%
============================ ============== ==============

The decap stage took 68 s on four threads. A second run, started with two
threads, placed the same cells in the same places, because the stage fixes
its own thread count. ``make decap-report-selftest`` runs the report on the
database ahead of the stage, which has no decap cell and must fail, and the
report failed in the same way on the final database of release 1.1. Global routing took 264 s on
four threads, against 143 s on eight for release 1.1. A legalization with
every other cell locked, as in ``flow/eco.tcl``, and the filler placement
of ``flow/finish.tcl`` were run on the result, and they moved no decap cell
and passed ``check_placement``. Detailed routing, the ECO stage, the final
views and the sign-off (routing, DRC, LVS, power and IR) were not run with
the decap cells.

11.6 Result on release 1.2
--------------------------

Run 11 holds 38,134 decap cells with 127.35 pF at SS (``make
decap-report``). The droop of each region is its peak charge over its
placed decap and quiet nets together. The result against the budget of
section 11.2 is given in the following table.

================== ============ ============ ============ ==========
Region             Placed (pF)  Budget (pF)  Droop (mV)   Result
================== ============ ============ ============ ==========
SRAM edge          21.16        46.7         35.8         missed
Clock              11.51        98.0         79.1         missed
Lanes              13.66        52.4         47.9         missed
Rest               81.02        64.6         15.7         met
Block              127.35       253.3        32.1         missed
================== ============ ============ ============ ==========

The block misses its 18.9 mV allowance with about 32 mV between the rails
at SS, 5.1% of 0.63 V, and needs 126 pF more decap. The clock region, where
the clock buffers and the registers' clock pins draw their charge at both
edges, is 86 pF short, the lanes region 39 pF and the SRAM edge 26 pF. The
fillers of run 11 cover 2,672 um2 of rows. As DECAPx10 (14.7 fF per um2)
they would hold at most 39 pF, and only if the paddings kept for timing
repair were given up. The budget therefore does not fit in the rows of the
frozen outline, the placement stays as it is, and the droop stands as a
miss of the plan's allowance. ``make decap-budget`` took 38 s on two
threads, and ``make decap-budget-selftest`` requires the script to refuse
an absent power table, an unreadable power line, a SPEF without nets, an
unparsed activity line and a timing dump cut short
(``tests/cases/decap_budget``).

12 Metal-only ECO
=================

12.1 Change file
----------------

A late fix that needs no new cell is made on the routed database of a
release by ``make eco-metal``. The change file lists connections only, one
per line, with ``#`` for comments. Names are written as the database spells
them (``u_ahb_regs.g_metal_rev\[0\].u_bit.high``).

================================ ============================================
Line                             Meaning
================================ ============================================
``net NAME``                     a new net
``disconnect INST PIN``          the pin leaves its net, and must have been
                                 connected
``connect INST PIN NET``         a free pin joins a net
================================ ============================================

Any other keyword, a supply pin, an input left open or a net left with
other than one driver stops the stage before anything is written. No
instance is added, removed, moved, resized or swapped. The spare cells
(section 10) and the metal revision's tie cells (section 9.1) are the
material of such a fix.

12.2 Routing
------------

The stage reroutes only the nets whose pins changed, and keeps every other
wire of the release. It cannot route in the release database itself. The
routed database holds old guides and pin access for every net, so any
``detailed_route`` on it sweeps the whole block (about 30 minutes a pass),
and from the fourth pass on it rips up wires of untouched nets near a
marker. An extraction in the same session, as the timing ECO of
``flow/eco.tcl`` runs, rewrites every routed wire and drops the router's
patches, after which a route of the changed nets read 437,634 markers on
nets that were not touched.

The stage therefore reads the release's DEF into a scratch session, crops
it to a window of 10 um around the changed nets' cells, keeps the routed
nets inside it with the cells they reach, the decap cells included, and
runs router passes 0 to 2 (``ECO_PASSES``). It requires 0 markers on the
changed nets, their new wiring 5 um inside the window and every held net of
the copy as it was read, ignores markers between held wires only, and
copies the changed nets' wiring with its patches into the release
database. The router drops the TAPER marks of the copy's clock nets, so the
comparison leaves them out. Fill, decap, taps
and every other wire stay as they are. The database, DEF, netlist, SPEF and
GDS are then written as ``flow/finish.tcl`` and ``flow/gds.py`` write them
for a release, into the folder that ``ECO_DIR`` names.

A change of cells (a timing ECO) still goes through ``flow/eco.tcl``, which
routes every signal net again, so every metal mask changes.

12.3 Checks
-----------

``make metal-only`` compares the ECO's GDS with the release's layer by layer
and fails on any change below M1. M1 itself may change, because the
enclosures of new pin-access vias reach past the M1 pins. The cells, taps,
fill and decap, with their masters, places and orientations, are judged by
the sign-off's frozen check in ``signoff/diffa_cae_eco.toml``, which also
holds the ports, pins and outline and requires that no cell is added,
removed, resized or moved. An RTL change that goes with the ECO is a patch
in ``eco/NAME``, applied by ``make eco-source`` to a copy of the RTL, and
the ECO's sign-off compares the ECO netlist with that copy and with its
synthesis (``make eco-synth``).

13 Speed grade of 1.1 GHz
=========================

13.1 Grade parameter
--------------------

Release 1.4 adds a second grade of the block, level ``diffa_cae_1100``, with
``clk`` at 1.1 GHz (909 ps) at SS. It is a drop-in part: the same top,
ports, outline, pins, macro row, power grid, M7 reservation, scan chains and
spares as release 1.3 (section 13.6). Its stages are selected by the package
``diffa_grade``, whose one constant ``CLOCK_MHZ`` comes from a file of each
grade's design list: ``rtl/grade/grade_1000.sv`` in ``design.json`` and
``rtl/grade/grade_1100.sv`` in ``design_1100.json``. The locked testbench
instantiates the top without overrides, so the grade reaches the RTL only
through that file. Synthesis reads the files of the grade's design list
(``DESIGN_JSON``), and ``make GRADE=1100`` builds the grade in
``build/grade_1100`` with ``signoff/diffa_cae_1100.toml``, beside the 1.0 GHz
grade in ``build``. Both configurations include
``signoff/diffa_cae_block.toml`` and differ in limits, design list, build
folder, ``clk`` period and power goals.

``constraints/func.sdc`` is one source for both grades. The ``clk`` period
and every bound of one core period (``rst_n``, scan ports, fabric-to-core
and scan crossings) take ``$clk_period``, which is ``CLK_PERIOD`` (909 in
the grade's configuration and ``make GRADE=1100``) or 1000 when unset. The
1.1 GHz grade's limits refuse 1000 ps.

With ``CLOCK_MHZ`` at 1000 every added stage is absent. Synthesis of the
1.0 GHz grade then gives a netlist with the same 6,670 registers, clock
gates and macros as release 1.3's, under the same names and cells, whose
logic ABC proves equal to release 1.3's in every cycle in which the
synchronized enable request is high (``make netlist-equiv``, section 13.7).
With the request low, a TUSER beat that the pins accept starts its frame,
which release 1.3 dropped (section 13.4). The text of the netlist differs,
because Yosys numbers cells after their source lines, and any change of the
RTL files shifts the numbers and so the order in which abc maps the logic.

13.2 Paths at 909 ps on release 1.3
-----------------------------------

Release 1.3's routed database (run 21), timed at 909 ps at SS with its
sign-off extraction by ``flow/report_classes.tcl``, has 705 failing setup
endpoints, the worst at -75.4 ps. The classes follow the endpoint, except
that paths from or to the ``s_axis`` pins, the SRAM pins and ``hclk`` form
classes of their own, and the Booth-select copies (``copy_*`` registers of
a bank) with the buffers right behind them count apart. A cell counts for
the class of the worst failing path through it. Of the 45,887 standard
cells, 9,902 have an output on a failing path. 59% of run 21's cells are
RVT after the threshold stage (section 7.6), so these counts are an upper
bound for a build that keeps LVT.

========================================== ========= ========== ===== =====
Class                                      Endpoints Worst (ps) Cells Flops
========================================== ========= ========== ===== =====
Horizontal loops (``u_left``, ``u_right``)       157     -70.9  4,610    65
Vertical bank V2 (``u_vertical``)                126     -69.9  3,326    68
Booth-select copies and their buffers              0        --      2   250
Input stream to step copies, gate enables        217     -75.4    721   204
Winner X1, X2                                     36     -65.6    254    48
Output FIFO and ``m_axis``                       159     -68.7    329   153
Macro paths                                        0        --      0     0
AHB side (``hclk``)                                0        --      0     0
Other core paths                                  10     -64.3    447    69
Total                                            705     -75.4  9,689   857
========================================== ========= ========== ===== =====

All 157 horizontal endpoints and 94 of the 126 vertical ones fail on paths
that start at a Booth-select copy, whose select logic and partial products
lead the lane's adder (18 to 19 cells, 740 to 810 ps of cell delay and 20
to 100 ps of wire). The input class ends at the step copies, the step
register and the row counter, from ``s_axis_tvalid`` and ``s_axis_tuser``
at 550 ps (10 cells, 287 ps). The output class ends at the enables of the
output FIFO's slot gates, from ``m_axis_tready`` at 400 ps (6 cells,
358 ps). The report is committed as ``runs/23_grade_1100.rst``, section 2.

13.3 Budgets at 909 ps
----------------------

The time left after 30 ps of uncertainty, setup and 5% OCV, from the
architecture plan's section 9.2, against what run 21's cells took at SS:

========================= =============== ================ =========================
Path                      At 909 ps       Run 21 at 909 ps Plan
========================= =============== ================ =========================
Horizontal loop           742 ps SLVT,    -70.9 ps         SLVT by slack, budget
                          714 ps LVT                       below
Vertical bank V2          about 70 ps for -69.9 ps         SLVT by slack; the split
                          read and route                   only if a placed report
                                                           shows it short (13.4)
``s_axis`` to step copies 550 ps budget   -75.4 ps         input register stage
and gate enables          ends in logic                    (13.4)
Winner                    one cycle       -65.6 ps         SLVT by slack
``m_axis_tready`` to slot 400 ps budget   -68.7 ps         SLVT by slack
gate enables
Macro clock-to-output     about 240 ps    met              none
``m_axis``, ``tready``    479, 329 ps     met              none
========================= =============== ================ =========================

SLVT stays at most 25% of placed cells. The budget by class, from the cells
on failing paths in section 13.2 with the input class left to the RTL:

======================================== ============= ========================
Class                                    SLVT budget   Basis
======================================== ============= ========================
Horizontal lanes                                 4,700 4,610 cells on failing paths
Vertical bank V2                                 3,400 3,326
Booth-select copies and their buffers              300 250 flops, 2 buffers
Input stream                                       200 input stage in RTL
Winner                                             300 254
Output FIFO and ``m_axis``                         400 329
Other paths                                        500 447
Clock trim twins and gates                         300 branch trim (7.6)
Total                                           10,100 at most 25% of about
                                                       47,000 placed cells
======================================== ============= ========================

The flow assigns SLVT by slack as it does for the 1.0 GHz grade: synthesis
moves gates within 300 ps of failing at the grade's period to SLVT, up to
20% of cells (``flow/synth_vt.tcl``), repair may size into SLVT, and the
threshold stage on the routed database moves cells with slack back to LVT
and RVT (section 7.6). The count by class of the final run is in section
13.8.

13.4 Changes behind the grade parameter
---------------------------------------

*Input register stage (finding S1).* In the 1.1 GHz grade every ``s_axis``
input enters an ungated register at the west edge (``beat_valid``,
``beat_data``, ``beat_last``, ``beat_user`` of ``in_port``); the valid bit
is the handshake at the pins. The buffer behind it holds three entries
(head, skid, second skid). ``s_axis_tready`` is a flip-flop that reserves
room for the beat in the register: with ``fill`` counting the entries, it
stays high while the entries after this cycle plus the beat that may be
accepted now leave one free. It is 0 for one cycle after each cycle in
which it was 1 with only the frame's last beat left and none offered
(``last_near`` of ``seq``, doc/interface.rst, section 6.2), because a beat
accepted in such a cycle may be the last, and no beat of the next frame may
follow it in. Steady traffic keeps one entry and the ready high, so
throughput stays one beat a cycle (1000 pixels per kcycle in ``+test=workload``).

The sequencer's step decision, frame start, gate enables and beat count
take the registered beat. A TUSER beat accepted in ``FRAME_WAIT`` keeps the
pins open for the next cycle even if the request has just fallen
(``tuser_taken``): this AND of ``s_axis_tvalid``, ``s_axis_tready`` and
``s_axis_tuser`` into the ready flip-flop is the only logic between the
stream inputs and a register other than the input register. The
acknowledge to the fabric is held while the ready is high or a beat waits
in the register (``busy``), so that no configuration write is accepted
between a TUSER beat's acceptance and the copy at its frame start.

*Frame start, both grades.* A TUSER beat starts a frame whenever the pins
accepted it in ``FRAME_WAIT``, also in the cycle in which the synchronized
request falls: in ``FRAME_WAIT`` the ready is opened only by the request of
the cycle before, when the acknowledge is already high. The 1.0 GHz grade
starts the frame in the cycle of the acceptance and counts that cycle as
busy, so that the acknowledge stays high into the frame. The locked bench's
table race runs with the request falling around the TUSER beat, and ``make
race-sweep`` runs it over 40 seeds at the grade's period.

*Vertical bank V2 (finding S3).* Not split. The grade's placed report
(run 25, runs/23_grade_1100.rst, section 3) has no failing endpoint, and
the vertical bank's worst has +77.2 ps, so the column-state read-to-write
distance stays three.

*Horizontal loop.* Not restructured; SLVT by slack closes the loops within
the budget.

Each added stage changes latency and not function: the grade's output
follows its input one cycle later than the 1.0 GHz grade's. The locked
bench, coverage, mutants, the four-state check and the gate-level runs are
run on both grades (section 13.7).

13.5 Power
----------

The grade's goals in ``signoff/diffa_cae_1100.toml`` are those of the
architecture plan's section 9.4: logic power at most 13.5 mW and clock
power at most 2.95 mW at SS with the workload, with the macro powers of the
grade's limits (11.0, 6.6 and 3.3 mW). ``make power-classes`` reads the
grade's limits for the macro powers.

Run 25 missed the clock power goal (3.064 mW). ``clk``'s top tree had 129
sinks, one more than two levels of quarters serve at 8 a bottom buffer, and
the third level cost 0.30 mW. From ff6dd28 a bottom buffer drives up to 10
sinks (``top_fanout`` in flow/cts.tcl), so two levels serve up to 160; the
change applies to both grades and both clocks. In run 27 the grade's clock
power is 2.626 mW, and the 1.0 GHz grade's 2.257 mW in run 26
(runs/26_release_1_4.rst, section 2).

13.6 Footprint
--------------

Floorplan, power grid, M7 reservation, scan stitching and spares are the
1.0 GHz grade's scripts unchanged, so ``make check-floorplan`` judges the
grade by the same 26 items. ``make pin-compare`` compares every pin
rectangle and the outline of the grade's abstract with release 1.3's pin
list (``tests/cases/pins/release_1_3.pins``, written from run 21's LEF) and
fails on any difference; ``make pin-compare-selftest`` requires it to
refuse a list with one pin moved by one track.

13.7 Verification of the grades
-------------------------------

Both grades run the locked bench, coverage and mutants (``make function``
and ``make function GRADE=1100``), the four-state check and the gate-level
runs of the sign-off. The 1.0 GHz grade's run list holds ``table_race``
seed 7, the 1.1 GHz grade's seed 4. ``make race-sweep`` runs the table race
over seeds 1 to 40 at the grade's period and fails unless every seed
passes.

``make netlist-equiv`` compares the 1.0 GHz grade's synthesis with release
1.3's (``make release-netlist`` synthesizes commit 7e1ac08): the same
registers, clock gates and macros under the same names and cells, then ABC
(``cec``) on combinational views in which each of them is cut into inputs
and outputs named after the instance. The second stage of the enable
request's synchronizer (``u_crossing.u_request_sync.stage2_reg``) is held
at 1 in both views (``EQUIV_HOLD``), so the proof covers every cycle in
which the core sees the request high; the frame start of section 13.4
differs only with the request low. ``make netlist-equiv-selftest``
requires it to refuse a copy with one AND2 turned into an OR2.

13.8 Results
------------

Runs 29 (1.0 GHz) and 30 (1.1 GHz) were built side by side to the final
databases of 4211473 (runs/29_frame_start.rst). The grade meets setup at
909 ps (+6.5 ps at SS), hold (+10.9 ps at FF), logic power (11.981 mW),
clock power (2.534 mW), IR (0.90%), the clock tree targets, the footprint
and the SLVT cap (4.1%, 1,945 cells). The runs before, 26 and 27 from
ff6dd28, are in runs/26_release_1_4.rst.

SLVT cells of run 30 by class (``make class-report GRADE=1100
CLASS_SLVT=1`` on the final database with the sign-off extraction), against
the budget of section 13.3:

================================ ======= ======
Class                            SLVT    Budget
================================ ======= ======
Horizontal lanes                   1,058  4,700
Vertical bank V2                     624  3,400
Booth-select copies and buffers        0    300
Input stream                           3    200
Winner                               127    300
Output FIFO and ``m_axis``            21    400
Other paths                          105    500
Clock gates, clones, tree cells        7    300
Total logic cells                  1,945 10,100
================================ ======= ======

The class report leaves filler, decap and tap cells out, as the SLVT cap
does.
