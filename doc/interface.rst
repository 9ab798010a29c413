.. ============================================================================
.. interface.rst -- Diffa-CAE ports, beats and registers
.. ============================================================================

==========================
Diffa-CAE interface
==========================

1 Overview
==========

Diffa-CAE takes a stream of matching costs with their guide pixels on an
AXI4-Stream slave port, aggregates them with three banks of edge-aware
recursive filters and returns the filtered costs and the local winner on an
AXI4-Stream master port. An AHB-Lite slave on the fabric clock holds the
programming registers. This document states what is seen at the ports and
registers. It is complete enough to write a testbench from, together with the
reference model in ``model/``.

All sizes below are for ``LANES`` = 16, the configuration that is built.
Bit positions scale with ``LANES`` as noted.

2 Ports
=======

The ports are listed in the following table. Every port is synchronous to
the clock named in the third column.

=================== === ===== ===================================================
Port                Dir Clock Description
=================== === ===== ===================================================
clk                 in  --    core clock, 1.0 GHz (1.1 GHz in the 1.1 GHz grade)
rst_n               in  async core reset, active low
hclk                in  --    fabric clock, 400 MHz
hresetn             in  hclk  fabric reset, active low
s_axis_tvalid       in  clk   input beat valid
s_axis_tready       out clk   input beat accepted
s_axis_tdata[167:0] in  clk   16 costs and the guide pixel
s_axis_tlast        in  clk   last beat of a row
s_axis_tuser        in  clk   first beat of a frame
m_axis_tvalid       out clk   output beat valid
m_axis_tready       in  clk   output beat accepted
m_axis_tdata[159:0] out clk   16 filtered costs and the winner
m_axis_tlast        out clk   last beat of a row
m_axis_tuser        out clk   first beat of a frame
ahb_hsel            in  hclk  slave select
ahb_haddr[11:0]     in  hclk  byte address
ahb_htrans[1:0]     in  hclk  transfer type
ahb_hwrite          in  hclk  write
ahb_hsize[2:0]      in  hclk  transfer size
ahb_hwdata[31:0]    in  hclk  write data
ahb_hready          in  hclk  previous transfer complete
ahb_hreadyout       out hclk  transfer complete
ahb_hrdata[31:0]    out hclk  read data
ahb_hresp           out hclk  error response
irq                 out hclk  interrupt, active high, level
scan_en             in  --    scan shift enable, 0 in functional mode
scan_in[15:0]       in  --    scan chain inputs
scan_out[15:0]      out --    scan chain outputs
=================== === ===== ===================================================

``scan_en`` must be held at 0 in functional operation. ``scan_out`` is driven
low in the RTL and connected to the chains by the flow.

3 Stream beats
==============

3.1 Input beat
--------------

The input beat carries cost d (d = 0 to 15) in ``s_axis_tdata[9d+8:9d]`` and
the guide pixel in bits 144 and up, as the following table shows.

============ ================ ================================================
Bits         Field            Notes
============ ================ ================================================
[9d+8:9d]    cost d           9-bit unsigned. Pass 1 costs are 8-bit with bit 8 at 0
[151:144]    R                guide red
[159:152]    G                guide green
[167:160]    B                guide blue
============ ================ ================================================

The costs occupy ``[9*LANES-1:0]`` and the guide pixel the next 24 bits.

3.2 Output beat
---------------

The output beat carries the filtered costs and the winner, as the following
table shows.

============ ================ ================================================
Bits         Field            Notes
============ ================ ================================================
[9d+8:9d]    filtered cost d  9-bit unsigned
[147:144]    winner index     lowest d whose filtered cost is the minimum
[156:148]    winner cost      the minimum filtered cost
[159:157]    --               driven low
============ ================ ================================================

3.3 Frame structure
-------------------

A row has exactly 256 beats, column 0 first. A stripe has ``LAST_ROW`` + 1
rows and a frame has ``LAST_STRIPE`` + 1 stripes, all back to back. The first
beat of a frame carries TUSER. TLAST is expected on column 255 of every row.
Framing is counted by the engine from the geometry register, never taken from
TLAST, so a frame always has exactly (``LAST_ROW`` + 1) x
(``LAST_STRIPE`` + 1) x 256 beats at both ports.

4 Function
==========

4.1 Operators
-------------

Each lane of each bank computes, for each step i of its scan,

::

   s(i) = x(i) + floor((k(i) * s(i-1) + 32) / 64)

