.. ==========================================================================
.. integration_c1.rst : notes for chip integration, stepping C1
.. ==========================================================================

==============================================
Integration of the router block of stepping C1
==============================================

1 Block
=======

Stepping C1 is C0's successor for the hub's wideband variant, which runs
``clk`` at 175 MHz. It is a drop-in for C0: the die, every pin and every
TopMetal1 strap are C0's, so the chip's floorplan takes C1 in C0's place
without change. Its function, ports, register map, ID (0x43485203) and
bench are C0's, and in func mode every port carries C0's value in every
cycle, so the specification and interface documents apply unchanged and
software cannot tell the two steppings apart. The grade is set by test.
C1 differs from C0 inside the die only: each multiply slice holds its own
copy of the frame sequencer's operand-stage kind register, the control
units are placed along the data flow, and the layout is built at the
175 MHz period (specification, section 20). C0 keeps its own notes
(Integration of the router block of stepping C0).

One die serves three speed grades. C1's final layout (run N24, final DEF
md5 6a5343e0, sha256 f6a18ea5) was signed off at the three grades in run
N30 on commit 9a8329e. Every figure below comes from that run, or from
the project's own checks that ran beside it on the same layout and
commit, unless another run is named. The three configurations gave
SIGNOFF PASS on their locked limits, without the release bars. The main
figures are given below.

======================  ==============================  ==============================  ==============================
Item                    137.5 MHz grade                 160 MHz grade                   175 MHz grade
======================  ==============================  ==============================  ==============================
Configuration           ``carrier_router_c1``           ``carrier_router_c1_160``       ``carrier_router_c1_175``
clk period              7.2727 ns                       6.25 ns                         5.714 ns
Sample rate per stream  3.4375 MS/s                     4.0 MS/s                        4.375 MS/s
Func constraints view   ``<configuration>_func.sdc``    ``<configuration>_func.sdc``    ``<configuration>_func.sdc``
Scan ports in func      2.182 ns                        1.875 ns                        1.714 ns
Setup, slow corner      +1.719 ns                       +0.696 ns                       +0.160 ns
Hold, fast corner       +0.055 ns                       +0.055 ns                       +0.055 ns
Workload power          54.8 mW (sign-off, goal 55.5)   63.8 mW (sign-off, goal 64.5)   69.7 mW (sign-off, goal 70.6)
Power budget            62.9 mW (macros from accesses)  73.2 mW (macros from accesses)  80.0 mW (macros from accesses)
IR drop per rail        0.066% (0.795 mV)               0.077% (0.926 mV)               0.084% (1.012 mV)
======================  ==============================  ==============================  ==============================

The worst setup path at every grade is an SRAM read, from the data output
``A_DOUT[27]`` of analysis pair 0 to its read-data register. The worst
hold path at the fast corner ends at the data input ``A_DIN[15]`` of
synthesis pair 0.

2 Outline and layers
====================

The outline and layer use are C0's and are given below. C0's outline table
is used unchanged (``flow/outline_c1.txt``), and the size is derived in
the specification, section 19.2.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     3356.16 x 858.06 um (2,879,787 um2)
Core                    3336.00 x 835.38 um, 10.08 um inside the die east
                        and west, 11.34 um north and south
Starting utilization    51.92%, 6,950 sites by 221 rows
Final utilization       57.11%
Signal routing          Metal2 to Metal5
Supply pins             VDD and VSS straps on TopMetal1
Free for the chip       TopMetal2, over the whole block
======================  ==================================================

The starting utilization counts the scan-mapped cells and the macros
against the core's 2,786,828 um2. The operand-stage copies add 8 flops and
504.4 um2 to C0's 996,138 um2 of scan-mapped cells, within the 2,675 um2
that a starting utilization of 52% leaves in C0's die (specification,
section 20.3).

3 Macros
========

The six macros are C0's, at C0's places and orientations, and none is
turned by 90 degrees. The north row holds the two analysis pairs with the
coefficient memory between them, R0 and flush with the core's north edge,
pins facing south. The south row holds the two synthesis pairs with the
routing buffer between them, MX and flush with the core's south edge, pins
facing north. Each pair holds the lines of two streams, the lower stream
in bits 31:0. The places are given below as the lower-left corner of each
macro, and the floorplan check finds each macro there on C1's placed
layout.

