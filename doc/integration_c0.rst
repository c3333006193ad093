.. ==========================================================================
.. integration_c0.rst : notes for chip integration, stepping C0
.. ==========================================================================

==============================================
Integration of the router block of stepping C0
==============================================

1 Block
=======

Stepping C0 is the cost-down derivative of ``carrier_router`` for a
shorter strip. It sits between the same neighbours on the same edges as
B0's strip: the link deframer to the north, the converter interface to the
south, APB and test on the west edge and nothing to the east. Its
function, ports, register map, ID (0x43485203), bench and both speed
grades are B0's, and in func mode every port carries B0's value in every
cycle, so the specification and interface documents apply unchanged. Only
the memories, the wrappers that address them, the die and the figures of
the layout differ (specification, section 19). B0's strip and compact
outline keep their own notes (Integration of the router block, and
Integration of the router block in the compact outline).

One die serves both speed grades. C0's final layout (commit e9e1183, final
DEF sha256 80d098fe) was signed off at both grades in run CS1, and every
figure below comes from that run unless another is named.
Both configurations gave SIGNOFF PASS on their locked limits, without the
release bars. The main figures are given below.

======================  ===================================  ===================================
Item                    137.5 MHz grade                      160 MHz grade
======================  ===================================  ===================================
Configuration           ``carrier_router_c0``                ``carrier_router_c0_160``
clk period              7.2727 ns                            6.25 ns
Sample rate per stream  3.4375 MS/s                          4.0 MS/s
Func constraints view   ``<configuration>_func.sdc``         ``<configuration>_func.sdc``
Scan ports in func      2.182 ns                             1.875 ns
Setup, slow corner      +1.354 ns                            +0.331 ns
Hold, fast corner       +0.046 ns                            +0.046 ns
Workload power          55.1 mW (sign-off, goal 55.5)        64.1 mW (sign-off, goal 64.5)
Power budget            63.2 mW (macros from accesses)       73.5 mW (macros from accesses)
IR drop per rail        0.088% (1.060 mV)                    0.103% (1.230 mV)
======================  ===================================  ===================================

2 Outline and layers
====================

The outline and layer use are given below. The core keeps the strip's
margins to the die, and the size is derived in the specification,
section 19.2.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     3356.16 x 858.06 um (2,879,787 um2)
Core                    3336.00 x 835.38 um, 10.08 um inside the die east
                        and west, 11.34 um north and south
Starting utilization    51.90%, 6,950 sites by 221 rows
Signal routing          Metal2 to Metal5
Supply pins             VDD and VSS straps on TopMetal1
Free for the chip       TopMetal2, over the whole block
======================  ==================================================

The die is 2,879,787 um2 against 3,058,599 um2 for B0's strip, 5.8% less,
with 101.76 um less width and 26.46 um less height.

3 Macros
========

The six macros keep the kit's orientations, and none is turned by 90
degrees. The north row holds the two analysis pairs with the coefficient
memory between them, R0 and flush with the core's north edge, pins facing
south. The south row holds the two synthesis pairs with the routing buffer
between them, MX and flush with the core's south edge, pins facing north.
Each pair holds the lines of two streams, the lower stream in bits 31:0,
and spans the slices of both. The places, which come from C0's outline
table (``flow/outline_c0.txt``), are given below as the lower-left corner
of each macro.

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
and RM_IHPSG13_1P_256x16_c2_bm_bist. The six macros take 450,338 um2
against the ten macros' 520,302 um2 of B0. The routing buffer is a
single-port macro that takes B0's writes and reads through its port A.

4 Pins
======

C0 keeps B0's pin order on every edge. Only the coordinates change,
because the die is shorter and each stream's pins sit in the channel
beside the half of its pair that holds its line: stream 0 west of its
pair, stream 1 east of it, and streams 2 and 3 likewise around pair 1.
Pins are on Metal2 on the north and south edges and on Metal3 on the west
edge. The span of each group along its edge is given below, as the centres
of its first and last pins.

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

Each stream's boundary registers are placed near its pins. On run CS1's
layout the longest wire from a stream pin to its first cell is 302.0 um
(``out0_tready``) and the farthest boundary register lies 436.8 um from
its pin (``in0_tvalid``), within the specification's limits of 400 and
1,100 um (section 19.5).

North and south orders run from west to east and the west order from
north to south, as in the strip's notes (Integration of the router block,
section 3). The document "Pin order of the router block of stepping C0"
gives every pin with its layer and centre, generated from C0's final DEF,
and ``make STEPPING=c0 views`` writes the same list as ``pin_order.csv``.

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
to the layout, so C0 has its own, given below behind the specified clock
driver (``sg13g2_buf_8``) as C0's views read it. It is the same at both
grades. The chip's tree must deliver its own clocks to the neighbours'
registers at the same time, or add the difference to the budgets.

=====  ========  ===========  ========
Clock  Slow ns   Typical ns   Fast ns
=====  ========  ===========  ========
clk    1.576     1.015        0.697
pclk   0.319     0.202        0.138
=====  ========  ===========  ========

7 Supply
========