with 6-bit k, 15-bit unsigned s and s(-1) = 0 at the first element of each
scan. With 9-bit inputs s never exceeds 32,736, so it never wraps. A bank's result is s
shifted right and truncated to 9 bits:

============= ========================== ==================== =======
Bank          Scan                       Input x              Result
============= ========================== ==================== =======
left-to-right row, column 0 first        input cost           s[13:5]
right-to-left row, column 255 first      left-to-right result s[14:6]
vertical      stripe column, row 0 first right-to-left result s[14:6]
============= ========================== ==================== =======

4.2 Weights
-----------

For pixel (row r, column c) of the stream, with guide I = (R, G, B):

::

   d_h(r, c) = max over R, G, B of |I(r, c) - I(r, c-1)|      (0 at c = 0)
   d_v(r, c) = max over R, G, B of |I(r, c) - I(r-1, c)|      (0 at the first row of a stripe)
   k_h(r, c) = TABLE_H[d_h(r, c) >> 2]
   k_v(r, c) = TABLE_V[d_v(r, c) >> 2]

Row r-1 is the previous row of the stream. d_h at column 0 and d_v at the
first row of each stripe are forced to 0, so that no value of an earlier row
or frame reaches them.

The weight of each step is the one that joins the element to its predecessor
in the scan:

* left-to-right at column c: k_h(r, c)
* right-to-left at column c: k_h(r, c+1)
* vertical at row r: k_v(r, c)

The first element of a scan takes s = x, whatever its weight.

4.3 Passes
----------

``CTRL.PASS`` selects the pass for a whole frame. It is copied into the core at
the frame's TUSER beat, together with the geometry and both tables.

Pass 1 (``PASS`` = 0) runs left-to-right, then right-to-left, then vertical.
Each output row is the input row of the same position, with its columns in
reverse order (column 255 first). The first output row appears only after the
second input row has started, and the last output row is produced after the
frame's last input beat by the drain described in section 6.2.

Pass 2 (``PASS`` = 1) runs the vertical bank alone, on the input costs with
k_v. The input is the pass-1 result fed bottom row first, so the vertical
scan runs bottom-up in image terms. Each output row has its columns in input
order.

4.4 Winner
----------

The winner cost is the minimum of the 16 filtered costs of the beat. The
winner index is the lowest d that holds that minimum.

4.5 Output metadata
-------------------

``m_axis_tuser`` is 1 on the first output beat of a frame and
``m_axis_tlast`` on the last beat of each output row. Both come from the
engine's count, not from the input flags. ``m_axis_tdata``, ``m_axis_tlast``
and ``m_axis_tuser`` are undefined while ``m_axis_tvalid`` is 0.

5 Registers
===========

5.1 Access rules
----------------

The registers are 32 bits wide at word addresses of ``ahb_haddr[11:2]``.
Only word transfers are supported. A transfer with ``ahb_hsize`` other than
2 is answered with an ERROR response and has no effect. ``ahb_haddr[1:0]``
is ignored. Unused bits read as 0. Writes to the read-only registers and to
addresses that are not listed have no effect and are answered with OKAY.
Addresses that are not listed read as 0.

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1 at a rising edge of ``hclk``. OKAY responses have no wait state.
An ERROR response takes two cycles, the first with ``ahb_hreadyout`` at 0,
both with ``ahb_hresp`` at 1.

The configuration (``GEOMETRY``, ``TABLE_H``, ``TABLE_V`` and ``CTRL.PASS``)
can be written only while the engine is idle, which is shown by
``STATUS.IDLE``. A write to ``GEOMETRY`` or a table while the engine is not
idle is answered with ERROR and changes nothing. A write to ``CTRL`` is always
answered with OKAY and always sets ``ENABLE``, but it changes ``PASS`` only
while the engine is idle. Idleness is judged in the address phase of the
write, and a ``CTRL`` write still in its data phase counts with the value that
it writes. Reads are allowed at any time.

5.2 Register map
----------------

The register map is given in the following table. "none" in the reset column
means that the register keeps its value through a fabric reset and is
undefined at power-up.