==========================================  ===============  ================  =======  ======  ===========
Instance                                    Macro            Size (um)         X (um)   Y (um)  Orientation
==========================================  ===============  ================  =======  ======  ===========
``u_analysis_bank.u_analysis_pair0``        1P 256x64        784.48 x 118.78   327.84   727.94  R0
``u_coefficients``                          1P 256x16        236.80 x 118.78   1559.52  727.94  R0
``u_analysis_bank.u_analysis_pair1``        1P 256x64        784.48 x 118.78   2244.00  727.94  R0
``u_synthesis_bank.u_synthesis_pair0``      1P 256x64        784.48 x 118.78   327.84   11.34   MX
``u_routing_stage.u_routing_buffer``        1P 256x32        416.64 x 118.78   1469.76  11.34   MX
``u_synthesis_bank.u_synthesis_pair1``      1P 256x64        784.48 x 118.78   2244.00  11.34   MX
==========================================  ===============  ================  =======  ======  ===========

Each SRAM sits behind its wrapper's ``u_sram`` instance, and the macro
names are RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist
and RM_IHPSG13_1P_256x16_c2_bm_bist. The six macros take 450,338 um2.

Each macro's clock arrives ahead of its wrapper's registers by an offset
taken from its own read budget, within the specification's 0 to 0.6 ns. At the slow
corner the six macros lie 0.496 to 0.559 ns ahead, and at the fast corner
0.210 to 0.235 ns. The farthest read-data register lies 49.8 um from its
data pin, within the specification's 75 um.

4 Pins
======

C1's pins are C0's, pin for pin, with the same names, directions, layers
and rectangles, so C0's pin order and the spans below hold for C1. Pins
are on Metal2 on the north and south edges and on Metal3 on the west edge.
The span of each group along its edge is given below, as the centres of
its first and last pins.

==========  ====================================================  ===========  ==================
Edge        Pins                                                  Count        Span (um)
==========  ====================================================  ===========  ==================
north       stream 0 inputs, west of analysis pair 0              34           x 24.48 to 313.44
north       stream 1 inputs, east of analysis pair 0              34           x 1126.56 to 1415.52
north       ``clk``, ``rst_n``, beside the coefficient memory     2            x 1542.24, 1547.04
north       stream 2 inputs, west of analysis pair 1              34           x 1940.64 to 2229.60
north       stream 3 inputs, east of analysis pair 1              34           x 3042.72 to 3331.68
south       stream 0 outputs, west of synthesis pair 0            34           x 24.48 to 313.44
south       stream 1 outputs, east of synthesis pair 0            34           x 1126.56 to 1415.52
south       stream 2 outputs, west of synthesis pair 1            34           x 1940.64 to 2229.60
south       stream 3 outputs, east of synthesis pair 1            34           x 3042.72 to 3331.68
west        APB, then test                                        101          y 715.26 to 142.80
==========  ====================================================  ===========  ==================

The drop-in is checked against C0's footprint table
(``flow/c0_footprint.txt``), which holds C0's die, its 375 signal pins,
the 132 TopMetal1 rectangles of each supply pin and the 88 TopMetal1
straps in DEF units, read from C0's hand-off LEF of run CS1
(specification, section 20.6). ``make STEPPING=c1 drop-in`` holds the
placed DEF to the table, and ``make STEPPING=c1 drop-in-final`` holds the
final DEF and the hand-off LEF to it. Any difference fails. C1's placed
and final DEFs of run N24 and the hand-off LEF written from them give 0
differences.

North and south orders run from west to east and the west order from
north to south, as in the strip's notes (Integration of the router block,
section 3). The document "Pin order of the router block of stepping C1"
gives every pin with its layer and centre. It is generated from C1's final
DEF by ``make STEPPING=c1 views``, which writes the same list as
``pin_order.csv``.

Each stream's boundary registers are placed near its pins by guides of
160 by 150 um. On the final layout of run N24 the farthest boundary
register lies 376.2 um from its pin (``in3_tready``) and the longest wire
from a stream pin to its first cell is 321.2 um (``out0_tready``), within
C1's limits of 400 um for both (specification, section 20.1).

5 Clocks and resets
===================