Each rail has 44 TopMetal1 straps over the full height of the die,
3.20 um wide at a pitch of 75.60 um. The first VSS strap spans x = 22.08 to
25.28 um and the first VDD strap x = 28.48 to 31.68 um from the die's lower
left corner. The chip must feed every strap from its TopMetal2 grid.

The static IR drop limit is 3% per rail for block and chip grid together.
Fed ideally at its TopMetal1 straps, the block drops at most 1.230 mV
(0.103%) on VSS at the 160 MHz grade's 64.1 mW of workload power and
1.060 mV (0.088%) on VSS at 137.5 MHz.

Sign-off prices the SRAM clock pins from the duties of their enables taken
as independent, which puts the six macros at 7.3 mW at 137.5 MHz and
8.5 mW at 160 MHz. Priced from the accesses that the schedule makes and
Liberty's energy per access, they draw 15.4 and 17.9 mW, against 16.0 and
18.6 mW for B0's ten macros (power analysis of run W4). The pairs make
half as many accesses as B0's lines, but in the kit's typical Liberty a
256x64 access costs 1.9 times a 256x32 access (49.63 against 26.01 pJ for
a read, 63.44 against 33.45 pJ for a write), so the lines save little,
and the single-port routing buffer costs what B0's two-port one did. The
chip should budget the block as follows, with sign-off's macro figure
replaced by the macros priced from their accesses and the drop scaled to
that figure.

==================================  ==============  ==============
Item                                137.5 MHz       160 MHz
==================================  ==============  ==============
Sign-off workload power             55.128 mW       64.100 mW
Power goal of the specification     55.5 mW         64.5 mW
Macros, sign-off                    7.317 mW        8.514 mW
Macros, priced from their accesses  15.424 mW       17.948 mW
Budget                              63.235 mW       73.534 mW
VDD drop at the budget              1.045 mV        1.216 mV
VSS drop at the budget              1.216 mV        1.411 mV
==================================  ==============  ==============

The drop at the budget is at most 1.411 mV (0.118%) on VSS at 160 MHz, a
linear scaling of sign-off's static drop, so about 34.6 mV (2.9%) of each
rail is left to the chip's grid up to the straps. The power analysis of
run CS1 (Power analysis of carrier_router_c0 and carrier_router_c0_160)
gives every group and unit against B0's strip.

8 Scan
======

Scan works as in the strip (Integration of the router block, section 7).
The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,408
to 1,409 flops each, the 74 spare flops among them, plus the lockup latch
in chain 0. C0 has about 55 scan flops and 12 clock gates fewer than B0,
because the pairs and the single-port buffer need fewer wrappers, so its
chains are shorter and C0 has its own scan shift bench. The order of every
chain is in the ``scan_chains.txt`` view, which differs from B0's.

9 Views
=======

``make STEPPING=c0 views`` builds the hand-off views from C0's final layout
into ``build/c0/views/`` and checks them against each grade's own sign-off
run (``check_c0.rpt`` for 137.5 MHz, ``check_c0_160.rpt`` for 160 MHz).
The file names are those of B0's views, so a chip that takes both
steppings must keep them in separate folders. The table lists each view
and what it is checked against.

=======================================  ======================================  ===============================================
View                                     Content                                 Checked against
=======================================  ======================================  ===============================================
``carrier_router.gds``                   routed layout, the final GDS            the DEF's die; sign-off's drc (main rules) and
                                                                                 lvs
``carrier_router.lef``                   abstract: pins, obstructions, straps    the DEF's pins, shapes and die; the RTL's ports
``carrier_router.v``                     final netlist                           the RTL's ports; audit against the cell list
``carrier_router_c0_func.sdc``           func constraints, 137.5 MHz grade       clocks 7.2727 and 20 ns; sign-off's constraints
``carrier_router_c0_160_func.sdc``       func constraints, 160 MHz grade         clocks 6.25 and 20 ns; sign-off's constraints
``carrier_router_shift.sdc``             shift constraints, both grades          clocks 40 ns, ``test_mode`` 1; written at both
``carrier_router_<corner>.lib``          timing model, slow, typical and fast    corner, ports, ordering; sign-off's port paths
``carrier_router_<corner>.spef``         parasitics, slow, typical and fast      the RTL's ports
``pin_order.csv``                        pin order of every edge                 the final DEF (the pin order document as text)
``scan_chains.txt``                      order of every scan chain               the DEF's instances
``audit/``                               approved and excluded cells, one audit  every netlist from synthesis to the hand-off
                                         report per netlist
=======================================  ======================================  ===============================================

The views are written and checked as the strip's are (Integration of the
router block, section 8). Each timing model is written in a session of
its own with only its corner's libraries loaded, so the fast model carries
the fast delays: its latest clock-to-output after ``clk`` is 1.408 ns
against 2.117 ns at typical and 3.405 ns at slow. Run CS1's sign-off
parasitics carry the same corner scaling of the nominal extraction
(capacitance times 1.12 at slow and 0.88 at fast) that the slow and fast
SPEF views take. Every netlist from synthesis to the hand-off has no cell
outside the approved list.

