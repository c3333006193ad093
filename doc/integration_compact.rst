.. ==========================================================================
.. integration_compact.rst : notes for chip integration, compact outline
.. ==========================================================================

======================================================
Integration of the router block in the compact outline
======================================================

1 Block
=======

The compact outline places ``carrier_router`` in the compact hub's slot,
which is twice as wide as it is high. The neighbours are those of the
strip and sit on the same edges, the link deframer to the north and the
converter interface to the south, with APB and test on the west edge and
nothing to the east. The block is release 1.4's stepping B0 (ID
0x43485203) laid out again from the same synthesized netlist, so its
function, ports, registers and bench are the strip's and the specification
and interface documents apply unchanged. Only the die, the macro places,
the pin coordinates and the figures of the layout differ. The outline
itself is derived in the specification, section 18.

One die serves both speed grades. The layout is the one placed again so
that each stream's output interface sits at its pins (final DEF md5
0d6461a07f2954413a9e5908f98ddbcd), and it was signed off at both grades
with the record in run X3, whose power record is in ``runs/``. Every
figure below comes from that run unless another is named. Both
configurations gave SIGNOFF PASS on their locked limits, without the
release bars. The main figures are given below.

======================  ===================================  ===================================
Item                    137.5 MHz grade                      160 MHz grade
======================  ===================================  ===================================
Configuration           ``carrier_router_compact``           ``carrier_router_compact_160``
clk period              7.2727 ns                            6.25 ns
Sample rate per stream  3.4375 MS/s                          4.0 MS/s
Func constraints view   ``<configuration>_func.sdc``         ``<configuration>_func.sdc``
Scan ports in func      2.182 ns                             1.875 ns
Setup, slow corner      +1.455 ns                            +0.432 ns
Hold, fast corner       +0.050 ns                            +0.050 ns
Workload power          54.8 mW (sign-off)                   63.7 mW (sign-off)
Power budget            63.5 mW (macros from accesses)       73.8 mW (macros from accesses)
IR drop per rail        0.057% (0.681 mV)                    0.066% (0.793 mV)
======================  ===================================  ===================================

2 Outline and layers
====================

The outline and layer use are given below. The core keeps the strip's
margins to the die.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     2437.92 x 1232.28 um (3,004,200 um2)
Core                    2417.76 x 1209.60 um, 10.08 um inside the die east
                        and west, 11.34 um north and south
Starting utilization    51.97%, 5,037 sites by 320 rows
Signal routing          Metal2 to Metal5
Supply pins             VDD and VSS straps on TopMetal1
Free for the chip       TopMetal2, over the whole block
======================  ==================================================

3 Macros
========

The ten macros keep the kit's orientations, and none is turned by 90
degrees. The north row holds the analysis lines and the coefficient memory
flush with the core's north edge, and the south row holds the synthesis
lines flush with its south edge. The routing buffer does not fit in the
south row and is centred in the logic band between the rows. With its
40 um halos it is a wall of about 783 by 217 um that only Metal4 and Metal5
cross, so a chip net cannot be expected to pass under it on the lower
layers. The places, which come from the outline's own table, are given
below as the lower-left corner of each macro.

==========================================  ======================  ============  ===============  ===========
Instance                                    Macro size (um)         X (um)        Y (um)           Orientation
==========================================  ======================  ============  ===============  ===========
``u_analysis_bank.u_analysis_line0``        416.64 x 118.78         10.08         1102.16          R0
``u_analysis_bank.u_analysis_line1``        416.64 x 118.78         535.20        1102.16          R0
``u_coefficients``                          236.80 x 118.78         1100.64       1102.16          R0
``u_analysis_bank.u_analysis_line2``        416.64 x 118.78         1486.08       1102.16          R0
``u_analysis_bank.u_analysis_line3``        416.64 x 118.78         2011.20       1102.16          R0
``u_routing_stage.u_routing_buffer``        702.83 x 136.97         867.36        548.10           MX
``u_synthesis_bank.u_synthesis_line0``      416.64 x 118.78         10.08         11.34            MX
``u_synthesis_bank.u_synthesis_line1``      416.64 x 118.78         535.20        11.34            MX
``u_synthesis_bank.u_synthesis_line2``      416.64 x 118.78         1486.08       11.34            MX
``u_synthesis_bank.u_synthesis_line3``      416.64 x 118.78         2011.20       11.34            MX
==========================================  ======================  ============  ===============  ===========