======= ============ ====== ======== =========================================
Offset  Name         Access Reset    Fields
======= ============ ====== ======== =========================================
0x000   CTRL         RW     see text [0] ENABLE (reset 0), [1] PASS (reset none)
0x004   STATUS       RO     0x0      [0] ACTIVE, [1] IDLE
0x008   INT_STATUS   RW1C   0x0      [0] FRAME_DONE, [1] TLAST_ERROR, [2] TUSER_ERROR
0x00C   INT_ENABLE   RW     0x0      same bits as INT_STATUS
0x010   GEOMETRY     RW     none     [10:0] LAST_ROW, [19:16] LAST_STRIPE
0x014   FRAMES       RO     0x0      [15:0] frames done, [31:16] frames with a stream error
0x018   ID           RO     see text [7:0] METAL_REV, [15:8] RELEASE, [31:16] BLOCK
0x100   TABLE_H[n]   RW     none     [5:0] k for d_h >> 2 = n, n = 0 to 63, at 0x100 + 4n
0x200   TABLE_V[n]   RW     none     [5:0] k for d_v >> 2 = n, n = 0 to 63, at 0x200 + 4n
======= ============ ====== ======== =========================================

``STATUS.ACTIVE`` is the core's acknowledge as seen in the fabric domain: 1
while the core is enabled or still in a frame. ``STATUS.IDLE`` is 1 when
``ENABLE``, the enable request and the fabric's copy of the acknowledge are
all 0. That copy resets to busy and is sampled again after a fabric reset.
Configuration writes in the first two address phases after a fabric reset
are answered with ERROR, and ``STATUS`` reads 0 in the first.

``INT_STATUS`` bits are set by the frame-done report described in section
7.3 and cleared by writing 1. ``irq`` is 1 while any bit of ``INT_STATUS`` AND
``INT_ENABLE`` is 1, one ``hclk`` cycle after the register changes.

``FRAMES`` counts reported frames, and frames reported with either error
flag, each wrapping at 16 bits.

``ID`` tells software which block and which revision of its layout it talks
to. ``BLOCK`` reads 0xDCAE and ``RELEASE`` reads the release number as two
BCD digits (0x12 for release 1.2). ``METAL_REV`` is the revision of the
metal layers and reads 0x00 in release 1.2. Each of its bits comes from its
own tie cell, so a metal-only change of the layout raises it without a new
base layer set. ``ID`` has no reset, and every read outside a fabric reset
returns the same value.

6 Operation
===========

6.1 Start
---------

Software programs ``GEOMETRY`` and both tables after power-up, then writes
``CTRL`` with ``ENABLE`` = 1 and the pass. ``ENABLE`` reaches the core through
a four-phase request and acknowledge. The fabric raises the request with
``ENABLE`` and lowers it only after both ``ENABLE`` is 0 and the acknowledge
has been seen high. The core raises the acknowledge when it sees the request,
and lowers it when it sees the request low and is between frames.

While the core is enabled and between frames, ``s_axis_tready`` is 1 and
beats without TUSER are accepted and discarded. While the core is not
enabled and between frames, ``s_axis_tready`` is 0. The beat with TUSER starts a
frame. At that beat the core copies ``PASS``, ``GEOMETRY`` and both tables
into its working copy, so every frame runs with one configuration.

6.2 Frame
---------

Within a frame, the engine accepts one beat per cycle while the source offers
one and the output has room, so rows and stripes follow back to back with no
idle cycle. ``s_axis_tready`` comes from a flip-flop. The input has a
two-entry skid buffer, and in the 1.1 GHz grade an input register ahead of a
three-entry buffer. In the 1.1 GHz grade, ``s_axis_tready`` is 0 for one
cycle after each cycle in which it was 1, only the frame's last beat was left
and none was offered.

After the last beat of a frame, ``s_axis_tready`` is 0 while the engine
drains the pipeline with bubble steps, in pass 1 including the reversed last
row. The frame is done when its last output beat has entered the output
FIFO. Only then can the next TUSER beat be accepted. With ``m_axis_tready``
at 1, a waiting TUSER beat is accepted 272 cycles after a pass-1 frame's
last beat and 11 after a pass-2 frame's (273 and 12 in the 1.1 GHz grade).

The output FIFO holds four beats. ``m_axis_tvalid`` and ``m_axis_tdata`` come
from flip-flops. Back-pressure on ``m_axis_tready`` stops the whole pipeline
in lockstep, and no beat is lost or repeated. With ``m_axis_tready`` held at
1 and a source that never pauses, the input runs at one beat per cycle from
the first to the last beat of a frame.

6.3 Stop
--------

Writing ``ENABLE`` = 0 stops the engine at the next frame boundary. The frame
in progress completes, with its drain and its report. The core then lowers
its acknowledge, and ``STATUS.IDLE`` rises within two ``hclk`` cycles.
Every TUSER beat that the pins accept between frames starts a frame, also in
the cycle in which the core sees the request fall, and that frame completes.

6.4 Stream errors
-----------------

The engine checks the input flags against its own count, and processes every
beat by the count, whatever its flags:

