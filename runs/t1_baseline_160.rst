.. ==========================================================================
.. t1_baseline_160.rst : release 1.0 layout timed at 6.25 ns
.. ==========================================================================

T1: the released layout at the 160 MHz grade's period
=====================================================

Run T1 timed the layout of release 1.0 (final DEF md5 d3517065..., the
netlist and sign-off parasitics of run C1 at the slow corner) at a ``clk``
period of 6.25 ns, without changing it. The constraints were those of this
commit: the stream budgets of 3.3 ns in and 2.9 ns out, the scan ports at
30% of the period (1.875 ns) and one transition limit of 1.0 ns. The
script ``scripts/endpoint_slack.tcl`` wrote every setup endpoint with less
than 0.3 ns of slack and every net above 1.0 ns, in ``func`` and in
``shift``, and ``scripts/endpoint_classes.py`` sorted them into classes.
Hold does not move with the period and was not timed again.

1 Margin
========

In release 1.0 the flow's global-route timing gave +0.961 ns at the slow
corner, and sign-off gave +0.778 ns on the extracted layout, a difference of
0.183 ns. The setup margin of this grade is therefore 0.20 ns: repair works
to it, and the classes below count the endpoints under it.

2 Endpoints by class
====================

The table gives, for ``func`` at the slow corner, the endpoints below the
margin, those below zero and the worst slack of each class.

============================================  =====  =======  ========
Class                                         Below  Below 0  Worst ns
============================================  =====  =======  ========
SRAM read                                     0      0        +0.215
Sequencer broadcast                           15     6        -0.245
Operand crossbar and coefficient broadcast    2      1        -0.040
Result return                                 0      0        >+0.3
Lane accumulate and multiply                  12     0        +0.007
Lane result (shift, round, saturate)          20     0        +0.121
Butterfly sums                                103    4        -0.016
Port paths (``out*_tready`` to credits)       4      1        -0.025
Scan ports in ``func``                        0      0        >+0.3
Total                                         156    12       -0.245
============================================  =====  =======  ========

The endpoints of each class and their causes are as follows.

* Sequencer broadcast. ``synthesis_input_valid`` drives the input hold
  registers of all four synthesis butterflies from one register, through
  one ``sg13g2_nand2_2`` with 1.81 ns edges (-0.245 ns at stream 3). The
  ``stage_tag`` registers feed the read-word decode of every transform
  register, whose 16:1 read multiplexers take 1,746 and 2,114 loads
  (-0.089 ns into an analysis ``read_data``).
* Operand crossbar. ``stage_kind`` selects the operand source of all
  sixteen lanes from the centre (-0.040 ns at slice 1).
* Lane accumulate. ``product_first`` clears the fed-back sum ahead of the
  carry-save row, so its fan-out to 40 multiplexers is in the loop
  (+0.007 ns at bit 39).
* Lane result. The high-gain select, the 30-bit increment and the
  saturation test run in series (+0.121 ns).
* Butterfly sums. ``update_index`` selects one of four stored sums through
  a 4:1 multiplexer, then the base select and an 18-bit add with a negated
  term follow (-0.016 ns).
* Port paths. ``out*_tready`` enters the credit update combinationally
  inside the 2.9 ns budget's complement (-0.025 ns).
* SRAM read. The routing buffer's ``B_DOUT`` to ``read_data`` is at
  +0.215 ns with the 1.0 macro clock offsets of 0.16 to 0.29 ns. The
  plan's estimate of +0.93 ns at 7.2727 ns, and so -0.09 ns here, was
  pessimistic: C1 gave +1.237 ns on this path.

In ``shift`` (40 ns) no endpoint is below the margin.

3 Nets above the transition limit
=================================

104 nets are above 1.0 ns at the slow corner. The list is the same in
``func`` and ``shift``, because a transition does not depend on the
mode's case analysis here, and the ``scan_en`` tree and the chain
stitches are all below the limit. By driver they are 21 ``sg13g2_a21oi_1``,
18 drive-1 scan flops (``routed_word``, transform ``read_data``, lane
``result``), 12 ``sg13g2_buf_1``, 22 two-input NANDs, 9 ``sg13g2_inv_1``
and 22 others. The worst five are:

=========  ======  ===================  =====
Net        ns      Driver               Loads
=========  ======  ===================  =====
_12885_    1.809   sg13g2_nand2_2       4
_12799_    1.665   sg13g2_nand2_2       3
_12865_    1.654   sg13g2_nand2_2       4
_20133_    1.611   sg13g2_a221oi_1      1
_12862_    1.609   sg13g2_nand2_2       4
=========  ======  ===================  =====

4 What follows
==============

Every class but the SRAM read and the scan ports has endpoints under the
margin, so each gets a fix at its cause: copies of the sequencer's
broadcast registers at their consumers, the lane's clear and result paths
and the butterfly's sum select restructured, the credit update computed
ahead of ``out*_tready``, the transition limit in repair, and a macro
clock offset derived from each macro's own read budget. The routing
buffer's read path keeps only 15 ps over the margin, so its offset is
derived first.