Each SRAM sits behind its wrapper's ``u_sram`` instance. The routing
buffer is mirrored, so its pins face north.

4 Pins
======

The compact outline keeps the strip's pin order on every edge. Only the
coordinates change, because each stream's pins sit in the channel beside
its own line and the edges are shorter. Pins are on Metal2 on the north
and south edges and on Metal3 on the west edge. The span of each group
along its edge is given below, as the centres of its first and last pins.

==========  ====================================================  ===========  ==================
Edge        Pins                                                  Count        Span (um)
==========  ====================================================  ===========  ==================
north       stream 0 inputs, beside analysis line 0               34           x 438.24 to 524.16
north       stream 1 inputs, beside analysis line 1               34           x 963.36 to 1049.28
north       ``clk``, ``rst_n``, beside the coefficient memory     2            x 1083.36, 1088.16
north       stream 2 inputs, beside analysis line 2               34           x 1388.64 to 1474.56
north       stream 3 inputs, beside analysis line 3               34           x 1913.76 to 1999.68
south       stream 0 outputs, beside synthesis line 0             34           x 438.24 to 524.16
south       stream 1 outputs, beside synthesis line 1             34           x 963.36 to 1049.28
south       stream 2 outputs, beside synthesis line 2             34           x 1388.64 to 1474.56
south       stream 3 outputs, beside synthesis line 3             34           x 1913.76 to 1999.68
west        APB, then test                                        101          y 1087.38 to 144.90
==========  ====================================================  ===========  ==================

North and south orders run from west to east and the west order from
north to south, as in the strip's notes (Integration of the router block,
section 3). The layout of run X3 keeps every pin of run X1 at the same
place on the same layer. The document "Pin order of the router block in the compact
outline" gives every pin with its layer and centre, generated from the
final DEF, and ``make views OUTLINE=compact`` writes the same list as
``pin_order.csv``.

5 Clocks and resets
===================

Clocks and resets are those of the strip (Integration of the router block,
section 4). ``clk`` runs at 7.2727 ns or, in the 160 MHz grade, at 6.25 ns,
``pclk`` at 20 ns, asynchronous to ``clk``, and both at 40 ns in scan
shift. The resets are asynchronous, active low and synchronized inside the
block, with the minimum lengths of the specification, section 8.

6 Port budgets
==============

The port budgets, their drivers, loads and uncertainties are those of the
strip (Integration of the router block, section 5), and every budget counts
from the mean clock arrival at the block's registers. That arrival belongs
to the layout, so the compact outline has its own, given below, behind
the specified clock driver (``sg13g2_buf_8``). It is the same at both
grades. The chip's tree must deliver its own clocks to the
neighbours' registers at the same time, or add the difference to the
budgets.

=====  ========  ===========  ========
Clock  Slow ns   Typical ns   Fast ns
=====  ========  ===========  ========
clk    1.377     0.883        0.601
pclk   0.486     0.312        0.217
=====  ========  ===========  ========

7 Supply
========

Each rail has 32 TopMetal1 straps over the full height of the die,
3.20 um wide at a pitch of 75.60 um. The first VSS strap spans x = 22.08 to
25.28 um and the first VDD strap x = 28.48 to 31.68 um from the die's lower
left corner. The chip must feed every strap from its TopMetal2 grid.

The static IR drop limit is 3% per rail for block and chip grid together.
Fed ideally at its TopMetal1 straps, the block drops at most 0.793 mV
(0.066%) on VDD at the 160 MHz grade's 63.7 mW of workload power and
0.681 mV (0.057%) on VDD at 137.5 MHz.

Sign-off prices the SRAM clock pins from the duties of their enables taken
as independent, which puts the ten macros at 7.3 mW at 137.5 MHz and
8.5 mW at 160 MHz. Priced from the accesses that the schedule makes and
Liberty's energy per access, they draw 16.0 and 18.6 mW, as in the strip,
because the netlist, bench and accesses are the same. The chip should
budget the block as follows, with sign-off's macro figure replaced by the
macros priced from their accesses and the drop scaled to that figure.

==================================  ==============  ==============
Item                                137.5 MHz       160 MHz
==================================  ==============  ==============
Sign-off workload power             54.752 mW       63.658 mW
Macros, sign-off                    7.283 mW        8.474 mW
Macros, priced from their accesses  16.019 mW       18.640 mW
Budget                              63.487 mW       73.823 mW
VDD drop at the budget              0.790 mV        0.920 mV
VSS drop at the budget              0.717 mV        0.834 mV
==================================  ==============  ==============