* TLAST on a beat that is not column 255, or its absence on column 255, is a
  TLAST error.
* TUSER on any beat of a frame but its first is a TUSER error.

The errors of a frame are reported with the frame (section 7.3). A beat with
TUSER that arrives during a frame does not start a new frame.

7 Resets and events
===================

7.1 Core reset
--------------

``rst_n`` is asynchronous and is synchronized to ``clk`` in two stages. The
core's registers take their reset at the third ``clk`` edge after ``rst_n``
falls, and the first edge that updates them normally is the third after it
rises. ``rst_n`` must be held low for at least three ``clk`` cycles. A core
reset alone:

* empties the pipeline and the output FIFO. The frame in progress is lost and
  is never reported. A frame that is done when the reset takes effect may or
  may not be reported.
* holds ``m_axis_tvalid`` and ``s_axis_tready`` at 0 during the reset.
* clears the core's acknowledge and its view of the request. After the reset,
  ``s_axis_tready`` stays 0 until the core has sampled the request high again.
  Beats are then discarded until a TUSER beat.
* keeps nothing of the working copy of the configuration, which the next
  TUSER beat loads again from the fabric.

The first output beat after a core reset is the first beat of the first
frame that starts after it.

7.2 Fabric reset
----------------

``hresetn`` is synchronous to ``hclk`` and is used directly, so the transfer
whose address phase falls on the first ``hclk`` edge with ``hresetn`` high is
decoded as usual. During a fabric reset, ``ahb_hreadyout`` is 1, ``ahb_hresp``
and ``irq`` are 0, and transfers are ignored. A fabric reset alone:

* clears ``CTRL.ENABLE``, the enable request, ``INT_STATUS``, ``INT_ENABLE``
  and ``FRAMES``, and sets the fabric's copy of the acknowledge to busy.
* keeps ``CTRL.PASS``, ``GEOMETRY`` and both tables. Their registers are
  written only by a write strobe, which is forced low during the reset.
* does not stop the core at once. The frame in progress completes with the
  configuration copied at its TUSER beat, and the core then goes idle because
  the request is low.

A frame whose report has not reached ``INT_STATUS`` when ``hresetn`` falls is
reported after the reset ends.

7.3 Frame report
----------------

At the end of each frame the core reports it to the fabric with a four-phase
handshake that carries the frame's two error flags. The fabric then sets
``INT_STATUS.FRAME_DONE``, ORs the flags into ``TLAST_ERROR`` and
``TUSER_ERROR``, and updates ``FRAMES``. A report reaches ``INT_STATUS`` within
12 ``hclk`` cycles of the frame's last output beat entering the FIFO. Frames
are long enough that reports never overlap.

8 Requests that meet
====================

The outcome where two requests meet on one register or resource is given in
the following table.

============================================= ================================================
Case                                          Outcome
============================================= ================================================
Table or geometry write while a frame runs    ERROR, nothing changes
Table write during the frame-start copy       ERROR, because the acknowledge is high whenever
                                              a copy can happen
Table write within 3 ns of a TUSER beat       ERROR while ENABLE or ACTIVE is 1, else written.
                                              The frame runs with the tables of its TUSER beat
CTRL write that clears ENABLE and sets PASS   ENABLE clears. PASS keeps its value unless idle
  while a frame runs
Fabric reset while a pass-2 frame waits for   ENABLE clears, PASS stays 1. A frame that the
  TUSER                                       core still starts runs as pass 2
TUSER in mid-row or mid-frame                 TUSER error, the beat is processed by the count
TLAST early or late                           TLAST error, the beat is processed by the count
Back-pressure on m_axis_tready                the pipeline stops, no beat is lost
Core reset alone                              section 7.1
Fabric reset alone                            section 7.2
Frame ends during a fabric reset              reported after the reset
Write 1 to clear INT_STATUS in the cycle      the report wins, the bit stays set
  that a frame report sets the same bit
Two AHB transfers back to back                each is decoded in its own address phase. A
                                              CTRL write in its data phase counts with its
                                              new value for the next transfer's idleness.
                                              A read returns the value left by the transfer
                                              before it
============================================= ================================================

9 First cycles after reset
==========================

After ``hresetn`` rises, the transfer in the first address phase is decoded
as usual, but for the configuration writes and the ``STATUS`` read of section
5.2.

If ``ENABLE`` is 1, ``s_axis_tready`` rises within four ``clk`` cycles of the
first ``clk`` edge that updates the core (section 7.1), and a TUSER beat
offered from the first cycle on is accepted and starts a frame.
