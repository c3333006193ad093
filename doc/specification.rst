.. ==========================================================================
.. specification.rst : carrier channelizing router specification
.. ==========================================================================

================================================
Carrier channelizing router (``carrier_router``)
================================================

1 Design
========

The carrier channelizing router sits in the DAS hub chip between the link
deframer (north) and the converter interface (south). It takes four wideband
streams, splits each into 16 channels with a 2x oversampled polyphase
analysis bank, moves the 64 carrier slots (four streams of 16 channels) by a
map that software writes over APB, and rebuilds four wideband streams with a
polyphase synthesis bank. A carrier taken from channel ``m_in`` of one input
stream leaves on channel ``m_out`` of any output stream, so the map sets both
its output stream and its new frequency.

All streams carry one complex sample every 40 core cycles. A *frame* is
eight consecutive samples of every stream, and a *period* is the 320 core
cycles in which one frame arrives.

The block is one flat sign-off level, ``carrier_router``, in IHP SG13G2 on the
approved cell list. One die serves two speed grades, which differ only in
the ``clk`` period.

=====  ==========  ===========  ==============  ===========================
Grade  clk period  Sample rate  Release         Sign-off configuration
=====  ==========  ===========  ==============  ===========================
137.5  7.2727 ns   3.4375 MS/s  1.0 to 1.3      ``carrier_router``
160    6.25 ns     4.0 MS/s     1.1 to 1.3      ``carrier_router_160``
=====  ==========  ===========  ==============  ===========================

Release 1.3 is stepping B0 of the die of release 1.2, whose steppings A0
and A1 remain as history (section 14). Every stepping is signed off at
both grades.

The plan estimated about 33,000 standard cells. The B0 netlist holds
39,363 cells at synthesis (11,211 registers), and the block has ten SRAM
macros.

2 Data formats
==============

Every sample, coefficient and internal word is a signed two's complement
fixed-point number. The table below lists the formats.

=====================  =======  ========  ==========================================
Quantity               Bits     Format    Where
=====================  =======  ========  ==========================================
Sample component       16       Q1.15     ports, delay lines, routing buffer
Packed sample          32       I, Q      I in bits 15:0, Q in bits 31:16
Prototype coefficient  16       Q1.15     coefficient memory
Twiddle component      16       Q1.15     constant table (section 3.4)
Product                32       Q2.30     lane multiplier
Accumulator            40       Q10.30    lane accumulator
Transform word         16 + 16  Q1.15     transform registers, I and Q
Butterfly sum          18       Q3.15     inside a radix-4 butterfly only
=====================  =======  ========  ==========================================

Two operators fix every rounding point.

* ``rnd(a, s)`` is ``(a + 2**(s-1)) >> s`` with an arithmetic shift, which
  rounds half up.
* ``sat(a)`` clamps ``a`` to the range -32768 to 32767.

The accumulator never overflows, because no sum has more than 16 products.

3 Function
==========

In the formulas below ``x_s[n]`` is sample ``n`` of input stream ``s``,
counted from the first sample of frame 0, and ``x_s[n] = 0`` for ``n < 0``.
``h[l]`` and ``g[l]`` (l = 0 to 127) are the analysis and synthesis
prototypes. Complex values are multiplied component by component as written,
with the I and Q parts rounded separately.

3.1 Analysis filter
-------------------

For frame ``k`` of stream ``s`` the analysis filter computes 16 branch
values, each the sum of eight taps:

.. code-block:: text

   acc      = sum over t = 0..7 of  h[p + 16t] * x_s[8k - 120 + p + 16t]
   u_k[p]   = sat(rnd(acc, 15))                  p = 0..15, I and Q apart

The branches are computed in the order p = 0, 4, 8, 12, 1, 5, 9, 13, 2, 6,
10, 14, 3, 7, 11, 15, so that each group of four is ready for the first
butterfly stage as soon as it completes. Within a branch the taps run from
t = 0 to 7.

3.2 Forward transform
---------------------

The analysis bank takes a 16-point radix-4 decimation-in-frequency transform
of ``u_k``, with ``W = exp(-j 2 pi / 16)``:

.. code-block:: text

   stage 1   b[n1][k1] = bfly4(u[n1], u[n1+4], u[n1+8], u[n1+12])[k1]
   twiddle   c[n1][k1] = twiddle(b[n1][k1], n1 * k1)
   stage 2   X_k[k1 + 4 k2] = bfly4(c[0][k1], c[1][k1], c[2][k1], c[3][k1])[k2]

for n1, k1 and k2 from 0 to 3. The forward butterfly on inputs a0 to a3 is

.. code-block:: text

   y0 = a0 + a1 + a2 + a3
   y1 = a0 - j a1 - a2 + j a3
   y2 = a0 - a1 + a2 - a3
   y3 = a0 + j a1 - a2 - j a3

with each component of each output summed exactly in 18 bits and then
rounded as ``sat(rnd(sum, 2))``. Multiplying by ``-j`` takes (re, im) to
(im, -re), and by ``j`` to (-im, re), without rounding.

The overall scale is 1/16 of the DFT, so no stage grows the signal.

3.3 Twiddle step
----------------

``twiddle(a, e)`` multiplies ``a`` by ``W^e``.

* ``e = 0`` passes ``a`` unchanged.
* ``e = 4`` multiplies by ``-j`` exactly: (re, im) becomes (im, sat(-re)).
* Every other exponent (1, 2, 3, 6, 9) is a complex multiply in the lanes:

.. code-block:: text

   re = sat(rnd(a.re * w.re - a.im * w.im, 15))
   im = sat(rnd(a.re * w.im + a.im * w.re, 15))

where ``w`` is the table entry of section 3.4. The lanes take two cycles for
each multiply. In the first cycle the real part ``w.re`` is broadcast and the
I lane adds ``a.re * w.re`` while the Q lane adds ``a.im * w.re``. In the
second cycle ``w.im`` is broadcast, the I lane subtracts ``a.im * w.im`` and
the Q lane adds ``a.re * w.im``.

3.4 Twiddle table
-----------------

Each entry is ``round(32768 cos)`` and ``round(32768 sin)`` of the angle
``2 pi e / 16``. The forward transform uses ``w = (cos, -sin)`` and the
inverse transform ``w = (cos, +sin)``.

=====  ======  ======
e      cos     sin
=====  ======  ======
1      30274   12540
2      23170   23170
3      12540   30274
6      -23170  23170
9      -30274  -12540
=====  ======  ======

3.5 Routing
-----------

The 64 analysis outputs of frame ``k`` form the input slots
``i = 16 s + m`` (stream ``s``, channel ``m``). Output slot
``o = 16 s' + m'`` takes input slot ``map[o]``:

