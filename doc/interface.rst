.. ==========================================================================
.. interface.rst : ports, registers and access outcomes
.. ==========================================================================

=====================================
Carrier channelizing router interface
=====================================

1 Ports
=======

Every port is listed below. Stream ports are timed to ``clk``, APB ports to
``pclk``. Budgets count from the mean clock arrival at the block's
registers.

==================  =====  =====  =====  ============================================  ==============
Port                Dir    Width  Clock  Function                                      Budget
==================  =====  =====  =====  ============================================  ==============
clk                 in     1             core clock, 137.5 or 160 MHz
rst_n               in     1             core reset, active low, asynchronous
in0_tdata..in3      in     32     clk    input sample, I in 15:0, Q in 31:16           3.3 ns in
in0_tvalid..in3     in     1      clk    input sample valid                            3.3 ns in
in0_tready..in3     out    1      clk    input stream ready, from a register           2.9 ns out
out0_tdata..out3    out    32     clk    output sample, from the output register       2.9 ns out
out0_tvalid..out3   out    1      clk    output sample valid, from a register          2.9 ns out
out0_tready..out3   in     1      clk    output stream ready, drives the load enable   3.3 ns in
pclk                in     1             APB clock, 50 MHz, asynchronous to clk
presetn             in     1             APB reset, active low, asynchronous
psel                in     1      pclk   APB select                                    9 ns in
penable             in     1      pclk   APB enable                                    9 ns in
pwrite              in     1      pclk   APB write                                     9 ns in
paddr               in     12     pclk   APB byte address, bits 1:0 ignored            9 ns in
pwdata              in     32     pclk   APB write data                                9 ns in
prdata              out    32     pclk   APB read data                                 8 ns out
pready              out    1      pclk   APB ready                                     8 ns out
pslverr             out    1      pclk   APB error response                            8 ns out
test_mode           in     1             0 in func, 1 in shift
scan_en             in     1      clk    scan shift enable, 0 in func                  12 ns (shift)
scan_in             in     8      clk    scan chain inputs                             12 ns (shift)
scan_out            out    8      clk    scan chain outputs                            12 ns (shift)
==================  =====  =====  =====  ============================================  ==============

The streams follow AXI4-Stream. A transfer takes place in a cycle in which
``tvalid`` and ``tready`` are both high. Once ``out*_tvalid`` is high it
stays high, with ``out*_tdata`` unchanged, until the transfer. No port
accepts a transfer while the logic behind it is in reset.

2 APB access
============

The slave follows APB3. Every access has wait states, because it crosses to
the ``clk`` domain and back. With two or more idle ``pclk`` cycles before
its setup phase, a register access takes seven ``pclk`` cycles from that
phase at 137.5 MHz and six or seven at 160 and 175 MHz. A coefficient
access takes eight at 137.5 MHz and seven or eight at the faster grades.
An access that follows sooner can start up
to two ``pclk`` edges late (the specification, section 7.1). A coefficient
access refused with ``PSLVERR`` takes as long as a register access, and one
refused because the ``clk`` domain is in reset ends sooner. The slave
starts a request from any cycle in which ``PSEL`` and ``PENABLE`` are high
and the handshake is idle, so an access whose setup phase fell in an APB
reset is still served. ``PREADY`` is low while ``presetn`` is asserted.

An access completes with ``PSLVERR`` high, no effect and ``PRDATA`` of zero
when it

* addresses a location that the map below does not list,
* writes a read-only register,
* reaches the coefficient memory while the sequencer runs or clears, or
* finds the ``clk`` domain in reset.

3 Register map
==============

Addresses are byte offsets. Every register is 32 bits wide, and unused bits
read as zero and are ignored on writes.

Release 1.3 is stepping B0, which has the COMMIT_APPLIED flag in its RTL.
Release 1.2 had two steppings of the same die, A0 and the metal-only
revision A1, which added the flag. Software tells the steppings apart by
ID. In stepping A0, FLAGS bit 16 is unused and reads as zero.

===========  ============  ======  ====================================================
Offset       Name          Access  Content
===========  ============  ======  ====================================================
0x000        CONTROL       W       commands, reads as zero
0x004        STATUS        R       sequencer state
0x008        FLAGS         R/W1C   sticky stream and commit flags
0x00C        FRAME         R       period counters
0x010        ID            R       0x43485201 in A0, 0x43485202 in A1, 0x43485203 in B0
0x100-0x1FC  MAP_SHADOW    R/W     64 entries, entry ``o`` at ``0x100 + 4 o``
0x200-0x2FC  MAP_ACTIVE    R       64 entries, entry ``o`` at ``0x200 + 4 o``
0x400-0x7FC  COEF          R/W     256 entries, word ``l`` at ``0x400 + 4 l``
===========  ============  ======  ====================================================

The fields are given below. Reset values are those after ``rst_n``.