10 Timing models against sign-off
=================================

The models are built as the strip's are, with sign-off's 5% early and late
derates and the 6 ps reserve at every point of every table (Integration of
the router block, section 9), and are meant to be timed as they stand.
``make STEPPING=c0 views`` compares every port, for setup and hold, at
every corner and at each grade, with sign-off's own timing of that port
and fails a port whose model is more optimistic than sign-off by more than
1 ps. The table gives the pessimism left in each port group, from the
least to the most of its ports, in ps, for the models of C0's layout
against run CS1 at 137.5 MHz. The 160 MHz run gives +6.4 to +34.1 ps over
all groups, and no port is optimistic at either grade.

==============  ======  ============  ============  ============
Port group      Check   Slow          Typical       Fast
==============  ======  ============  ============  ============
input streams   setup   7.1 to 26.0   8.2 to 22.3   6.8 to 18.3
input streams   hold    8.3 to 22.6   9.4 to 20.2   7.6 to 16.8
output streams  setup   8.4 to 26.7   9.1 to 22.9   7.3 to 18.3
output streams  hold    8.0 to 21.7   9.2 to 19.4   7.5 to 16.4
APB             setup   6.9 to 21.9   7.3 to 18.7   6.7 to 16.0
APB             hold    8.0 to 18.0   7.9 to 16.5   6.8 to 14.7
scan            setup   6.4 to 27.6   7.3 to 23.1   6.9 to 19.1
scan            hold    8.2 to 23.3   9.7 to 21.0   7.8 to 17.1
resets          setup   27.1 to 34.1  19.7 to 23.2  15.2 to 17.1
==============  ======  ============  ============  ============

The output stream group holds the ``out*_tready`` inputs, and the input
stream group the ``in*_tready`` outputs. The resets have no hold check.

The same comparison runs at the strip's four other points of driver,
edge and load (Integration of the router block, section 9), applied to
sign-off's layout and to the model alike. The least and most pessimism of
any port at each point are given below (``make STEPPING=c0 views-points``
on C0's layout, models of the 137.5 MHz grade against run CS1 at that
grade).

=========  ================  ==========  ==============  =========  ==========  ==========
Point      Input driver      Input edge  Clock edge      Load       Least ps    Most ps
=========  ================  ==========  ==============  =========  ==========  ==========
slower     ``sg13g2_buf_1``  0.4 ns      0.5 ns at pin   80 fF      +5.6        +30.1
slowest    ``sg13g2_buf_1``  0.9 ns      0.9 ns at pin   200 fF     +3.0        +29.0
middle     ``sg13g2_buf_2``  0.2 ns      0.25 ns at pin  40 fF      +5.3        +33.4
strong     ``sg13g2_buf_8``  0 ns        0.1 ns at pin   5 fF       +4.3        +35.0
=========  ================  ==========  ==============  =========  ==========  ==========

11 Spare cells
==============

C0's layout holds 74 spare clusters (specification section 15), 1,258
cells, none of them used in run CS1's layout. Two rows of 28 clusters
cover the logic band, and 18 clusters stand in the pin channels, 10 on the
north side and 8 on the south side. No placed logic cell lies farther
from its nearest cluster than the specification's 250 um reach, and the
farthest lies 233.6 um from it. Eight spare flops drive their scan output
through hold buffers and count as free, as in B0.
``scripts/spare_cells.py`` gives the table per cluster for the layout.

12 Known weaknesses
===================

The following was found on run CS1's layout, or was not checked.

* The specification (section 19.1) takes a 256x64 access to cost within
  5% of a 256x32 access. In the kit's typical Liberty, as sign-off's power
  check reads it, a 256x64 read costs 49.63 pJ against 26.01 pJ and a
  write 63.44 pJ against 33.45 pJ, 1.9 times as much. The pairs therefore
  save only 0.6 mW at 137.5 MHz and 0.7 mW at 160 MHz of the macros priced
  from their accesses, against B0's strip (run W4).
* Sign-off's workload power is 55.128 mW at 137.5 MHz and 64.100 mW at
  160 MHz, 0.372 and 0.400 mW under the goals of 55.5 and 64.5 mW and
  within 0.002 mW of B0's strip (run W4). C0 saves die area, not power.
  Its clock network draws 0.56 and 0.66 mW more than B0's strip and its
  registers 0.37 and 0.43 mW less (power analysis of run CS1, section 14).
* Sign-off's drc with the kit's extra rules (configuration
  ``carrier_router_c0_drc``) did not run in run CS1, so the final GDS has
  been checked with the main rules only.
* The rows have no Metal5 straps, as in the strip. The IR figures assume
  every TopMetal1 strap held at the supply.
* The power budget of section 7 prices the macros' clock pins from their
  accesses, but it leaves out the macros' address and data pin power, and
  its IR drop is scaled from sign-off's, not analysed again.
* Every port passes at the four points of section 10, but the pessimism
  left there is an estimate from five points, not a bound. The least is
  +3.0 ps, on the ``out0_tvalid`` setup arc at the fast corner at the
  slowest point.