The drop at the budget is at most 0.920 mV (0.077%) on VDD at 160 MHz, a
linear scaling of sign-off's static drop, so about 35.1 mV (2.9%) of each
rail is left to the chip's grid up to the straps.

8 Scan
======

Scan works as in the strip (Integration of the router block, section 7).
The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,414
to 1,415 flops each, 11,319 in all with the 70 spare flops among them,
plus the lockup latch in chain 0. The order of every chain is in the ``scan_chains.txt`` view,
which differs from the strip's because the chains are stitched by
location.

9 Views
=======

``make views OUTLINE=compact`` builds the hand-off views from the final
compact layout into ``build/compact/views/`` and checks them against each
grade's own sign-off run (``check_compact.rpt`` for 137.5 MHz,
``check_compact_160.rpt`` for 160 MHz). The file names are those of the
strip's views, so a chip that takes both outlines must keep them in
separate folders. The table lists each view and what it is checked
against.

=======================================  ======================================  ===============================================
View                                     Content                                 Checked against
=======================================  ======================================  ===============================================
``carrier_router.gds``                   routed layout, the final GDS            the DEF's die; sign-off's drc (main rules) and
                                                                                 lvs
``carrier_router.lef``                   abstract: pins, obstructions, straps    the DEF's pins, shapes and die; the RTL's ports
``carrier_router.v``                     final netlist                           the RTL's ports; audit against the cell list
``carrier_router_compact_func.sdc``      func constraints, 137.5 MHz grade       clocks 7.2727 and 20 ns; sign-off's constraints
``carrier_router_compact_160_func.sdc``  func constraints, 160 MHz grade         clocks 6.25 and 20 ns; sign-off's constraints
``carrier_router_shift.sdc``             shift constraints, both grades          clocks 40 ns, ``test_mode`` 1; written at both
``carrier_router_<corner>.lib``          timing model, slow, typical and fast    corner, ports, ordering; sign-off's port paths
``carrier_router_<corner>.spef``         parasitics, slow, typical and fast      the RTL's ports
``pin_order.csv``                        pin order of every edge                 the final DEF (the pin order document as text)
``scan_chains.txt``                      order of every scan chain               the DEF's instances
``audit/``                               approved and excluded cells, one audit  every netlist from synthesis to the hand-off
                                         report per netlist
=======================================  ======================================  ===============================================

The views are written and checked as the strip's are (Integration of the
router block, section 8). Run X3's sign-off parasitics carry the same
corner scaling of the nominal extraction (capacitance times 1.12 at slow
and 0.88 at fast) that the slow and fast SPEF views take. Every netlist
from synthesis to the hand-off has no cell outside the approved list.

10 Timing models against sign-off
=================================

The models are built as the strip's are, with sign-off's 5% early and late
derates and the 6 ps reserve at every point of every table (Integration of
the router block, section 9), and are meant to be timed as they stand.
``make views OUTLINE=compact`` compares every port, for setup and hold, at
every corner and at each grade, with sign-off's own timing of that port
and fails a port whose model is more optimistic than sign-off by more than
1 ps. The table gives the pessimism left in each port group, from the
least to the most of its ports, in ps, for the models of run X3's layout
against its 137.5 MHz sign-off run. The 160 MHz run gives the same ranges,
+6.4 to +36.3 ps over all groups, and no port is optimistic at either
grade.

==============  ======  ============  ============  ============
Port group      Check   Slow          Typical       Fast
==============  ======  ============  ============  ============
input streams   setup   7.2 to 25.8   7.6 to 22.8   6.8 to 18.1
input streams   hold    8.7 to 22.3   8.8 to 20.6   7.6 to 16.6
output streams  setup   9.9 to 26.9   9.8 to 23.1   8.0 to 18.4
output streams  hold    8.2 to 20.2   8.8 to 18.8   7.4 to 15.6
APB             setup   7.2 to 18.6   6.9 to 16.5   6.4 to 14.0
APB             hold    8.1 to 15.2   7.5 to 14.0   6.7 to 12.2
scan            setup   6.9 to 29.6   7.8 to 25.0   7.0 to 18.9
scan            hold    8.8 to 22.4   8.9 to 20.4   7.6 to 16.6
resets          setup   29.8 to 36.3  21.3 to 24.2  16.1 to 17.6
==============  ======  ============  ============  ============

