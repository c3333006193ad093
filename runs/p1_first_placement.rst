.. ==========================================================================
.. p1_first_placement.rst : first placement on the designed floorplan
.. ==========================================================================

====================================
P1: first placement
====================================

1 Run
=====

``make place`` on commit 8f21aba took the S1 netlist through the floorplan,
the scan flop swap, macro and pin placement, the power grid and global and
detailed placement, on four threads in under a minute. Timing was read
with ``constraints/func.sdc`` at the slow corner, with scan flops, clock
gates, the 5% derate, 220 ps of setup uncertainty and ideal clocks.

2 Outline
=========

The core is sized from the scan-mapped cell area and the macros at the
starting utilization. The outline report gives the figures below.

=====================  ==========================
Item                   Value
=====================  ==========================
Flops                  11,178
Scan-mapped cells      1.0159 mm2
Macros                 0.5203 mm2
Core                   3437.76 x 861.84 um (3.99:1)
Die                    3457.92 x 884.52 um
Utilization            51.85 %
=====================  ==========================

The core is 10% wider and taller than the plan's 3,130 by 780 um, because
the cell area is 35% over the plan's 0.75 mm2 (record S1).

3 Timing
========

Setup slack is +1.142 ns and TNS is zero. The worst endpoints are the
read-data registers behind the macros, as the plan expects.

.. code-block:: text

   u_synthesis_line1.u_sram/A_DOUT[31]   5.423   5.423 ^ (macro clock to data, derated)
   rebuffer13114/X (sg13g2_buf_2)         0.153   5.575 ^
   read_data[31]/D (sg13g2_sdfrbpq_1)     0.001   5.576 ^
   clock uncertainty                     -0.220   7.053
   library setup time                    -0.335   6.718
   slack (MET)                                    1.142

The next units by worst slack are the output FIFO credit counters behind
``out*_tready`` (+1.153 ns), the other macro read registers (+1.16 to
+1.30 ns), the lanes' accumulators (+1.29 to +1.44 ns) and the butterfly
sums (+1.34 to +1.50 ns). Hold is -0.554 ns before the clock tree and hold
repair. The placed-design check found the constraints clean
(``check_setup``), the placement legal and both supplies connected.

4 Not yet checked
=================

Clock tree, routing and extracted parasitics were not part of this run, so
its slack omits clock skew, the early macro clocks and wire delay after
routing.