.. code-block:: text

   Y_k[o] = neg(X_k[map[o]])   if (m_in - m') is odd and k is odd
   Y_k[o] = X_k[map[o]]        otherwise

where ``m_in = map[o] mod 16`` and ``neg`` negates each component with
saturation (-32768 becomes 32767). The sign restores the factor
``(-1)^(m k)`` that the 2x oversampled analysis bank leaves on channel
``m``, so a carrier keeps its phase when it moves between odd and even
channels. Any number of output slots may take the same input slot.

The map in force for frame ``k`` is the active map at the start of period
``k + 2`` (section 5).

3.6 Inverse transform
---------------------

The synthesis bank takes the inverse transform of ``Y_k`` for each output
stream, with the same structure as section 3.2, ``W^-1`` in place of ``W``
and the inverse butterfly:

.. code-block:: text

   y1 = a0 + j a1 - a2 - j a3
   y3 = a0 - j a1 - a2 + j a3

(``y0`` and ``y2`` are unchanged). The twiddle for ``e = 4`` is ``+j``:
(re, im) becomes (sat(-im), re). The result ``v_k[p]``, p = 0 to 15, is
1/16 of the inverse DFT, rounded at the same three points.

3.7 Synthesis filter
--------------------

Output sample ``n = 8J + r`` (r = 0 to 7) of output stream ``s'`` is

.. code-block:: text

   acc        = sum over i = 0..15 of  g[r + 8i] * v_(J-i)[(r + 8i) mod 16]
   z_s'[n]    = sat(rnd(acc, 11))

with ``v_k = 0`` for ``k < 0``. The shift of 11 rather than 15 gives the
synthesis bank a gain of 16, which restores the 1/256 of the two scaled
transforms for a prototype whose branch sums are near 1.

The first output sample is ``z[0]``, from frame 0. Output streams carry
nothing before it.

4 Memories
==========

The ten macros are the kit's SRAMs, each behind a wrapper that registers the
request next to the macro and the read data after it. A read presented to a
wrapper in cycle ``c`` returns data in cycle ``c + 3``. ``A_DLY`` and
``B_DLY`` are tied to 1, the BIST inputs are tied inactive and the bit masks
are all ones.

========================  ================================  ==================================================
Instance                  Macro                             Content and address
========================  ================================  ==================================================
``u_analysis_line0..3``   RM_IHPSG13_1P_256x32_c2_bm_bist   sample ``n`` of stream ``s`` at address ``n mod 256``
``u_synthesis_line0..3``  RM_IHPSG13_1P_256x32_c2_bm_bist   ``v_k[p]`` of stream ``s'`` at ``16 (k mod 16) + p``
``u_routing_buffer``      RM_IHPSG13_2P_256x32_c2_bm_bist   ``X_k[i]`` at ``64 (k mod 2) + i``; words 128 to 255 unused
``u_coefficients``        RM_IHPSG13_1P_256x16_c2_bm_bist   ``h[l]`` at ``l``, ``g[l]`` at ``128 + l``
========================  ================================  ==================================================

Port A of the routing buffer only writes and port B only reads. The two
ports never reach the same page in one period, so no read meets a write at
one address.

5 Frame schedule
================

The frame sequencer counts periods ``P`` from 0 and cycles 0 to 319 within a
period. In period ``P`` the inputs of frame ``P`` arrive, the analysis bank
processes frame ``P - 1``, and the synthesis bank processes frame ``P - 2``.
The table gives the schedule as built at eight lanes. Only the cycles of
section 6 are seen at the ports.

=============  ==================================================  ==================================================
Cycles         Lanes                                               Memories and transforms
=============  ==================================================  ==================================================
0 to 145       analysis filter of frame P-1 (128 tap cycles, idle  routing buffer port B reads frame P-2 by the map
               in write slots 39 and 119)                          (cycles 1 to 64); synthesis first stage 19 to 73
65 to 80       synthesis twiddles of frame P-2, covering write     synthesis second stage 83 to 143; synthesis lines
               slot 79                                             take the IFFT outputs of frame P-2, 98 to 149
150 to 165     analysis twiddles of frame P-1                      analysis first stage of the last group 155 to 158
166 to 293     synthesis filter of frame P-2 (8 outputs of 16      analysis second stage 168 to 234; routing buffer
               taps each, pushed at cycles 189 + 16 r)             port A writes frame P-1, 236 to 299
294 to 319     idle, pipeline drain
=============  ==================================================  ==================================================

Each stream has its own transform register and radix-4 butterfly in each
bank. The first stage takes its inputs as they arrive, from the lanes in
the analysis bank and from the routed slots in the synthesis bank, and the
twiddles and the second stage work in place on the register.

Every analysis line has one write slot in each 40-cycle sample period, at
cycles 39, 79 and so on up to 319. The lanes are busy for 288 of the 320
cycles. Periods 0 and 1 compute frames -2 and -1 from the cleared memories
and push no output, so ``z[0]`` is the first sample out. Lane ``2s + c`` takes stream ``s``, component ``c`` (0 for I, 1 for
Q), in every phase, and the coefficient or twiddle is broadcast to all
eight lanes.

5.1 Start, clear pass and stop
------------------------------

The sequencer leaves reset stopped. A START command (section 7) begins a
clear pass of 256 cycles that writes zeros to every word of the eight delay
lines and of the routing buffer. Period 0 starts in the cycle after the clear
pass. The coefficient memory is not cleared.

A STOP command takes effect at the next period boundary. The sequencer then
stops, every ``in*_tready`` falls and no new output sample is produced.
Samples already in the output FIFOs are still delivered, because the output
slots go on while the sequencer is stopped. They pause during the clear
pass. A later START runs the clear pass again and restarts from period 0
with empty skid buffers and FIFOs and with the output credits at zero. It
discards every output sample not yet presented, but a sample already
presented on an output stays there until it is taken, because AXI4-Stream
forbids withdrawing it.

6 Streams
=========

6.1 Input streams
-----------------

Each input stream has a two-entry skid buffer behind its pin registers, so
up to three accepted samples wait for their write slots. ``in*_tready`` is
high while the sequencer runs and the buffer has room for another sample,
and it is low while the sequencer is stopped or clearing. ``in*_tready``
rises in the first cycle of period 0. Sample ``n = 8P + q`` is taken from
the skid buffer in its write slot, cycle ``40 q + 39`` of period ``P``. A
sample accepted two or more cycles before its write slot is written in it,
and one accepted in the cycle before waits for the next slot. When the
buffer is empty in a write slot, zero is written for that sample and the
underrun flag of the stream is set.

6.2 Output streams
------------------

Each output stream has an eight-entry FIFO and an output register, and
presents at most one sample in each 40-cycle slot. The slots of every output
stream start at cycle 0 of each period. One credit is added in the first
cycle of each slot if the FIFO or the output register holds a sample in
that cycle, up to eight with a presented sample counted. A sample moves
from the FIFO to the output register, where it is presented, only while a
credit is left, and it takes that credit. A slot missed while
``out*_tready`` is low is therefore kept as credit, and the stream catches
up at up to one sample per cycle once ``out*_tready`` is high again.

The output register loads when ``out*_tvalid`` is low or ``out*_tready`` is
high, so a sample is never repeated or withdrawn once presented. A sample
from the synthesis filter that finds the FIFO full is dropped, and the
overrun flag of the stream is set.

6.3 Latency and throughput
--------------------------

The last input sample of frame ``k`` is written at cycle 319 of period
``k``. The first output sample that depends on it, ``z[8k]``, is produced by
the synthesis filter of period ``k + 2`` and leaves in the first slot after
that, about 500 to 590 cycles later. The specification's limit is 700
cycles, excluding filter group delay. In steady state each output stream
carries one sample every 40 cycles.

7 Registers
===========

The register file is in the ``clk`` domain and is reached from APB through a
four-phase request and acknowledge handshake. The interface description
gives the map, each field and the outcome of every access that can meet
another.

FLAGS bit 16, COMMIT_APPLIED, is sticky and write-one-to-clear like the
stream flags. It is set in the cycle in which MAP_SHADOW is copied to
MAP_ACTIVE, and a set in the cycle of a clear wins. Stepping B0 of release
1.3 has the flag in its RTL and reads ID as 0x43485203. In release 1.2 only
stepping A1, a metal-only revision wired from A0's spare cells, had it.
Every other register, field and access outcome is the same in the three
steppings, which differ as below.

=========  =======  ==========  ================  ================================================
Stepping   Release  ID          FLAGS bit 16      Sign-off configurations
=========  =======  ==========  ================  ================================================
A0         1.2      0x43485201  reads as zero     ``carrier_router``, ``carrier_router_160``
A1         1.2      0x43485202  COMMIT_APPLIED    ``carrier_router_a1``, ``carrier_router_160_a1``
B0         1.3      0x43485203  COMMIT_APPLIED    ``carrier_router``, ``carrier_router_160``
=========  =======  ==========  ================  ================================================

7.1 When a write takes effect
-----------------------------

The APB slave raises its request at the ``pclk`` edge that ends the first
cycle of the access phase, called the request edge here, when the handshake
of the previous access has ended. The request passes two synchronizer flops
in the ``clk`` domain, the register file takes it at the next ``clk`` edge
and executes it in the cycle after, and a write takes effect at the edge
that ends that cycle. The first flop takes the request at the first ``clk``
edge after the request edge, or at the second when the request reaches it
after, or too close to, the first. The constraints bound the request path
by one ``clk`` period, so no later edge can take it. A register write
therefore takes effect at the 4th or 5th ``clk`` edge after its request
edge, and the APB side cannot tell which. A read returns the state after
the 3rd or 4th ``clk`` edge after its request edge.

The access phase begins one ``pclk`` period before the request edge, which
holds 2 or 3 ``clk`` edges at 137.5 MHz and 3 or 4 at 160 and 175 MHz.
Counted from the start of the access phase, a write takes effect as the
table gives.

=========  ===========  ======================  ==========================
Grade      clk period   clk periods in 20 ns    Write takes effect at
=========  ===========  ======================  ==========================
137.5 MHz  7.2727 ns    2.75                    6th to 8th ``clk`` edge
160 MHz    6.25 ns      3.2                     7th to 9th ``clk`` edge
175 MHz    5.714 ns     3.5                     7th to 9th ``clk`` edge
=========  ===========  ======================  ==========================

The request falls one ``pclk`` edge before an access completes, the
acknowledge falls at most four ``clk`` edges later, and the slave has seen
it low by the fifth ``pclk`` edge after the request fell. The previous
handshake has therefore always ended when that access completed at least
four ``pclk`` edges before the request edge, that is with two idle ``pclk``
cycles before the setup phase. An access that follows sooner may be
started up to two ``pclk`` edges late.

A clear of COMMIT_APPLIED that takes effect before the copy edge is
followed by the set, one at the copy edge meets it and the flag stays set,
and one after the copy edge clears the flag. With the copy edge as the
n-th ``clk`` edge after the clear's request edge, the flag stays set for
n of 5 or more, may read either way for n = 4, and is cleared for n of 3
or less. The interface description (section 4) gives the same rule for
MAP_SHADOW writes.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The table lists the two clock domains.

=====  =====  =================  ============  ====================================
Clock  Port   Functional period  Shift period  Serves
=====  =====  =================  ============  ====================================
clk    clk    6.25 or 7.2727 ns  40 ns         datapath, memories, sequencer, registers
pclk   pclk   20 ns (async)      40 ns         APB slave and its side of the handshake
=====  =====  =================  ============  ====================================

8.2 Core reset
--------------

``rst_n`` resets the ``clk`` domain. Its assertion and release are both
synchronized to ``clk``. The synchronous clear asserts two ``clk`` edges
after ``rst_n`` falls, so every SRAM enable, ``in*_tready`` and
``out*_tvalid`` is low from the third edge (the fourth when the fall comes
too close to the first edge). Two edges after the clear the asynchronous
reset of every other ``clk`` flop asserts. A write to a macro can therefore
not be cut in the middle of its cycle, and the neighbours see the stream
handshakes end on a clock edge. Release follows the same two steps in the
same order.

The minimum length of ``rst_n`` is 8 ``clk`` cycles and 4 ``pclk`` cycles,
whichever is longer (80 ns in ``func``). ``clk`` must run during the reset.

A core reset alone stops the sequencer, sets both maps to the identity
(``map[o] = o``), clears the flags and the period counters, empties the skid
buffers and FIFOs, and leaves the coefficient memory and the delay lines
unchanged. The APB slave keeps running and answers as the interface
description (section 4) states.

8.3 APB reset
-------------

``presetn`` resets the ``pclk`` domain, asserted asynchronously and released
through a two-stage synchronizer. ``PREADY`` is low while it is asserted.
The handshake leaves reset busy, and becomes idle only once the synchronized
acknowledge is seen low, so a request that the ``clk`` domain is still
taking completes with the address and data it was given.

The minimum length of ``presetn`` is 4 ``pclk`` cycles (80 ns). An APB reset
alone leaves the datapath running and the maps, flags and coefficients
unchanged.

8.4 Modes
---------

=====  ==========  ============  ==================================================
Mode   test_mode   scan_en       Use
=====  ==========  ============  ==================================================
func   0           0             normal operation
shift  1           timed input   scan shift and capture, both clocks at 40 ns
=====  ==========  ============  ==================================================

Every flop is a scan flop, stitched by placement into eight chains of equal
length. The ``pclk`` flops lead chain 0, followed by a lockup latch. Clock
gates (``clock_gate`` on ``sg13g2_slgcp_1``) take ``scan_en`` as their test
enable. In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` reach the flops from their ports.

9 Floorplan
===========

The block is a strip four times wider than it is high, between the link
deframer to the north and the converter interface to the south. Its core
area was the scan-mapped standard-cell area of the 1.0 netlist plus the
macro area, divided by the starting utilization of 52% (record S1 in
``runs/``). The outline was frozen at release 1.0 and holds for both speed
grades, so the 1.1 netlist is measured in it and does not size it.

======================  ======================================
Item                    Value
======================  ======================================
Die                     3457.92 x 884.52 um, 10 um margin
Core                    3437.76 x 861.84 um (3.99:1)
Macros                  0.5203 mm2
Scan-mapped cells, 1.0  1.0159 mm2, starting utilization 51.85%
Scan-mapped cells, 1.1  1.0024 mm2, starting utilization 51.39%
======================  ======================================

The core is cut into a centre column, as wide as the routing buffer and its
two halos, and four stream slices that share the rest, from west to east
slice 0, slice 1, centre, slice 2 and slice 3. Each slice holds its
stream's analysis line on the north edge and its synthesis line on the
south edge, and the centre holds the coefficient memory (north) and the
routing buffer (south). The macros of slices 0 and 1 sit on the west side
of their slices and those of slices 2 and 3 on the east side, so the
stream pins lie between a macro and the centre. Every macro sits flush
with the core's north or south edge with a 40 um halo, north macros in R0
and south macros in MX, so that their pins face the logic.

The logic is placed by the placer alone, with no region or guide. In the
signed-off layout (run V2 in ``runs/``) the stream ports and the delay-line
wrappers lie in their own slices, and the lanes of streams 0, 1 and 3
mostly in theirs. The eight transform units, which share the sequencer's
read-word decode and exchange data with the routing buffer, lie between
slice 1 and slice 2, and the lanes of stream 2 lie in slice 3. The APB
slave, the register file and the map sit together at the west end of
slice 0 beside the APB pins, and the sequencer sits in slice 1.

The pins are placed by a table in ``flow/pins.tcl``. Each input stream's 34
pins sit on the north edge beside its analysis line, each output stream's
34 pins on the south edge beside its synthesis line, ``clk`` and
``rst_n`` on the north edge beside the coefficient memory, and APB and
test pins on the west edge.

10 Clock tree
=============

The ``clk`` tree is built from the approved list (``sg13g2_buf_2`` to
``sg13g2_buf_16``) with eight sinks per cluster and a skew bound of
0.30 ns, half the specification's 0.6 ns, which leaves the rest for
routing. The core clock skew is the spread of the late rising ``clk``
arrival over every edge-triggered register of the ``clk`` tree (11,110
flops), at the slow and at the fast corner, as in release 1.0. The SRAM
clock pins are not in that population. Each is measured against the mean
arrival of its own wrapper's registers, which it must lead by 0 to 0.6 ns.

The SRAM clock pins are taken off the tree before it is built, and each
gets its own buffer, fed from a level above its wrapper's register leaf.
The offset of each pin is derived from its own read budget. A first pass
hangs every pin 0.20 ns ahead, and the read path's slack with no offset
then sets the pin's aim:

    aim = 0.45 ns - read slack at no offset, within 0.15 to 0.55 ns

The read target of 0.45 ns at the tree leaves the read path 0.40 ns or
more at sign-off, where extraction and routing take about 0.05 ns. The read
data goes from the macro pin straight to its read-data register. After
global placement each of the 304 registers is placed in one of the two
rows just beyond its macro's halo, in line with its data pin. The pins are
11.24 um apart and a register is 16.8 um wide, so neighbouring registers
take alternate rows. The registers stay fixed through legalization, which
in the first B0 layout had pushed one two rows out to 77.4 um, and the
flow keeps the read nets from repair. The floorplan check fails on a cell
between a macro and its register and on a register more than 75 um from
its data pin (50.5 um at most in the B0 placement, run L2).

The earlier clock is paid for on the macro's input side. Address, data and
enables come from the wrapper's own registers, a short wire away, so their
setup at the macro had 3.7 to 4.8 ns to spare at the tree in the 1.1
layout, against 0.55 ns of largest offset. Hold at the macro inputs, 0.85
to 1.03 ns at the slow corner, gains the offset. The floor of 0.15 ns
keeps that gain at every macro: the coefficient memory, clocked only
0.017 ns ahead in a trial layout, missed hold at its write enable by 3 ps
at the fast corner. The ``pclk`` tree serves 68 flops.

11 Power grid
=============

Metal1 rails follow the rows and connect through via stacks to TopMetal1
straps of 3.2 um at a 75.6 um pitch, which are the block's supply pins.
Metal5 straps of 2 um at a 12 um pitch cross each macro and take its
Metal4 supply pins up to TopMetal1. Metal5 runs parallel to the rails, so
Metal5 straps over the rows would either cut the rails beneath them off
from TopMetal1 or join them with via walls along the whole strap, which
close Metal2 to Metal4. The rows therefore have no Metal5 straps.
TopMetal2 is left to the chip.

12 Modes and scan in the layout
===============================

The eight scan chains are cut from one path that runs in 20 um columns
from west to east across the strip, with the 68 ``pclk`` flops at the head
of chain 0 followed by a lockup latch (``sg13g2_dllrq_1``, open while
``pclk`` is low). Each chain holds 1,397 or 1,398 flops. The scan ports and
``scan_en`` have their own buffers. No chain ends on the first stage of a
synchronizer.

13 RTL freeze
=============

The RTL of release 1.0 was frozen at commit 7ccf437, and the outline with
it. The die below holds for both speed grades.

==================  ==============================
Item                Frozen value
==================  ==============================
Die                 3457.92 x 884.52 um
Core                3437.76 x 861.84 um
die_area_um2        3,058,599
core_area_um2       2,962,799
==================  ==============================

Stepping C0 froze its RTL at release 1.6 with its own outline, which holds
for both speed grades (section 19.2).

==================  ==============================
Item                C0 frozen value
==================  ==============================
Die                 3356.16 x 858.06 um
Core                3336.00 x 835.38 um
die_area_um2        2,879,787
core_area_um2       2,786,828
==================  ==============================

For the 160 MHz grade of release 1.1 the RTL changed without changing its
function (record T2 in ``runs/``). The lane's accumulate add and result
stage and the output stream's credit update were restructured, and the
butterfly's stored sums were retimed into a rotation. The ports, the
registers' values at the ports and the schedule in cycles are those of
release 1.0.

14 Steppings
============

Release 1.3 is stepping B0, on all layers, of the die, pins, macros and
power straps of release 1.2. Its RTL is release 1.1's with A1's change
written in, and it reads ID as 0x43485203. Release 1.4 is B0 with the
clock gates of section 17: the same function, register map, ID, die,
pins, pin order, macros and straps, and a new layout that replaces
release 1.3's as B0's hand-off. Release 1.2's two steppings remain below
as history. Every stepping is signed off at both speed grades, and C1 at
175 MHz as well.

========  =======  ===========  ==========  =====================================================
Stepping  Release  Masks        ID          Sign-off configurations
========  =======  ===========  ==========  =====================================================
A0        1.2      all layers   0x43485201  ``carrier_router``, ``carrier_router_160``
A1        1.2      metal only   0x43485202  ``carrier_router_a1``, ``carrier_router_160_a1``
B0        1.3-1.7  all layers   0x43485203  ``carrier_router``, ``carrier_router_160``
C0        1.6      all layers   0x43485203  ``carrier_router_c0``, ``carrier_router_c0_160``
C1        1.7      all layers   0x43485203  ``carrier_router_c1``, ``carrier_router_c1_160``,
                                            ``carrier_router_c1_175``
========  =======  ===========  ==========  =====================================================

C0 is B0 with six memories in place of ten (section 19). It reads the same
ID as B0, because software sees no difference between them. C1 is C0 with
a copy of the operand-stage kind register in every multiply slice, laid
out in C0's die for a third grade at 175 MHz (section 20), and reads the
same ID, since the grade is set by test. Release 1.7 ships C1 in C0's
place, and C0 stays buildable.

A0 has the RTL and function of release 1.1. Its layout adds the spare
clusters of section 15, places every SRAM read-data register at its
macro's data pins, and ends with the ECO stage of section 16. Synthesis of
A0 keeps write-data bits 31:16 of both request capture registers, which no
register reads, so that a metal-only change can add a written field. They
add 32 registers and raise the starting utilization, measured on the
scan-mapped synthesized netlist as before, from 51.39% to 51.55%.

A1 is A0's cells in A0's places. Its change (ID 0x43485202 and FLAGS bit 16
COMMIT_APPLIED, doc/interface.rst) is wired from A0's spare cells, and its
RTL and bench changes are patches in ``eco/`` that the build applies to a
copy. A0's final database is kept under ``build/a0/`` as A1's start.

B0 has A1's function in its own RTL and bench. FLAGS reads write-data bit
16, and synthesis keeps bits 31:17 of both capture registers, 30 registers
that no register reads, for a later metal-only change. The proof of
``make rtl-difference`` shows B0's RTL equal to A1's everywhere but the next
state of read data bit 0, where ID differs.

15 Spare cells
==============

Spare clusters are placed after global placement and before the clock
tree. Most of them stand on a grid over the logic band, which runs between
the keep-outs that touch the core's south and north edges (188.3 to
714.4 um on the strip). The grid has a cluster every 150 um along each of
its rows, and the number of rows follows from the band's height and the
reach of a spare, as given below. Around the register file and map and
around the sequencer a cluster also stands midway between each pair, which
doubles the density there. Each of these zones spans its units' placed
registers from the tenth to the ninetieth percentile in x, widened by
75 um. The other clusters stand in the pin channels between the macros of
each row.

Each cluster holds the cells below, all on the approved list.

==========  ========================  =====
Function    Cell                      Count
==========  ========================  =====
NAND2       ``sg13g2_nand2_2``        2
NOR2        ``sg13g2_nor2_2``         2
AOI21       ``sg13g2_a21oi_2``        1
OAI21       ``sg13g2_o21ai_1``        1
MUX2        ``sg13g2_mux2_2``         1
XOR2        ``sg13g2_xor2_1``         1
Inverter    ``sg13g2_inv_2``          1
Buffer      ``sg13g2_buf_2``          1
Delay       ``sg13g2_dlygate4sd1_1``  1
Diode       ``sg13g2_antennanp``      2
Clock gate  ``sg13g2_slgcp_1``        1
Scan flop   ``sg13g2_sdfrbpq_1``      1
Tie high    ``sg13g2_tiehi``          1
Tie low     ``sg13g2_tielo``          1
==========  ========================  =====

Gate inputs are tied to the cluster's tie-low net, outputs are left open,
and the gates and tie nets are marked dont_touch so that repair keeps
them. The flop's reset is the core's synchronized reset, and it sits in a
scan chain with D tied low, so that using it rewires only D and its
functional loads. Hold repair may put buffers on a spare flop's scan
output. Such a flop still counts as free while its Q reaches only the next
scan input, through buffers and delay cells, because using it adds loads
to Q and leaves the scan path as it is.

The flop is clocked by its cluster's own integrated clock gate. The pins of
the gate are connected as below.

=====  ==============================  ==========================================
Pin    Net                             Reason
=====  ==============================  ==========================================
CLK    ``clk``                         a sink of the ``clk`` tree, built like
                                       the design's other gates
SCE    ``scan_en``                     the flop is clocked in shift, so every
                                       chain keeps its length
GATE   the flop's own Q                an unused flop takes no clock in function
GCLK   the cluster's flop only (CLK)
=====  ==============================  ==========================================

Neither the flop nor its gate is marked dont_touch, because the tree
builder must rewire their clock pins. The power analysis of run W2
estimates the saving of the gates at 0.36 mW at 137.5 MHz and 0.42 mW at
160 MHz (saving 7).

The core reset clears the flop, so its gate stays shut in function. A
scan load may leave a 1 in it, which opens the gate for one edge until D
(tied low) clears it again. GATE is not put on the tie-low net, because the
timer then takes GCLK as a constant in shift as well as in func, and the
scan input after each spare flop is left unconstrained (trial U2 in
``runs/``: 60 such endpoints in each mode).

A change that uses a spare flop must tie that cluster's gate on in metal,
by moving GATE from the flop's Q to the cluster's tie-high net, so that
the flop loads on every ``clk`` edge. The spare mapping makes that move for
every flop that it maps, and a flop counts as free only while its clock is
on its gate's GCLK. A gate is free while GATE is on its flop's Q and GCLK
clocks only the cluster's flop. The spare count fails on the following:

* a cluster without its gate, or a flop clocked from anything but its
  gate;
* a gate tied on while its flop is unused, or a used flop whose gate is not
  tied on;
* GATE on a net that is neither its flop's Q nor a tie-high output;
* CLK or SCE not driven from ``clk`` or ``scan_en`` through buffers and
  inverter pairs.

On B0's placed and final layouts every spare, the gates included, must be
free. The equivalence proof of a metal-only change reads its netlist with
each tied-on gate taken out and its flop on the gate's own clock, because
the equivalence tool pairs no register behind a gate that the RTL lacks.
The gate's tie then rests on the spare count.

The count follows from the cones that a register change needs. A new or
changed read value decodes its word address from the captured address
register (about eight two-input gates for ten address bits, and three more
for a second address that shares the upper bits), and needs one gate for
each read-data bit that it changes. A new sticky bit adds one flop and
three gates. Such a change is about 25 gates. The twelve clusters of the
register zone hold 132 logic gates and twelve flops within reach of the
register file, five such changes, and on the strip the other 66 clusters
hold 726 more (trial S5).

The grid follows from the weakest spare output at 6.25 ns. A drive-1
output (``sg13g2_o21ai_1``, ``sg13g2_xor2_1``) reaches the 0.9 ns aim of
the transition repair, 10% under the limit, at about 58 fF at the slow
corner. Less two pin loads, that is a reach of about 250 um of signal wire
at 0.19 fF/um, the flow's wire estimate scaled by the slow corner's 1.12.
The reach is measured as a Manhattan distance from the centre of a
cluster, the centroid of its cells. A path of six spare gates takes about
2 ns at the slow corner, well within the period, so the transition limit
and not the delay sets the reach.

Half the 150 um pitch is spent east to west, which leaves 175 um of the
reach above and below each row. A band of height H therefore gets
n = ceil(H / 350 um) rows, and row k (counted from 0) lies
(2k + 1) H / (2n) above the band's south edge. The table below gives the
rows of the two outlines and the distance from the nearest grid point to
the point of the band farthest from one, away from holes.

================  ============  ====  =============  =====================
Outline           Band height   Rows  Row positions  Farthest point
================  ============  ====  =============  =====================
Strip             526.1 um      2     1/4, 3/4       75 + 131.5 = 206.5 um
Compact           about 892 um  3     1/6, 1/2, 5/6  75 + 148.7 = 223.7 um
================  ============  ====  =============  =====================

A keep-out that touches neither the south nor the north edge of the core,
such as that of a macro placed inside the band, does not end the band. It
is a hole. A cluster whose footprint (28 um wide and three rows tall,
upwards from its grid point) meets a hole moves north or south to just
outside the edge nearer its grid point. Where the two edges are equally
near, within one row, the side alternates from column to column, so that
both sides of the hole get clusters. A cluster never lands in a keep-out,
and the flow stops where neither side is free.

Logic also lies beyond the band, in the pin channels between the macros of
each row, where the stream registers and port buffers sit beside their
pins. Each macro row therefore gets clusters at its mid-height, halfway
between the band's edge and the core's edge, along every stretch free of
keep-outs that is at least one cluster wide. They are spaced evenly, at
most 150 um apart, and numbered after the band's clusters, so that the
band's clusters keep their names and places. On the strip the four south
channels hold two clusters each and the four north channels 10 in all.

``make spares`` counts the spares of the placed layout by cluster and
function, and the final count does the same on the final layout. Each
fails on a missing spare, a cell off the approved list, any of the gate
faults above, or a placed logic cell whose centre lies more than 250 um
from the centre of its nearest cluster. Logic cells are all cells but
macros, taps, fill, spares and antenna diodes. The report gives the worst
distance with its cell, the number of cells beyond the reach, percentiles,
a histogram and the centre of every cluster. ``make spares-fault`` moves
one register of a copy of the placed layout to the core point farthest
from every cluster, and the count must fail it with the reach message.

Release 1.4's layout (run W3 in ``runs/``) has 60 clusters, all in the
band. On its placement, as run R7 rebuilt it, 1,496 of 47,903 logic cells
lie beyond the reach, the worst at 375.4 um. All of them lie outside the
band (825 south of it and 671 north), most of them stream interface logic
and port buffers in the channels between the macros. Trial S5 placed the strip again with
the channel clusters. Its 78 clusters (60 in the band on W3's grid points
and 18 in the channels) hold 1,326 cells, 3.40% of the 38,948 cells of the
synthesized netlist, and 19,672 um2, 1.82% of the placed standard-cell
area. No logic cell lies beyond the reach, and the worst lies 225.5 um
from its cluster, a read-data register of synthesis line 3 in the strip
between that line's keep-out and the band. The channel clusters change
the strip's layout from W3's.

Trial S5 also placed the compact outline. Its band runs from 170.1 to
1,062.2 um, with the routing buffer's keep-out as a hole from 508.1 to
725.1 um. The 73 clusters are 63 in three band rows, six of which step off
the hole (three to each side), and 10 in the channels. The worst logic
cell lies 241.1 um from its cluster, and none lies beyond the reach.
Placed with the earlier rule, which sorted every keep-out to an edge by
the core's middle, the compact band ended at the hole's south edge and
all 42 clusters lay south of it, so that 21,466 of 47,572 logic cells lay
beyond the reach, the worst at 865.3 um.

The spares count in the final utilization and in the base of the
hold-buffer share, not in the starting utilization (51.29% on the strip,
51.97% on the compact outline). With W3's 60 clusters these were 56.07%
and 1.88%. On the final layouts of release 1.5 they are 56.16% and 1.85%
on the strip (run W4, 78 clusters, worst logic cell 225.8 um from its
cluster) and 57.00% and 2.05% on the compact outline (run X1, 73
clusters, worst 243.0 um), with every spare free. In release 1.6 the
compact outline, placed again with its stream guides, has 56.86% and
1.97% (run X3, 70 clusters, worst 245.7 um), and stepping C0 57.48% and
2.67% (run CS1, 74 clusters, worst 233.6 um), every spare free.

16 ECO stage
============

The layout ends with an ECO on the routed database, after the base flow's
detailed route and fill. Sign-off's timing checks at the 160 MHz grade
(``--only slack,electrical``) judge the routed layout first, and the stage
reads that run's parasitics and constraints for every mode and corner. It
then edits the layout as follows:

* The driver of each net over its slew or load limit is sized up until the
  net is 10% under the limit, or given an ``sg13g2_buf_16`` beside it where
  the largest drive of its function is not enough.
* The longest stage of each setup miss's worst path is sized up, one drive
  at a time, until the endpoint has 0.05 ns in hand.
* Each hold miss gets ``sg13g2_dlygate4sd1_1`` cells in front of its
  endpoint while its setup keeps 0.05 ns.

Every cell comes from the approved list. No sizing may take hold below
0.02 ns, spare gates are never sized, and a net under dont_touch (the SRAM
read nets) takes no new cell. Only the edited cells move in
legalization. The nets on them are routed again incrementally, with up to
three rounds of antenna repair, and the rows are filled again. Sign-off's
timing checks then judge the final layout. The stage fails if a touched
net is left unrouted, the router reports a violation, or the run after
the ECO fails slack or electrical. Run M2 in ``runs/`` gives A0's figures.
On release 1.3's layout (runs L2 to W2) the stage also sized every
butterfly's ``turn[0]`` driver, and each buffer behind it, from drive 1 to
drive 2, and put an ``sg13g2_buf_16`` beside a ``sg13g2_nand3_1`` whose
net sign-off had at 1.092 ns. In release 1.4 the base flow sizes the
``turn[0]`` trees instead, at the end of global routing, the last edit
before detailed routing: each driver takes the smallest drive that keeps
its slew at or under 0.2 ns at the slow corner on its global-route load
(record H1). The ECO stage then mends only what sign-off's parasitics
show.

17 Clock gating
===============

Every clock gate is ``clock_gate`` on the kit's integrated clock gate
``sg13g2_slgcp_1``, with ``scan_en`` on its test enable, so that shift
clocks every flop and the eight chains keep their flops. A gate's enable
is its registers' own load term, narrowed only to the cycles in which the
loaded value can differ from the held one. Every output port therefore
keeps the value that release 1.3 gives it in every ``clk`` cycle, whether
or not a sample is valid.

Release 1.3 has 281 gates in front of the transform register words, the
butterflies, the lanes, the routing map and the output FIFO words.
Release 1.4 adds the gates below, whose enables come from a workload
analysis of release 1.3 (run W2). The pin data register is the only one
whose content differs from release 1.3's, in cycles in which nothing
reads it, and the SRAM pin registers differ only while the macro does
not sample them.

=======================================  =====  ============================================================
Registers                                Gates  Enable
=======================================  =====  ============================================================
Stream input ``pin_data``                4      ``in*_tvalid`` and not ``hold``
Stream input head and tail data          8      their own move and pop terms
SRAM address pins, single-port           9      the memory enable
SRAM write-data pins, single-port         9      the write enable
Routing buffer write address and data    1      the write enable
Routing buffer read address              1      the read enable
SRAM read-data registers                 10     an access of that port in the cycle before
Synthesis transform read ports           4      read word moved, its word written, or first cycle after reset
Output register ``out*_tdata``           4      load enable, once the word at the read pointer or the pointer has changed
Register file request capture            1      ``take``
Register file response                   1      the finish strobes
Spare flops, one per cluster             78     their own Q, tied high by a change that uses the flop
=======================================  =====  ============================================================

The SRAM read data changes only on a clock edge with the macro's enable
high, so the read-data register takes it in the cycle after each access,
read or write. The analysis transform keeps its read port ungated, because
its read word moves in 97% of cycles and a gate there costs more than it
saves. The output register's flag is set by a store into the word at the
read pointer, by a pointer step, a flush or a reset, and cleared when the
register loads. The FLAGS bits, the handshake state and the synchronizers
stay ungated.

The enables of the input pin and output register gates come from
``in*_tvalid`` and ``out*_tready``. Their port budgets are checked at the
gate's enable against the gate's own clock arrival, which leads its
registers' by the gated branch. The final timing report lists every
gate's enable slack in both modes at both corners and fails on an
untimed enable.

18 Compact outline
==================

The compact hub gives the block a slot twice as wide as it is high, with
the same neighbours on the same edges: the link deframer north, the
converter interface south, APB and test west and nothing east. The
compact outline lays out the synthesized netlist of the strip in that slot.
The RTL, function, register map, ID, bench, macros, ports and both speed
grades are the strip's, and the strip stays the block's main layout. Each
outline has its own sign-off configurations (``carrier_router`` and
``carrier_router_160`` for the strip, ``carrier_router_compact`` and
``carrier_router_compact_160`` for the compact outline) and its own
hand-off set. ``make OUTLINE=compact`` builds the compact layout under
``build/compact``.

The core is sized from the scan-mapped cells and the macros at just under
52% starting utilization, as a 2:1 rectangle with sites and rows rounded
up (record K1 in ``runs/``).

======================  ======================================
Item                    Value
======================  ======================================
Die                     2437.92 x 1232.28 um, 3.004 mm2
Core                    2417.76 x 1209.60 um (5,037 sites, 320 rows)
Starting utilization    51.97%
Logic band              170.12 to 1062.16 um
======================  ======================================

The columns follow the north row. A stream slice is an analysis line and
its two 40 um halos, the centre is the coefficient memory and its halos,
and the width that is left goes to the four pin channels. The places are
the table ``flow/outline_compact.txt``.

=============  ====================  ==========================================
Column         West to east, um      Macros
=============  ====================  ==========================================
slice 0        10.08 to 535.32       analysis line 0 (R0), synthesis line 0 (MX)
slice 1        535.32 to 1060.56     analysis line 1 (R0), synthesis line 1 (MX)
centre         1060.56 to 1377.36    coefficient memory (R0)
slice 2        1377.36 to 1902.60    analysis line 2 (R0), synthesis line 2 (MX)
slice 3        1902.60 to 2427.84    analysis line 3 (R0), synthesis line 3 (MX)
=============  ====================  ==========================================

The analysis lines and the coefficient memory sit flush with the north
edge and the synthesis lines flush with the south edge, on the same sides
of their slices as in the strip. The routing buffer does not fit in the
south row, so it is centred in the logic band at (867.36, 548.10) um. It is
mirrored (MX), with its pins facing north, because the placer puts the
synthesis transforms that read it north of it. Beside the unmirrored place
that gave 0.7% less wire and 0.397 ns more slack at global route (record
K1). With its halos it is a 783 by 217 um wall that only Metal4 and Metal5
cross. Every macro keeps the kit's orientation family, and none is turned
by 90 degrees.

The pins keep the strip's edges and order. Each stream's 34 pins sit in
the channel beside its analysis or synthesis line, ``clk`` and ``rst_n``
beside the coefficient memory, and APB and test on the west edge between
analysis line 0 and synthesis line 0. The pin order table of the compact
outline, ``doc/pin_order_compact.rst``, is generated from its final DEF.

The power grid, the ``clk`` tree and SRAM clock offsets, the read-data
registers at their pins, the clock gates beside their registers, the eight
scan chains and the ECO stage use the strip's scripts, with the outline's
table as their input. The spare clusters follow section 15 with three
rows in the taller band, and the routing buffer's keep-out is a hole that
clusters step off. Since release 1.6 each stream's output interface is guided
to its pins for global placement, and repair after the clock tree leaves
the spare flops' cells as they are (section 19.5).

19 Stepping C0
==============

Stepping C0 is the cost-down derivative of B0. Its function, ports,
register map, ID (0x43485203), bench and both speed grades are B0's, and
in func mode every port carries B0's value in every cycle (section 19.3).
Only the memories and the wrappers that address them differ. B0 stays the
block's main stepping in both its outlines. C0 is a third layout beside
them, from its own design description (``design_c0.json`` and
``design_c0_160.json``), synthesized netlist, sign-off configurations
(``carrier_router_c0`` and ``carrier_router_c0_160``) and build folder.
``make STEPPING=c0`` builds it under ``build/c0``, and a C0 build leaves
B0's netlist and DEFs as they were (``make b0-unchanged``).

19.1 Memories
-------------

B0's schedule accesses its four analysis lines in lockstep, with one
address and one write slot for all four, and its four synthesis lines
likewise. C0 therefore keeps B0's words and addresses and packs two
streams' lines into one 256x64 macro, the lower stream in bits 31:0. The
routing buffer is written in cycles 236 to 299 and read in cycles 1 to 64,
so its two ports never meet, and C0 takes both through one single-port
macro at B0's addresses.

==========================  ================================  ================================================
Instance                    Macro                             Content
==========================  ================================  ================================================
``u_analysis_pair0``        RM_IHPSG13_1P_256x64_c2_bm_bist   analysis lines of streams 0 (31:0) and 1 (63:32)
``u_analysis_pair1``        RM_IHPSG13_1P_256x64_c2_bm_bist   analysis lines of streams 2 (31:0) and 3 (63:32)
``u_synthesis_pair0``       RM_IHPSG13_1P_256x64_c2_bm_bist   synthesis lines of streams 0 and 1, as above
``u_synthesis_pair1``       RM_IHPSG13_1P_256x64_c2_bm_bist   synthesis lines of streams 2 and 3, as above
``u_routing_buffer``        RM_IHPSG13_1P_256x32_c2_bm_bist   B0's two pages at B0's addresses, one port
``u_coefficients``          RM_IHPSG13_1P_256x16_c2_bm_bist   unchanged
==========================  ================================  ================================================

A pair's wrapper is B0's single-port wrapper at twice the width. Every
write writes both halves with all-ones masks, a missing sample as zero,
and the clear pass writes the same zeros. The routing buffer's wrapper
keeps B0's two-port interface. Its address register loads the write
address in a write and the read address in a read, the write takes the
port if both requests came together, and the read-data register loads
only after a read, as B0's does. Every wrapper registers the request next
to the macro, registers the read data after it (64 registers to a pair)
and ties the BIST inputs inactive and the delay inputs to 1.

The six macros take 450,338 um2 against B0's 520,302 um2. The delay lines
make half as many macro accesses for the same work, but in the kit's
typical Liberty a 256x64 read takes 49.63 pJ against a 256x32's 26.01 pJ,
and a write 63.44 pJ against 33.45 pJ, so the pairs save little energy
(C0's power record). At the slow corner a 256x64 gives its read data
0.025 ns later than a 256x32, and the single-port buffer 0.13 ns earlier
than the two-port one.

19.2 Outline
------------

C0 is a 4:1 strip with B0's neighbours, edges and pin order, sized from its
own scan-mapped cells and its macros at 52% starting utilization, rows and
sites rounded up. The floorplan stage derives the size and reports it
(``outline.rpt``), and the floorplan check measures the starting
utilization in the die of the table ``flow/outline_c0.txt``.

======================  ==============================================
Item                    Value
======================  ==============================================
Scan-mapped cells       996,138 um2 (11,194 flops)
Macros                  450,338 um2
Core                    3336.00 x 835.38 um (6,950 sites, 221 rows)
Die                     3356.16 x 858.06 um, 2,879,787 um2
Starting utilization    51.90%
Logic band              170.12 to 687.94 um
======================  ==============================================

The centre column is as wide as the routing buffer and its halos, and the
four stream slices share the rest. Each pair spans the slices of its two
streams, with its 40 um halos, and the 277.6 um left in each slice is the
pin channel beside that stream's half of the pair.

=============  ====================  =====================================================
Column         West to east, um      Macros
=============  ====================  =====================================================
slice 0        10.08 to 719.92       west half of analysis pair 0 and synthesis pair 0
slice 1        719.92 to 1429.76     east half of analysis pair 0 and synthesis pair 0
centre         1429.76 to 1926.40    coefficient memory (R0), routing buffer (MX)
slice 2        1926.40 to 2636.24    west half of analysis pair 1 and synthesis pair 1
slice 3        2636.24 to 3346.08    east half of analysis pair 1 and synthesis pair 1
=============  ====================  =====================================================

The analysis pairs and the coefficient memory sit flush with the north
edge in R0, pins facing south, and the synthesis pairs and the routing
buffer flush with the south edge in MX, pins facing north, each memory
centred where the table puts it. Stream 0's pins lie west of its pair and
stream 1's east of it, stream 2's west of pair 1 and stream 3's east, so
each stream's 34 pins sit beside the half of the pair that holds its line.
``clk`` and ``rst_n`` sit beside the coefficient memory, and APB and test on
the west edge between the two rows. No pin lies over a macro. The pin
order table ``doc/pin_order_c0.rst`` is generated from C0's final DEF.

The power grid, the ``clk`` tree and SRAM clock offsets, the read-data
registers at their pins, the clock gates beside their registers, the
eight scan chains stitched by location, the spare clusters of section 15
with two rows in the band and the pin-channel clusters, the reach check,
the ECO stage, the kept final database and the drill all use B0's scripts,
with C0's table as their input.

19.3 Port proof against B0
--------------------------

In func mode stepping C0 is proved equal to B0 at every output port in
every ``clk`` cycle from the end of reset, for any content of the SRAM
arrays. B0 and C0 are elaborated side by side and driven by the same
inputs. Every register that both hold under one name outside the changed
SRAM wrappers is one register: C0's copy reads B0's state, and its next
state is asserted equal to B0's. The registers of the two pair wrappers and
of the routing buffer's wrapper keep their own state in each version and
are related through the macro pins. Reset never clears the arrays, so the
proof relates pins, not memory words. The macro map below gives each C0
port and the B0 ports that it stands for.

==========================================  ==========================================================
C0 macro port                               B0 macro ports
==========================================  ==========================================================
``u_analysis_pair0.u_sram`` A               ``u_analysis_line0`` A (bits 31:0), ``u_analysis_line1`` A (bits 63:32)
``u_analysis_pair1.u_sram`` A               ``u_analysis_line2`` A (bits 31:0), ``u_analysis_line3`` A (bits 63:32)
``u_synthesis_pair0.u_sram`` A              ``u_synthesis_line0`` A (bits 31:0), ``u_synthesis_line1`` A (bits 63:32)
``u_synthesis_pair1.u_sram`` A              ``u_synthesis_line2`` A (bits 31:0), ``u_synthesis_line3`` A (bits 63:32)
``u_routing_buffer.u_sram`` A (1P 256x32)   ``u_routing_buffer.u_sram`` A (write port) and B (read port) of the 2P 256x32
``u_coefficients.u_sram`` A                 ``u_coefficients.u_sram`` A
==========================================  ==========================================================

Each pin is compared only where the macro samples it, as the table below
states. ``CLK`` and ``DLY`` are equal in every cycle, and ``BIST_EN`` is low
on every port of both versions, so the other BIST pins are not compared.

==============  ==============================  ====================================  ====================
C0 pin          Pair                            Routing buffer                        Coefficients
==============  ==============================  ====================================  ====================
``A_MEN``       both lines' ``MEN``, always     B0 ``A_MEN`` or ``B_MEN``, always       B0's, always
``A_WEN``       both lines', while enabled      the enabled B0 port's                 B0's, while enabled
``A_REN``       both lines', while enabled      the enabled B0 port's                 B0's, while enabled
``A_ADDR``      both lines', while enabled      the enabled B0 port's                 B0's, while enabled
``A_DIN``       line 2k in 31:0, line 2k+1 in   the enabled B0 port's, while it       B0's, while writing
                63:32, each half while writing  writes
``A_BM``        as ``A_DIN``                    as ``A_DIN``                          as ``A_DIN``
``A_DOUT``      driven from the two lines'      driven from B0's ``B_DOUT``             driven from B0's
                read words side by side
==============  ==============================  ====================================  ====================

Three more assertions hold on B0 itself: the two lines of a pair show
equal ``MEN`` in every cycle and equal ``WEN``, ``REN`` and ``ADDR`` while
enabled, the routing buffer's ports A and B are never enabled in the same
cycle, and port A never reads. Each B0 port's read data comes from a model
that changes only on an edge with ``MEN`` and ``REN`` high, to a free word
(to the written bits on a write-through), so the argument holds for any
array content. Ten lemmas, proved with the rest, state that each pair's and
the buffer's read-data register and access flag equal their B0 images, so
that induction closes. The proof's conditions follow.

=======================  ====================================================================
Item                     Value
=======================  ====================================================================
Mode                     func: ``scan_en`` and ``test_mode`` held at 0
Reset                    ``rst_n`` low in cycles 0 to 7 (its minimum), assertions from cycle 8
Other inputs             free in every cycle, ``presetn``, ``pclk`` and later ``rst_n`` pulses included
APB slave                cut at its pins, the same RTL in both (checked), outputs free and shared
Clock gates              latch and AND model, gated registers as enabled registers on ``clk``
Registers without reset  shared ones equal at the end of the reset window, as an equivalence
                         check maps them; wrapper registers start from any value
Array content            any, the power-up content included
Depth and engines        20; k-induction (smtbmc with Yices) and PDR (ABC)
Simulation               the same miter, 1,000 cycles from reset, CONTROL start at cycle 20,
                         random data; by its end every B0 port that reads has read, and every
                         delay line and buffer port that writes has written nonzero data
=======================  ====================================================================

``make c0-proof-ci`` runs k-induction and the simulation side by side on
three threads within a 300 s wall limit, and fails on a counterexample, an
undecided task or the limit. ``make c0-proof`` runs k-induction and PDR.
Either writes its report under ``build/c0_proof``. A proof that does not
finish is reported as open, never as passed. Both engines prove it, and
k-induction closes at step 16 of 20 (run CP1).

Shift mode is not covered. C0's scan chains hold about 55 fewer flops and
12 fewer clock gates than B0's, so ``scan_out`` cannot match B0's and is
left to C0's own scan-shift bench. The proof takes the kit's behavioural
model of the macros as given (read data changes only on an enabled read)
and says nothing about their timing. The order of the routing buffer's
write and read requests in its single port, and the ``~write_enable`` term
of its read enable, change nothing that can be seen, because B0 never
enables both ports in one cycle. The proof passes with either changed,
and neither is a planted fault.

``make c0-proof-fault`` plants one fault for each correspondence, each in a
copy of one C0 file, and runs it like CI's proof. Every fault must end with
a counterexample from reset that names its own check. The solver finds
the faults that show in the clear pass within its depth of 20. The others
first show after the 256-cycle clear pass and are found by the simulation.

====================  ==========================================  ====================================
Fault                 Change                                      Check that fails first
====================  ==========================================  ====================================
pair_enable           pair ``MEN`` taken from the read term       pair ``A_MEN``
pair_write_enable     pair ``WEN`` high on reads too              pair ``A_WEN``
pair_address          pair address loaded on writes only          pair ``A_ADDR``
pair_data_low         lower halves from the other pair's streams  pair ``A_DIN`` bits 31:0
pair_data_high        upper halves from the other pair's streams  pair ``A_DIN`` bits 63:32
pair_read_swap        read data taken with the halves swapped     pair read-data lemma
synthesis_data_swap   synthesis pair 1 writes streams 3 and 2     synthesis pair 1 ``A_DIN``
                      in each other's halves
buffer_enable         buffer ``MEN`` set by writes only           buffer ``A_MEN``
buffer_port           buffer address from the other port          buffer ``A_ADDR`` against port A
buffer_read_enable    buffer ``REN`` high on writes too           buffer ``A_REN`` against port A
====================  ==========================================  ====================================

19.4 Benches
------------

C0 runs B0's locked bench unchanged, because its ports carry B0's values
in every cycle. ``make STEPPING=c0`` sets ``DESIGN_FILE`` to C0's design
description, and every bench target takes its RTL files, its bench runs
and its SRAM models from that file, so C0's runs read the 256x64 model and
no two-port model. Their results go under ``build/c0``. The bench runner
``tb/run.sh`` reads B0's design description and stays B0's, so
``make STEPPING=c0 bench`` stops with an error.

The benches below run on C0.

=======================================  ===========================================  ================================
Bench                                    Command                                      Design
=======================================  ===========================================  ================================
Sign-off bench, coverage and mutants     ``signoff run`` with ``carrier_router_c0``   RTL
                                         and ``carrier_router_c0_160``
Router testbench, every run, both        ``make STEPPING=c0 bench-sim``               RTL
grades
Flag and butterfly index faults          ``bench-fault``, ``first-index-fault``       RTL with a planted fault
Four-state reset                         ``reset-state``, ``reset-state-rtl``,        RTL, synthesized and final
                                         ``reset-state-layout``                       netlists
Missing reset clear                      ``reset-state-fault``                        RTL with a planted fault
Scan shift through C0's own chains       ``scan-shift``, ``scan-shift-fault``         final netlist and chain order
=======================================  ===========================================  ================================

Sign-off's function checks gave the figures below on C0's RTL (run B3 in
``runs/``).

========================  ====================  ====================  ===========
Figure                    137.5 MHz             160 MHz               Bar
========================  ====================  ====================  ===========
Bench runs passed         12 of 12              12 of 12              all
Sample period             40 cycles             40 cycles             40
Latency                   529 cycles            529 cycles            700
Lines covered             659 of 659 (100%)     659 of 659 (100%)     90%
Branches covered          232 of 234 (99.1%)    232 of 234 (99.1%)    90%
Mutants caught, all       28 of 30 (93.3%)      28 of 30 (93.3%)      85%
Mutants caught, control   18 of 20 (90%)        18 of 20 (90%)        70%
========================  ====================  ====================  ===========

The two branches not taken are the ``test_mode`` arms of the reset
synchronizer, which no func-mode run selects. The four surviving mutants
change no port under resets of the specified length. Two hold the
read-data register of a synthesis pair open in every cycle, and the macro
changes its read data only on an access edge, after which the register
loads in either case. ``make read-gate-proof`` proves the pair wrapper's
read data unchanged by this from the second edge of a clear on. The other
two are the request synchronizer's first stage and one sequencer register
left without reset, as in B0's own draw. Run B3 lists each with its place.

19.5 Stream port reach
----------------------

Each stream port is registered next to its pin: ``in*_tdata`` and
``in*_tvalid`` are captured in pin registers, ``in*_tready`` leaves from a
register, and ``out*_tdata``, ``out*_tvalid`` and the load of the output
register that ``out*_tready`` selects sit in the output interface
(section 6). A placement check holds every bit of every stream port of
every layout, B0's strip and compact outline and C0, to two distances:

* the register reach, the Manhattan distance from the pin's placed point
  to the centre of the farthest boundary register of the port. An input's
  boundary registers are those that its fan-out reaches through
  combinational cells and buffers, clock gates included, and an output's
  are those of its fan-in;
* the pin wire, the distance from the pin to the farthest cell on the
  pin's own net, the wire that has no cell of the block between the pin
  and the neighbour.

The limits come from the 160 MHz grade, where a port path has least room.

==========  ========  =============================================
Distance    Limit     Set by
==========  ========  =============================================
Register    1,100 um  setup of ``out*_tready`` at the slow corner
Pin wire    400 um    the timing models' hold at the fast corner
==========  ========  =============================================

The locked limits keep the neighbours' budgets at 3.3 ns into the block
and 2.9 ns out of it at both grades. At 6.25 ns with 0.22 ns of setup
uncertainty, an input therefore has 2.73 ns inside the block and an output
3.13 ns, counted from the mean clock arrival at the port registers, against
3.75 and 4.15 ns at 137.5 MHz. The tightest is ``out*_tready``, which
passes the output interface's load and credit logic before its registers.
Its fixed part is taken from the path ``out2_tready`` to
``read_pointer[3]`` of run X1 at 160 MHz and the slow corner, with the 5%
derate, as below.

================================================  ========
Item                                              ns
================================================  ========
Block's share of the input budget                 2.73
Input buffer                                      -0.22
Load and credit logic, six gates                  -0.98
Setup of the scan flop                            -0.34
Register clock ahead of the mean (half the        -0.15
tree's 0.30 ns skew bound)
Setup margin that repair keeps                    -0.20
Left for wire                                     0.84
================================================  ========

With repeaters at the slow corner, on the flow's wire estimate scaled by
1.12 (0.19 fF/um, 2.3 ohm/um), a wire costs about 0.54 ps/um with
``sg13g2_buf_8`` spaced about 600 um apart and 0.70 ps/um with
``sg13g2_buf_4`` spaced about 800 um apart. With ``sg13g2_buf_4`` and the
5% derate, 0.84 ns reaches about 1,150 um, and the limit is 1,100 um.
The other ports have more room. An output leaves 3.13 ns less the scan
flop's clock to output (0.53 ns), the output buffer into 20 fF (about
0.2 ns) and the same two reserves, about 2.0 ns or 2,700 um, and the pin
registers of ``in*_tdata`` and ``in*_tvalid`` have about 1.8 ns. Hold at
the fast corner sets no upper reach, because every stream input has a
minimum input delay of 0 ns and a longer wire only adds delay. A register
close to its pin is mended by hold repair instead.

The pin wire is bounded by the timing models. A model lumps the pin wire
into the pin's capacitance. Driven by the strongest driver that the
specification allows (``sg13g2_buf_8``, about 260 ohm at the fast corner),
a long wire's own resistance (about 1.8 ohm/um there) shields part of its
capacitance, so the chip's timer gives the driver too long a delay, which
is optimistic for hold. The error grows with the wire's resistance times
its capacitance, as the square of its length. On run X1 the 468 um pin
wire of ``out2_tready`` made its hold model 5.1 ps optimistic before the
reserve, 1.1 ps beyond the 4 ps reserve of release 1.4. Keeping the error
within those 4 ps, so that the models' 6 ps reserve keeps 2 ps in hand,
gives 468 um x (4 / 5.1)^0.5 = 414 um, and the limit is 400 um. At the
slow corner the neighbour's ``sg13g2_buf_4`` drives 400 um in about
0.13 ns with an edge of about 0.14 ns, well within the budget and the
1.0 ns transition limit.

``make port-reach`` checks the placed DEF of the layout that ``OUTLINE``
or ``STEPPING`` names, and ``make port-reach-final`` its final DEF. Each
fails on a port beyond either limit, a port with no register in its cone,
a stream pin that is missing or not placed, and a cell without a LEF. The
report gives the worst register and pin wire of each stream's input and
output interface, by direction, and the registers of every port. ``make
port-reach-fault`` moves the register of ``out0_tdata[0]``, and in a second
copy of the placed layout the cell on the net of ``in0_tvalid``, to the die
corner farthest from the pin, and each copy must fail with that port.

The table gives the worst of each final layout.

=================  ===  ===========================  ===========================  =======
Layout             Run  Register, worst              Pin wire, worst              Verdict
=================  ===  ===========================  ===========================  =======
Strip              W4   765.6 um, ``out2_tdata``     380.5 um, ``out2_tready``    pass
Compact, unguided  X1   837.1 um, ``out2_tdata``     565.4 um, ``out2_tdata``     fail
Compact, guided    X2   356.8 um, ``out2_tdata``     331.3 um, ``out3_tdata``     pass
C0, guided         CS1  436.8 um, ``in0_tvalid``     302.0 um, ``out0_tready``    pass
=================  ===  ===========================  ===========================  =======

On the strip the output interface of stream 2 lies in the east of its
slice, above synthesis line 2, up to 766 um from its pins. Its output
buffers lie within 251 um of the pins and ``out2_tready``'s input buffer
within 381 um, so both distances pass. On the compact outline of run X1
the placer took the same interface to the middle of the band, and the pin
wires of all 32 ``out2_tdata`` bits (480 to 565 um) and of ``out2_tready``
(471 um) break the pin wire limit.

The compact outline therefore guides the boundary registers of each
stream's output ports to their pins for global placement. Its own guide
table (``flow/guides_compact.txt``) gives each stream a region 200 um wide,
centred on the stream's output pins, from the south core edge to 225 um
above it, past the synthesis lines and their halos. The region holds the
43 registers that the check counts for the stream's output ports (the 32
data and the valid output registers, and the credit, read pointer,
read-word flag and output gate registers that ``out*_tready`` reaches),
and it is removed before legalization, so that legalization, repair and
the clock tree treat those registers like any other cell. The strip has no
guide table. On the compact layout of run X2, ``out2_tready``'s pin wire
is 260 um and the worst register of any stream port lies 357 um from its
pin.

The guides change the placement around them, and with it the zones of
section 15 (70 clusters on the compact outline, against 73 in run X1) and
the order of the scan chains. Two band clusters beside the routing buffer's
keep-out then had scan hops across it, and repair after the clock tree
resized their flops to ``sg13g2_sdfrbpq_2``, which took them out of their
clusters' set. Repair on the compact outline therefore leaves every spare
flop's cell as it is and buffers such a hop instead. The strip keeps the
repair of its signed-off layout.

Stepping C0 guides the boundary registers of both sides of every stream
to its pins (``flow/guides_c0.txt``), each region 200 um wide, centred on
the stream's pins, and 190 um deep from the north or south core edge,
31 um past the row of pairs and its halos. Unguided, C0's placement put
stream 2's output interface over synthesis pair 1, with 535 um of pin
wire, and ``in0_tvalid``'s input buffer 424 um from its pin. Regions as
wide as the pin channels and 225 um deep still left the input buffers of
``out0_tready`` and ``out3_tready`` at 404 and 435 um, in the regions' far
corners from their pins (record CS1). C0's repair keeps B0's strip rule
for the spare flops, and its spare count passes.

20 Stepping C1
==============

Stepping C1 is C0's successor for the hub's wideband variant, which runs
the router at 175 MHz with one sample every 40 cycles (4.375 MS/s a
stream). It keeps C0's function, ports, register map, ID (0x43485203) and
bench, and in ``func`` mode every port has C0's value in every cycle. Its
one layout takes C0's die, pin coordinates and TopMetal1 straps, so that
the chip takes it in C0's place, and it is signed off at 137.5, 160 and
175 MHz.

=========================  ==============  ==============  ==============
Item                       137.5 MHz       160 MHz         175 MHz
=========================  ==============  ==============  ==============
Configuration              carrier_router  carrier_router  carrier_router
                           _c1             _c1_160         _c1_175
``clk`` period             7.2727 ns       6.25 ns         5.714 ns
Workload power goal        55.5 mW         64.5 mW         70.6 mW
=========================  ==============  ==============  ==============

The layout is built, repaired and routed at 5.714 ns, and the two slower
grades are signed off on it. Synthesis maps at 6.25 ns, as for C0, so that
the netlist grows by no more than 2,675 um2 over C0's, the room that a
starting utilization of 52% leaves in C0's die.

20.1 Stream port reach at 175 MHz
---------------------------------

C1 is held to the two distances of section 19.5 on its placed and final
layouts. The pin wire limit stays 400 um, because it is set by the timing
models' hold at the fast corner, which does not depend on the period. The
register limit is derived again from the 175 MHz budget in the same way.
At 5.714 ns with 0.22 ns of setup uncertainty an input keeps 2.194 ns
inside the block, 0.536 ns less than at 160 MHz, while the fixed items of
the ``out*_tready`` path stay those of run X1 at the slow corner with the
5% derate. The layout keeps the tree builder's 0.30 ns skew bound and
repair's 0.20 ns setup margin at 5.714 ns, so the table below keeps both
reserves.

================================================  ========  ========
Item                                              160 MHz   175 MHz
                                                  ns        ns
================================================  ========  ========
Block's share of the input budget                 2.73      2.194
Input buffer                                      -0.22     -0.22
Load and credit logic, six gates                  -0.98     -0.98
Setup of the scan flop                            -0.34     -0.34
Register clock early, half the 0.30 ns skew       -0.15     -0.15
Setup margin that repair keeps                    -0.20     -0.20
Left for wire                                     0.84      0.304
================================================  ========  ========

At the wire cost of section 19.5 with ``sg13g2_buf_4`` and the 5% derate
(0.70 ps/um, 0.735 ps/um derated), 0.304 ns reaches about 414 um, and the
register limit of C1 is 400 um. With ``sg13g2_buf_8`` the same time would
reach about 535 um, which repair cannot be relied on to choose. The other
ports keep more room. An output has 5.714 - 2.9 - 0.22 = 2.594 ns inside
the block, which less the scan flop's clock to output, the output buffer
and the two reserves leaves about 1.5 ns (2,000 um), and the pin registers
of ``in*_tdata`` and ``in*_tvalid`` keep about 1.28 ns (1,700 um). As for
B0 and C0, the check applies the one register limit to every stream port,
so that the guides hold both sides of each stream near its pins. The
limits of each stepping are as follows.

=========  ========  ========  ==========================================
Stepping   Register  Pin wire  Set by
=========  ========  ========  ==========================================
B0, C0     1,100 um  400 um    160 MHz, section 19.5
C1         400 um    400 um    175 MHz for the register, section 19.5 for
                               the pin wire
=========  ========  ========  ==========================================

``make STEPPING=c1 port-reach`` and ``port-reach-final`` apply C1's limits,
and the report states the limits that it applied. C0's final layout of
run CS1 fails them, with seven ports beyond 400 um (``in0_tvalid`` at
436.8 um the worst).

C1's stream guides (``flow/guides_c1.txt``) keep the form of C0's and are
160 um wide and 150 um deep. A stream's 34 pins span 289 um, so in C0's
regions of 200 by 190 um a register near a far corner lay about 209 um
across and 198 um deep from the pin at the other end of the span, and C1's
first placement ended with four ports just beyond 400 um. The narrower
region stays within 80 um of the pins' centre, and at 150 um it ends
inside the pin channel, 9 um short of the row of pairs and its halos, which
bounds a guided register's reach at about 386 um before legalization. The
guided placement gives the following worst figures.

======================  ===  ==============================  ===========================  =======
Placement               Run  Register, worst                 Pin wire, worst              Verdict
======================  ===  ==============================  ===========================  =======
C0's guides, 200 x 190  N10  406.6 um, ``in0_tvalid``        391.1 um, ``in0_tvalid``     fail
C1's guides, 160 x 150  N13  357.5 um, ``out0_tdata[30]``    309.0 um, ``in0_tvalid``     pass
======================  ===  ==============================  ===========================  =======

On the final layout of run N15, made from that placement, the worst
register and pin wire are unchanged at 357.5 and 309.0 um.

20.2 Control units along the data flow
--------------------------------------

C1 places each control unit beside the units that it serves, so that no
control signal crosses the strip to reach its loads (findings FD1 to FD3 of
the design review). The outline's unit table (``flow/units_c1.txt``) names
the cells of each unit by an instance pattern and gives the unit a place.
For global placement alone, after the stream guides, the cells of each
place get a region sized from their area over a fill share, and every
region is removed before legalization, as the stream guides are. The
routing map's region also holds the unnamed logic that its registers
drive, up to the next register, because a region that held the map's
registers alone pushed its lookup and read-back multiplexers to the
region's edge, where global routing overflowed.

The rules and their limits are the following.

==========================  =======================================  ===============================  ======
Unit                        Instances                                Measure                          Limit
==========================  =======================================  ===============================  ======
Operand-kind copy, slice s  ``u_mac_array.g_slice[s].operand_kind``  share of its cells in slice s    100 %
Lane c of slice s           ``u_mac_array.g_slice[s].g_lane[c]``     share of its cells in slice s    90 %
Routing map                 ``u_routing_stage.g_entry[*]``           90th percentile distance to the  550 um
                                                                     routing buffer's pin edge
Frame sequencer             ``u_frame_sequencer``                    centroid's offset from the       248 um
                                                                     strip's middle
Register file, APB slave    ``u_register_file``, ``u_apb_slave``     90th percentile distance from    355 um
                                                                     the west core edge
==========================  =======================================  ===============================  ======

The limits follow from C1's die (section 19.2). The core runs from 10.08
to 3,346.08 um, so the strip's middle lies at x = 1,678.08 um, and the
logic band between the macro keep-outs runs from 170.12 to 687.94 um
(517.8 um). The centre column is 496.64 um wide and each slice 709.84 um.

* The map supplies the routing buffer's read address in every read slot
  and is written from the register file over a full cycle, so it belongs
  beside the buffer's pins: in the centre column, in the south half of the
  band. The buffer is placed MX with its pins facing north, and its pin
  edge lies at y = 130.12 um. The point of that area farthest from the
  middle of the pin edge lies half the column (248.3 um) to the side and
  the halo (40 um) and half the band (258.9 um) above it, 547.2 um in
  all, so the limit is 550 um.
* The sequencer's centroid must lie over the centre column, within half
  its width (248 um) of the strip's middle. Its broadcasts then reach
  either end of the strip within 1,668 + 248 = 1,916 um.
* A copy is the two registers that select the operands of its slice's two
  lanes. A register outside the slice brings back the select wire across a
  slice edge that the copy removes, so every cell of the copy must lie in
  its slice.
* A lane's 200 or so registers spread over about 200 um of its slice. At
  90 %, a lane that crosses its slice's edge by a tenth of that passes,
  and one whose bulk lies in the next slice fails.
* The register file and the APB slave stay in the west half of slice 0
  (355 um), beside the APB pins on the west edge.

A unit's cells are those whose instance names match its pattern, which
are its registers, clock gates and the cells that synthesis names after
them. Unnamed logic is not counted. A cell belongs to the first rule that
it matches, in the table's order, and lies in a slice when its centre
does. ``make STEPPING=c1 unit-place`` checks the placed DEF and
``unit-place-final`` the final DEF. Each fails on a rule beyond its limit,
a pattern that matches no cell, an unreadable table, outline table, DEF or
LEF, a cell whose master the LEF lacks, and a missing routing buffer. The
copy rules can be left out only by ``UNIT_COPIES=skip``, for a netlist
that has no copies, and the report then lists them as skipped and says so
in its verdict. ``make STEPPING=c1 unit-place-fault`` moves the map's
cells, and in a second copy of the placed layout those of lane 0 of slice
2, one slice width along the strip, and each copy must fail with that
unit.

The dense spare zones of section 15 take their units from the same table
on C1: the register file and APB slave, the map, and the sequencer, each
zone spanning its own registers. The doubled clusters therefore follow the
map and the sequencer to the centre column, and a third zone stays at the
west edge. Global routing of C1 must end with no gcell edge over its
adjusted capacity.

20.3 RTL change and proof against C0
------------------------------------

C0's operand-stage kind (``u_frame_sequencer.stage_kind[3]``) selects the
operand source of all four slices from one place, and its wire across the
strip is C0's worst path class at 5.714 ns. C1 keeps a copy of it in each
slice of the multiply array. The sequencer exports the kind one stage
earlier (``operand_kind_next``, its ``stage_kind[2]``), and each slice loads
it on every ``clk`` edge into its own ``operand_kind``, which ``reset_n``
clears to 0 as it clears ``stage_kind[3]``. Each copy therefore equals
``stage_kind[3]`` in every cycle, and only its own slice's source select
reads it. The copies lie inside ``g_slice[s]``, so each falls in its
slice's region. No other register, port or schedule changes, and no
multicycle or false path is added.

The copies are listed below. Each is 2 bits wide.

=============================================  ======================================
Register                                       Equals in every cycle
=============================================  ======================================
``u_mac_array.g_slice[0].operand_kind``        ``u_frame_sequencer.stage_kind[3]``
``u_mac_array.g_slice[1].operand_kind``        ``u_frame_sequencer.stage_kind[3]``
``u_mac_array.g_slice[2].operand_kind``        ``u_frame_sequencer.stage_kind[3]``
``u_mac_array.g_slice[3].operand_kind``        ``u_frame_sequencer.stage_kind[3]``
=============================================  ======================================

``stage_kind[3]`` stays for the later stages and for the twiddle select of
the coefficient broadcast, which has no copy and is closed by placement
and drive. The eight flops
add 504.4 um2 of scan-mapped cell area to C0's 996,138.3 um2, within the
2,675 um2 that 52% in C0's die allows, and start at 51.92% (run Q2).

In func mode C1 is proved equal to C0 at every output port in every
``clk`` cycle from the end of reset, for any content of the SRAM arrays.
C0 and C1 are elaborated side by side under the same inputs. Every
register that both hold under one name is one register: C1's copy reads
C0's state, and its next state, asynchronous load and load value included,
is asserted equal to C0's. Each ``operand_kind`` copy is related in the
same way to ``stage_kind[3]`` of C0, as the table above states. The six
macros are the same in both, and each C1 macro port is related to the
same C0 port, its pins compared where the macro samples them and its read
data taken from the same model. The conditions follow.

=======================  ====================================================================
Item                     Value
=======================  ====================================================================
Mode                     func: ``scan_en`` and ``test_mode`` held at 0
Reset                    ``rst_n`` low in cycles 0 to 7 (its minimum), assertions from cycle 8
Other inputs             free in every cycle, ``presetn``, ``pclk`` and later ``rst_n`` pulses included
APB slave                cut at its pins, the same RTL in both (checked), outputs free and shared
Clock gates              latch and AND model, gated registers as enabled registers on ``clk``
Registers without reset  equal at the end of the reset window, as an equivalence check maps them
Array content            any, the power-up content included
Depth and engines        20; k-induction (smtbmc with Yices) and PDR (ABC)
Simulation               the same miter, 1,000 cycles from reset, CONTROL start at cycle 20,
                         random data; by its end every C0 port that reads has read
=======================  ====================================================================

``make c1-proof-ci`` runs k-induction and the simulation side by side on
three threads within a 300 s wall limit, and fails on a counterexample, an
undecided task or the limit. ``make c1-proof`` runs k-induction and PDR.
Either writes its report under ``build/c1/proof``. A proof that does not
finish is reported as open, never as passed. Both engines prove it, and
k-induction closes at its first step (run Q2). With C0's proof against B0
(section 19.3) this ties C1 to B0 at the ports. Shift mode is not covered,
because C1's chains hold the eight copy flops.

``make c1-proof-fault`` plants one fault for each RTL change, each in a
copy of one C1 file, and runs it like CI's proof. Every fault must end
with a counterexample from reset that names the next-state check of a
copy. The reset fault fails in the solver. The others first show when
the kinds change after the 256-cycle clear pass and are found by the
simulation.

================  ====================================================  ===========================
Fault             Change                                                Check that fails first
================  ====================================================  ===========================
sequencer_stage   copies loaded from ``stage_kind[1]``, a stage early   slice 0 ``operand_kind``
copy_load         slice 3's copy never loads                            slice 3 ``operand_kind``
copy_reset        slice 3's copy resets to 3                            slice 3 ``operand_kind``
top_swap          kind bits swapped between sequencer and array         slice 0 ``operand_kind``
================  ====================================================  ===========================

20.4 Benches
------------

C1 runs C0's locked bench unchanged, because its ports carry C0's values
in every cycle. ``make STEPPING=c1`` sets ``DESIGN_FILE`` to C1's design
description, and every bench target takes its RTL files, its bench runs
and its SRAM models from that file, with the three files of ``rtl/c1`` in
place of the originals. Under ``STEPPING=c1`` the router bench and its flag
faults run at 5.714 ns as well as at 7.2727 and 6.25 ns, and sign-off's
function checks run the bench at all three grades. Their results go under
``build/c1``.

The benches below run on C1.

=======================================  ===========================================  ================================
Bench                                    Command                                      Design
=======================================  ===========================================  ================================
Sign-off bench at each grade, coverage   ``make STEPPING=c1 signoff-function``        RTL
and mutants at 137.5 MHz
Router testbench, every run, three       ``make STEPPING=c1 bench-sim``               RTL
grades
Flag and butterfly index faults          ``bench-fault``, ``first-index-fault``       RTL with a planted fault
Four-state reset                         ``reset-state``, ``reset-state-layout``      RTL, synthesized and final
                                                                                      netlists
Missing reset clear                      ``reset-state-fault``                        RTL with a planted fault
Pair read-data gate held open            ``read-gate-proof``,                         C0's pair wrapper, kept by C1
                                         ``read-gate-proof-fault``
Scan shift through C1's own chains       ``scan-shift``, ``scan-shift-fault``         final netlist and chain order
=======================================  ===========================================  ================================

Sign-off's function checks gave the figures below on C1's RTL (run E3).

========================  ==================  ==================  ==================  ===========
Figure                    137.5 MHz           160 MHz             175 MHz             Bar
========================  ==================  ==================  ==================  ===========
Bench runs passed         12 of 12            12 of 12            12 of 12            all
Sample period             40 cycles           40 cycles           40 cycles           40
Latency                   529 cycles          529 cycles          529 cycles          700
Lines covered             664 of 664 (100%)   -                   -                   90%
Branches covered          234 of 236 (99.2%)  -                   -                   90%
Mutants caught, all       28 of 30 (93.3%)    -                   -                   85%
Mutants caught, control   18 of 20 (90%)      -                   -                   70%
========================  ==================  ==================  ==================  ===========

The two branches not taken are the ``test_mode`` arms of the reset
synchronizer, as in C0. The draw and its four survivors are C0's
(section 19.4), each at its place in C1's files, and none lies in the
copies, whose faults the proof of section 20.3 plants. C1's layout
benches (the layout's four-state reset and the scan shift) had not run
when these figures were taken.

20.5 Hold cells
---------------

Hold repair adds its cells after the tree is built and again at global
routing, both with a margin of 0.1 ns. ``make hold-cells`` counts them on a
layout by the unit of the pins they serve and by the kind of net, scan
stitch or functional. C0 carries 1,196 more than B0's strip, 628 of them on
scan links inside the transforms. Such a link joins the flops of two words
of one transform register, because every word spans its whole register.
The sixteen word gates of a register lie within about 70 um of each other,
and where a top branch of the tree passes between them the links that
cross it see up to 0.18 ns of skew in the global-route estimate. In C0
three registers were split at the first branch level and two more at the
second, and the repair at global routing buffered 425 of their links with
601 cells.

C1 keeps C0's stitching by location. Stitching the flops of each gate
together took C1's transform stitch cells from 26 to 3 but nearly tripled
the scan link length, which costs more power in ``func`` than the cells it
saves. C1's first layout hangs every register's word gates under one
first-level branch, so the mechanism is absent there, but it rests on the
tree and not on a rule. The following table compares the steppings by unit
group, counted in run J4 on the final layouts of runs W4 and CS1 and in
run J5 on C1's layout at global routing.

==========================  =======  =======  =======
Hold cells                  B0       C0       C1
==========================  =======  =======  =======
Transforms                  109      737      26
Other scan stitches         35       66       9
Delay lines                 1,524    1,822    1,225
Stream ports and inputs     345      402      288
Register file and APB       329      414      264
Every other unit            143      240      14
Total                       2,485    3,681    1,826
Area, um2                   21,198   30,792   15,764
==========================  =======  =======  =======

Rows other than the first two count functional and shared cells alone.
``make stitch-trace`` gives, for a new layout, the shared tree depth and
the skew of every transform link as the two repairs see them.

C1's signed-off layout (run N30, record C1 against C0) carries 1,807 hold
cells (16,148 um2, 1.41% of its cell area), 94 of them on transform scan
stitches, against C0's 3,681 and 737. The 94 were not traced with ``make
stitch-trace``, so whether a tree branch splits a transform register in
that layout is not known.

20.6 Drop-in for C0
-------------------

C1 takes C0's place in the chip's floorplan, so its die, every pin and
every TopMetal1 strap must equal C0's exactly, in DEF units (1,000 to the
micron). The reference is C0's hand-off LEF from the layout of run CS1.
``scripts/footprint.py`` reads it, checks it item for item against C0's
final DEF, and writes the table ``flow/c0_footprint.txt`` (``make
STEPPING=c0 c0-footprint``), which is committed with its generator and
names both files with their md5. The table holds the following items.

=================  ===========================================  ==========================
Item               C0                                           Read from the LEF as
=================  ===========================================  ==========================
Die                3,356.16 by 858.06 um                        ``SIZE``
Signal pins        375, each with its direction, use, layer     ``PIN`` rectangles
                   and rectangle, 274 on Metal2 and 101 on
                   Metal3
Supply pins        ``VDD`` and ``VSS``, 132 TopMetal1           ``PIN`` rectangles
                   rectangles each
TopMetal1 straps   88, 44 of each net, 3.2 um wide over the     supply pin rectangles of
                   die's full height                            the die's full height
=================  ===========================================  ==========================

A DEF gives the same items from ``DIEAREA``, from ``PINS`` with each
rectangle placed and turned by its pin's point and orientation, and from
the TopMetal1 stripes of ``SPECIALNETS``. The straps on lower layers lie
under the abstract's obstructions and are not part of the footprint.

``make STEPPING=c1 drop-in`` holds C1's placed DEF to the table, and CI runs
it after placement. ``make STEPPING=c1 drop-in-final`` holds C1's final DEF
and its hand-off LEF to it and is part of sign-off, so the abstract that
the chip receives is checked as well as the layout. Each lists every
difference with its coordinates: a pin missing or added, a direction or use
changed, each rectangle found on one side only, and each strap missing or
added. Any difference fails, and so do a missing file and any line of the
table, of ``PINS``, of ``SPECIALNETS`` or of the LEF macro that cannot be
read.

``make drop-in-fault`` moves ``in0_tdata[0]`` by one Metal2 track (0.48 um)
in one copy of the placed DEF and shifts the east ``VDD`` strap by one
TopMetal1 track (2.28 um) in another, and each copy must fail with that
item alone. A copy of the table with one unreadable line must fail as
well. ``make drop-in-final-fault`` plants the same pin and strap in copies
of the hand-off LEF.

C1's first layout (C0's RTL laid out at 5.714 ns) matches C0 with no
difference on its placed DEF (run N10) and its final DEF, and so do the
guided placement of run N13 and the final DEF and hand-off LEF of run N15.