Clocks and resets are those of the strip (Integration of the router block,
section 4). ``clk`` runs at 7.2727 ns, 6.25 ns or 5.714 ns by grade,
``pclk`` at 20 ns, asynchronous to ``clk``, and both at 40 ns in scan
shift. The resets are asynchronous, active low and synchronized inside the
block, with the minimum lengths of the specification, section 8.

6 Port budgets
==============

The port budgets, their drivers, loads and uncertainties are those of the
strip (Integration of the router block, section 5). The stream and APB
budgets are the same in absolute time at every grade, and the scan ports
in func mode get 30% of the ``clk`` period, as the table in section 1
gives. Every budget counts from the mean clock arrival at the block's
registers. That arrival belongs to the layout, so C1 has its own, given
below behind the specified clock driver (``sg13g2_buf_8``) as C1's views
read it. It is the same at the three grades and agrees with run N30's
own figure within 0.5 ps. The chip's tree must deliver its own clocks to
the neighbours' registers at the same time, or add the difference to the
budgets.

=====  ========  ===========  ========
Clock  Slow ns   Typical ns   Fast ns
=====  ========  ===========  ========
clk    1.548     0.984        0.662
pclk   0.311     0.200        0.138
=====  ========  ===========  ========

C1's ``clk`` arrives 0.028, 0.031 and 0.035 ns earlier than C0's (run
CS1) at the slow, typical and fast corners, and its ``pclk`` up to
0.008 ns earlier. A chip whose tree was balanced to C0's arrival keeps
that much less time for its paths into C1's inputs and that much more for
the paths from C1's outputs, unless the tree is balanced again.

7 Supply
========

The straps are C0's. Each rail has 44 TopMetal1 straps over the full
height of the die, 3.20 um wide at a pitch of 75.60 um. The first VSS
strap spans x = 22.08 to 25.28 um and the first VDD strap x = 28.48 to
31.68 um from the die's lower left corner. The chip must feed every strap
from its TopMetal2 grid.

The static IR drop limit is 3% per rail for block and chip grid together.
Fed ideally at its TopMetal1 straps, the block drops the following at each
grade's sign-off workload power.

=====================  ===============  ===============  ===============
Item                   137.5 MHz        160 MHz          175 MHz
=====================  ===============  ===============  ===============
Workload power         54.843 mW        63.768 mW        69.722 mW
VDD drop               0.759 mV         0.883 mV         0.966 mV
VSS drop               0.795 mV         0.926 mV         1.012 mV
=====================  ===============  ===============  ===============

Sign-off prices the SRAM clock pins from the duties of their enables taken
as independent, which puts the six macros at 7.3, 8.5 and 9.3 mW at the
three grades. Priced from the accesses that the schedule makes and
Liberty's energy per access, they draw 15.4, 17.9 and 19.6 mW, the same
as C0's at the two old grades, because C1 makes C0's accesses in C0's
schedule. The chip should budget the block as follows, with sign-off's
macro figure replaced by the macros priced from their accesses and the
drop scaled to that figure.

==================================  ==============  ==============  ==============
Item                                137.5 MHz       160 MHz         175 MHz
==================================  ==============  ==============  ==============
Sign-off workload power             54.843 mW       63.768 mW       69.722 mW
Power goal of the specification     55.5 mW         64.5 mW         70.6 mW
Macros, sign-off                    7.318 mW        8.515 mW        9.313 mW
Macros, priced from their accesses  15.424 mW       17.948 mW       19.631 mW
Budget                              62.949 mW       73.201 mW       80.040 mW
VDD drop at the budget              0.871 mV        1.014 mV        1.109 mV
VSS drop at the budget              0.912 mV        1.063 mV        1.162 mV
==================================  ==============  ==============  ==============

The drop at the budget is at most 1.162 mV (0.097%) on VSS at 175 MHz, a
linear scaling of sign-off's static drop, so about 34.8 mV (2.9%) of each
rail is left to the chip's grid up to the straps. At 137.5 and 160 MHz the
budget is 0.286 and 0.333 mW under C0's. The power analysis of run N30
(Power analysis of carrier_router_c1 and carrier_router_c1_160 and
carrier_router_c1_175, commit 29f65fb) gives every group and unit.

8 Scan
======