The output stream group holds the ``out*_tready`` inputs, and the input
stream group the ``in*_tready`` outputs. The resets have no hold check.

The same comparison runs at the strip's four other points of driver,
edge and load (Integration of the router block, section 9), applied to
sign-off's layout and to the model alike. The least and most pessimism of
any port at each point are given below (``make views OUTLINE=compact`` on
run X3's layout, models of the 137.5 MHz grade).

=========  ================  ==========  ==============  =========  ==========  ==========
Point      Input driver      Input edge  Clock edge      Load       Least ps    Most ps
=========  ================  ==========  ==============  =========  ==========  ==========
slower     ``sg13g2_buf_1``  0.4 ns      0.5 ns at pin   80 fF      +6.5        +32.2
slowest    ``sg13g2_buf_1``  0.9 ns      0.9 ns at pin   200 fF     +3.8        +28.2
middle     ``sg13g2_buf_2``  0.2 ns      0.25 ns at pin  40 fF      +6.0        +35.4
strong     ``sg13g2_buf_8``  0 ns        0.1 ns at pin   5 fF       +6.1        +37.0
=========  ================  ==========  ==============  =========  ==========  ==========

Every port passes at every point. The least pessimism is that of a
``scan_out`` setup arc at the fast corner at the slowest point
(``scan_out[6]``), of the ``in0_tvalid`` hold arc at the slower and strong
points and of the ``out3_tready`` hold arc at the middle point. On run
X1's layout the ``out2_tready`` hold arc had the least at the middle and
strong points (+0.9 ps at the strong point with the 6 ps reserve), because
its input wire was 468 um long. In run X3 that wire is 260 um (section
12), and the arc keeps +7.1 ps at the fast corner at the strong point and
+6.4 ps at the middle point. The models keep the reserve of 6 ps that was
set for X1. The chip needs no margin of its own on top of the models, but
the pessimism left at the strongest driver is an estimate from these five
points, not a bound.

11 Spare cells
==============

The compact layout holds 70 spare clusters (specification section 15),
1,190 cells, none of them used in run X3. Three rows of 20 clusters cover
the logic band, six clusters of the middle row step off the routing
buffer's keep-out (three north of it and three south), and ten stand in
the pin channels. No placed logic cell lies farther from its
nearest cluster than the specification's 250 um reach, and the farthest
lies 245.7 um from it. Seven spare flops reach their scan neighbours
through a buffer that repair inserted, and every spare and cluster gate is
free. ``scripts/spare_cells.py`` gives the table per cluster for the
layout.

12 Stream port reach
====================

Each stream's boundary registers lie near its pins. The placement check of
the specification (section 19.5) measures, for every stream port, the
register reach to the farthest register of the port and the pin wire to
the farthest cell on the pin's own net, against limits of 1,100 um and
400 um. On run X3's final layout no port exceeds either limit. The worst
port of each interface, register reach then pin wire, is given below in um.

========  ===============  ===============
Stream    Input            Output
========  ===============  ===============
0         253.7, 237.8     344.6, 266.6
1         249.4, 203.5     348.6, 245.3
2         276.7, 214.1     356.8, 260.4
3         270.7, 224.2     349.0, 331.3
========  ===============  ===============

The output interface of stream 2 was placed in the middle of the band in
run X1, up to 837.1 um from its pins with a pin wire of 565.4 um. Its
output ports' registers are now guided to their pins for global placement,
and ``out2_tready``'s pin wire is 260.4 um.

13 Known weaknesses
===================

The following was found on run X3's layout, or was not checked.

* The least pessimism of any model is +3.8 ps, a ``scan_out`` setup arc at
  the slowest point of section 10. The reserve of 6 ps that was set for
  X1's ``out2_tready`` stays and was not reviewed for X3.
* Sign-off's drc with the kit's extra rules (configuration
  ``carrier_router_compact_drc``) did not run in run X3. Release run R8
  ran it on X1's GDS and found no marker, but X3's GDS has not been
  checked with those rules.
* The rows have no Metal5 straps, as in the strip. The IR figures assume
  every TopMetal1 strap held at the supply.
* The power budget of section 7 prices the macros' clock pins from their
  accesses, but it leaves out the macros' address and data pin power, and
  its IR drop is scaled from sign-off's, not analysed again.