=============  =====  =================  =====  ==========================================================
Register       Bits   Field              Reset  Meaning
=============  =====  =================  =====  ==========================================================
CONTROL        0      START              0      1 starts the sequencer when it is stopped
CONTROL        1      STOP               0      1 stops it at the next period boundary
CONTROL        2      COMMIT             0      1 copies MAP_SHADOW to MAP_ACTIVE at the next boundary
STATUS         0      RUNNING            0      periods are running
STATUS         1      CLEARING           0      the clear pass is running
STATUS         2      COMMIT_PENDING     0      a commit waits for a period boundary
STATUS         3      STOP_PENDING       0      a stop waits for a period boundary
FLAGS          3:0    UNDERRUN           0      input stream ``s`` had no sample in a write slot
FLAGS          11:8   OVERRUN            0      output stream ``s`` dropped a sample at a full FIFO
FLAGS          16     COMMIT_APPLIED     0      a commit copied MAP_SHADOW to MAP_ACTIVE (A1 and B0)
FRAME          15:0   PERIOD             0      number of the current period, wraps at 65536
FRAME          31:16  COMMIT_PERIOD      0      period at whose start the last commit was applied
ID             31:0   ID                 fixed  0x43485201 in A0, 0x43485202 in A1, 0x43485203 in B0
MAP_SHADOW     5:0    SLOT               o      input slot for output slot ``o``, written by software
MAP_ACTIVE     5:0    SLOT               o      input slot in force for output slot ``o``
COEF           15:0   VALUE              none   ``h[l]`` for l below 128, ``g[l - 128]`` above
=============  =====  =================  =====  ==========================================================

The map active at the start of period ``P`` routes frame ``P - 2``, so a
commit applied at the start of period ``COMMIT_PERIOD`` takes effect from
frame ``COMMIT_PERIOD - 2``. A commit while the sequencer is stopped is
applied in the next cycle, and one during the clear pass, or written
together with START, at the start of period 0. Both record a COMMIT_PERIOD
of zero.

The boundary cycle is the last cycle of a period or of the clear pass, and
the copy is made at the clock edge that ends it. A commit pending at the
boundary at which a STOP takes effect is not copied at that boundary but in
the next cycle, with a COMMIT_PERIOD of zero. After a STOP, PERIOD holds
the last period that ran until START begins the next clear pass.

COMMIT_APPLIED is set by the clock edge that makes the copy, at the boundary
for a commit while running and in the next cycle for one while stopped. A
boundary with no commit pending leaves it unchanged. Writing 1 to bit 16
clears it, writing 0 leaves it, and ``rst_n`` clears it. Software that polls
less often than once a period can read it instead of COMMIT_PENDING to learn
that its map took effect.

START is ignored while the sequencer runs or clears. STOP is ignored while
it is stopped, so START and STOP in one write while stopped start the
sequencer. A STOP during the clear pass takes effect at its end, so
period 0 does not start. COEF reads return the value sign-extended to 32
bits.

4 Outcomes where accesses meet
==============================

The register file takes one APB request at a time, in one ``clk`` cycle. A
request is taken, in the table, in the cycle in which it executes. The
table gives the outcome wherever a request can meet another request, an
internal event or a reset on the same register or resource.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
COMMIT taken in the boundary cycle             applied at the following boundary, one period later
STOP taken in the boundary cycle               takes effect at the following boundary
MAP_SHADOW write taken in the boundary cycle   not part of the copy made at that boundary
MAP_SHADOW write while COMMIT_PENDING          included in the copy if taken before the boundary cycle
Flag set and W1C clear in one cycle            the flag stays set, COMMIT_APPLIED included
COEF access while running or clearing          PSLVERR, no effect; the sequencer's reads are unchanged
Two output slots map one input slot            allowed; both carry the carrier
Access when the ``clk`` domain is in reset     PSLVERR, no effect. The domain is in reset for every access
                                               whose setup phase begins after ``rst_n`` falls
Access in flight when ``rst_n`` asserts        may or may not take effect, whatever its response; no other
                                               register or coefficient word changes; it is never served
                                               after the reset
Access in flight when ``presetn`` asserts      may or may not take effect; if it does, with its own address
                                               and data; no other register or coefficient word changes
Access held by the master through ``presetn``  served again once the handshake is idle after the release,
                                               so a write may take effect twice
First access after ``presetn`` rises           served normally, with its request edge at the later of its own
                                               request edge and the fifth ``pclk`` edge after the rise (the
                                               sixth when the rise comes too close to the first edge)
Access after ``rst_n`` rises                   may return PSLVERR if its setup phase begins within 4 ``pclk``
                                               cycles of the rise; served normally from the fifth cycle on
Input sample missing in its write slot         zero is written, UNDERRUN of the stream is set
Output sample finds the FIFO full              the sample is dropped, OVERRUN of the stream is set
``out*_tready`` low for one or more slots      slots are kept as credit, up to eight; no sample is lost
                                               while the FIFO has room
=============================================  ================================================================

A register write takes effect at the 4th or 5th ``clk`` edge after its
request edge, the ``pclk`` edge that ends the first cycle of its access
phase, when the previous access completed at least four ``pclk`` edges
before that edge. The APB side cannot tell which of the two edges it is
(the specification, section 7.1). The table gives the outcome of a write
near a map copy, where the copy edge is the n-th ``clk`` edge after the
write's request edge.

======================  ====  ====================================================
Write                   n     Outcome
======================  ====  ====================================================
FLAGS, bit 16 set       5+    clears before the copy sets it again, so reads 1
FLAGS, bit 16 set       4     meets the set and reads 1, or follows it and reads 0
FLAGS, bit 16 set       1-3   clears after the copy has set it, so reads 0
MAP_SHADOW entry        6+    the new value is part of the copy
MAP_SHADOW entry        5     the new value may or may not be part of it
MAP_SHADOW entry        1-4   the new value waits for the next copy
======================  ====  ====================================================

Because the APB side cannot see in which ``clk`` cycle its request is taken,
a COMMIT or MAP_SHADOW write issued near a boundary takes effect at that
boundary or the next. COMMIT_PERIOD tells software which.