Scan works as in the strip (Integration of the router block, section 7).
The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,409
to 1,410 flops each, 11,276 in all with the 74 spare flops among them,
plus the lockup latch in chain 0. C1 has 8 scan flops more than C0, the
operand-stage copies, and its chains are stitched by location on its own
placement, so the order of every chain differs from C0's. The order is in
the ``scan_chains.txt`` view. C1's scan shift bench passes through the
eight chains in 1,666 shift cycles on the final layout.

9 Views
=======

``make STEPPING=c1 views`` builds the hand-off views from C1's final
layout into ``build/c1/views/`` and checks them against each grade's own
sign-off run (``check_c1.rpt`` for 137.5 MHz, ``check_c1_160.rpt`` for
160 MHz and ``check_c1_175.rpt`` for 175 MHz). On commit 3490bb3 it wrote
them from run N24's layout, and every item passed against run N30 at
each grade (68 items at 137.5 MHz and 71 at each of the other two, which
add the models written at their own grade). The file names are those of
C0's views, so a chip that takes both steppings must keep them in
separate folders. The table lists each view and what it is checked
against.

=======================================  ======================================  ===============================================
View                                     Content                                 Checked against
=======================================  ======================================  ===============================================
``carrier_router.gds``                   routed layout, the final GDS            the DEF's die; sign-off's drc (main and extra
                                                                                 rules) and lvs
``carrier_router.lef``                   abstract: pins, obstructions, straps    the DEF's pins, shapes and die; the RTL's ports;
                                                                                 C0's footprint table
``carrier_router.v``                     final netlist                           the RTL's ports; audit against the cell list
``carrier_router_c1_func.sdc``           func constraints, 137.5 MHz grade       clocks 7.2727 and 20 ns; sign-off's constraints
``carrier_router_c1_160_func.sdc``       func constraints, 160 MHz grade         clocks 6.25 and 20 ns; sign-off's constraints
``carrier_router_c1_175_func.sdc``       func constraints, 175 MHz grade         clocks 5.714 and 20 ns; sign-off's constraints
``carrier_router_shift.sdc``             shift constraints, every grade          clocks 40 ns, ``test_mode`` 1; written at every
                                                                                 grade
``carrier_router_<corner>.lib``          timing model, slow, typical and fast    corner, ports, ordering; sign-off's port paths
                                                                                 at every grade
``carrier_router_<corner>.spef``         parasitics, slow, typical and fast      the RTL's ports
``pin_order.csv``                        pin order of every edge                 the final DEF (the pin order document as text)
``scan_chains.txt``                      order of every scan chain               the DEF's instances
``audit/``                               approved and excluded cells, one audit  every netlist from synthesis to the hand-off
                                         report per netlist
=======================================  ======================================  ===============================================

The views are written and checked as C0's are (Integration of the router
block of stepping C0, section 9). The timing models are written once, from
the 137.5 MHz grade's constraints, because their arcs do not depend on the
``clk`` period, and the check holds them equal to models written at the
160 and 175 MHz grades. Each model is written in a session of its own
with only its corner's libraries loaded, so the fast model carries the
fast delays. Every netlist of run N24, from synthesis to the hand-off
netlist, has no cell outside the approved list.

10 Timing models against sign-off
=================================

The models are built as the strip's are, with sign-off's 5% early and late
derates and the 6 ps reserve at every point of every table (Integration of
the router block, section 9), and are meant to be timed as they stand.
``make STEPPING=c1 views`` compares every port, for setup and hold, at
every corner and at each of the three grades, with sign-off's own timing
of that port and fails a port whose model is more optimistic than
sign-off by more than 1 ps. ``make STEPPING=c1 views-points`` repeats the
comparison at the strip's four other points of driver, edge and load.
The table gives the pessimism left in each port group, from the least to
the most of its ports, in ps, for the models of C1's layout against run
N30 at 137.5 MHz. The 160 and 175 MHz grades give +6.6 to +38.5 ps over
all groups, and no port is optimistic at any grade.

==============  ======  ============  ============  ============
Port group      Check   Slow          Typical       Fast
==============  ======  ============  ============  ============
input streams   setup   7.2 to 28.0   8.1 to 24.3   6.7 to 19.1
input streams   hold    8.8 to 24.1   9.6 to 21.9   7.5 to 17.6
output streams  setup   8.1 to 28.6   8.9 to 24.7   7.0 to 19.3
output streams  hold    8.3 to 23.5   9.2 to 21.2   7.5 to 17.3
APB             setup   7.6 to 22.0   7.7 to 19.2   6.8 to 17.0
APB             hold    8.8 to 18.4   8.2 to 17.3   6.7 to 15.5
scan            setup   7.2 to 30.0   7.7 to 25.6   6.6 to 19.9
scan            hold    9.3 to 24.6   9.7 to 22.3   7.9 to 17.7
resets          setup   27.8 to 38.5  20.2 to 25.2  15.5 to 17.7
==============  ======  ============  ============  ============

The output stream group holds the ``out*_tready`` inputs, and the input
stream group the ``in*_tready`` outputs. The resets have no hold check.

The same comparison at the four other points of driver, edge and load
gives the least and most pessimism of any port below (``make STEPPING=c1
views-points``, models of the 137.5 MHz grade against run N30 at that
grade).

=========  ================  ==========  ==============  =========  ==========  ==========
Point      Input driver      Input edge  Clock edge      Load       Least ps    Most ps
=========  ================  ==========  ==============  =========  ==========  ==========
slower     ``sg13g2_buf_1``  0.4 ns      0.5 ns at pin   80 fF      +5.5        +34.9
slowest    ``sg13g2_buf_1``  0.9 ns      0.9 ns at pin   200 fF     +5.3        +30.9
middle     ``sg13g2_buf_2``  0.2 ns      0.25 ns at pin  40 fF      +4.7        +37.6
strong     ``sg13g2_buf_8``  0 ns        0.1 ns at pin   5 fF       +5.9        +39.9
=========  ================  ==========  ==============  =========  ==========  ==========

11 Spare cells
==============

C1's layout holds 74 spare clusters (specification section 15), 1,258
cells, none of them used in run N24's layout. Two rows of 28 clusters
cover the logic band, closer together in the middle of the strip where
the routing map and the frame sequencer are placed, and 18 clusters stand
in the pin channels, 10 on the north side and 8 on the south side. No
placed logic cell lies farther from its nearest cluster than the
specification's 250 um reach, and the farthest lies 235.8 um from it. Four
spare flops drive their scan output through hold buffers and count as
free. ``scripts/spare_cells.py`` gives the table per cluster for the
layout.

12 Known weaknesses
===================

The following was found on run N24's layout, or was not checked.

* Run N30 signed off the three grades without the release bars.
* Sign-off's drc with the kit's extra rules (configuration
  ``carrier_router_c1_drc``, beside run N30) ran 862 rules on the final
  GDS with no marker, but it takes the SRAM macros as the kit's black
  boxes and does not check density.
* The 175 MHz grade has +0.160 ns of setup slack, on an SRAM read, and the
  macros' clock pins lie up to 0.559 ns ahead of their registers at the
  slow corner, against the specification's ceiling of 0.6 ns, so little
  room is left for a later change to the read paths.
* Sign-off's workload power is 54.843, 63.768 and 69.722 mW at the three
  grades, 0.657, 0.732 and 0.878 mW under the goals, and 0.285 and
  0.332 mW under C0's at 137.5 and 160 MHz (run CS1).
* The power budget of section 7 prices the macros' clock pins from their
  accesses, but it leaves out the macros' address and data pin power, and
  its IR drop is scaled from sign-off's, not analysed again.
* The rows have no Metal5 straps, as in C0. The IR figures assume every
  TopMetal1 strap held at the supply.
* C1's final layout carries 1,807 hold cells (16,148 um2, 1.41% of the
  cell area) against C0's 3,681 (run J4), 94 of them on scan stitches
  inside the transforms against C0's 737. Whether this tree keeps the word
  gates of every transform register under one first-level branch was not
  traced, and the saving rests on the tree, not on a rule (specification,
  section 20.5). ``make STEPPING=c1 hold-cells`` counted C1's final layout
  but failed as a whole, because B0's and C0's final DEFs were not in the
  build folder that it read.
* The stream port reach's pin-wire limit of 400 um rests on one measured
  point, as for C0, and C1's farthest boundary register lies 23.8 um inside
  its limit.
* Every port passes at the four points of section 10, but the pessimism
  left there is an estimate from five points, not a bound. The least is
  +4.7 ps, on the ``out0_tready`` hold arc at the typical corner at the
  middle point.
