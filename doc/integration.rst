.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================================
Integration of the router block
=================================

1 Block
=======

``carrier_router`` is one hard block, placed in the chip between the link
deframer to the north and the converter interface to the south. Its
function, ports and registers are those of ``doc/specification.rst`` and
``doc/interface.rst``. The figures below come from the whole sign-off run
named beside them (records in ``runs/``).

One die serves two speed grades, which differ only in the ``clk`` period.
This release is stepping B0 (all layers, ID 0x43485203), whose RTL holds
FLAGS bit 16 COMMIT_APPLIED (``doc/interface.rst``), the change that
release 1.2 carried as the metal-only stepping A1. Release 1.4 replaced
release 1.3's layout of B0 with one whose registers are clock-gated
(specification section 17). Release 1.5 adds spare clusters in the pin
channels (specification section 15) and changes nothing else in the strip.
Its function, register map, ID, outline, pins, pin order, macros and
straps are those of release 1.3, so the pin order of section 3 and the
register map of ``doc/interface.rst`` are unchanged. It was signed off at
both grades in run W4. The compact hub's outline of the same block has
notes of its own (Integration of the router block in the compact
outline).

======================  ===============================  ===============================
Item                    137.5 MHz grade                  160 MHz grade
======================  ===============================  ===============================
Configuration           ``carrier_router``               ``carrier_router_160``
clk period              7.2727 ns                        6.25 ns
Sample rate per stream  3.4375 MS/s                      4.0 MS/s
Func constraints view   ``<configuration>_func.sdc``     ``<configuration>_func.sdc``
Scan ports in func      2.182 ns                         1.875 ns
Setup, slow corner      +1.456 ns                        +0.433 ns
Hold, fast corner       +0.035 ns                        +0.035 ns
Workload power          55.1 mW (sign-off)               64.1 mW (sign-off)
Power budget            63.9 mW (macros from accesses)   74.3 mW (macros from accesses)
IR drop per rail        0.057% (0.684 mV)                0.066% (0.795 mV)
======================  ===============================  ===============================

2 Outline and layers
====================

The outline and layer use are given below.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     3457.92 x 884.52 um (3,058,599 um2)
Core                    3437.76 x 861.84 um, 10 um inside the die
Signal routing          Metal2 to Metal5
Supply pins             VDD and VSS straps on TopMetal1
Free for the chip       TopMetal2, over the whole block
======================  ==================================================

3 Pins
======

Pins are on Metal2 (north and south edges) and Metal3 (west edge), 0.2 um
wide, placed by the table in ``flow/pins.tcl``. The order along each edge
is given below.

========  ==========================================================================
Edge      Pins, in order
========  ==========================================================================
north     ``in0_tvalid``, ``in0_tready``, ``in0_tdata[0:31]`` beside analysis line 0;
          the same for stream 1; ``clk``, ``rst_n`` beside the coefficient memory;
          ``in2_tdata[31:0]``, ``in2_tready``, ``in2_tvalid``; the same for stream 3
south     ``out0_tvalid``, ``out0_tready``, ``out0_tdata[0:31]``; the same for stream 1;
          ``out2_tdata[31:0]``, ``out2_tready``, ``out2_tvalid``; the same for stream 3
west      ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pready``,
          ``pslverr``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``,
          ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
========  ==========================================================================

North and south orders run from west to east, and the west order from north
to south. The north edge faces the link deframer and the south edge the
converter interface. ``doc/pin_order.rst`` gives every pin with its layer
and centre, generated from the final DEF, and ``make views`` writes the
same list as ``pin_order.csv``.

4 Clocks and resets
===================

``clk`` runs at 137.5 MHz (7.2727 ns) or, in the 160 MHz grade, at 6.25 ns,
and ``pclk`` at 50 MHz (20 ns),
asynchronous to each other. In scan shift both run at 25 MHz (40 ns). Each
clock has its own tree inside the block. Sign-off timed every input with a
``sg13g2_buf_4`` driver (``clk`` and ``pclk`` with ``sg13g2_buf_8``) and
every output with a 20 fF load, with 220 ps of setup and 50 ps of hold
uncertainty on both clocks.

``rst_n`` and ``presetn`` are asynchronous and active low. Both are
synchronized inside the block, so the chip can assert and release them at
any time. ``rst_n`` must be held for at least 8 ``clk`` cycles and 4
``pclk`` cycles, whichever is longer, with ``clk`` running; ``presetn``
for at least 4 ``pclk`` cycles (specification section 8). In ``test_mode``
the synchronizers are bypassed and both resets reach the flops from the
ports.

5 Port budgets
==============

Every port budget counts from the mean clock arrival at the block's
registers, which the view SDC expresses as a reference pin of the block's
netlist. The table gives the budgets, which the chip's own paths to and
from the block must meet.

===================================================  ==========  ==========  ===========
Ports                                                Clock       Input ns    Output ns
===================================================  ==========  ==========  ===========
``in*_tdata``, ``in*_tvalid``, ``out*_tready``       clk         3.3         -
``out*_tdata``, ``out*_tvalid``, ``in*_tready``      clk         -           2.9
``psel``, ``penable``, ``pwrite``, ``paddr``,        pclk        9.0         -
``pwdata``
``prdata``, ``pready``, ``pslverr``                  pclk        -           8.0
``test_mode``, ``scan_en``, ``scan_in``,             clk         2.182       2.182
``scan_out`` (func, 137.5 MHz)
the same (func, 160 MHz)                             clk         1.875       1.875
every port in ``shift``                              clk, pclk   12.0        12.0
===================================================  ==========  ==========  ===========

Hold budgets are 0 ns on every port. The stream budgets are the same in
absolute time at both grades. The mean clock arrival from the clock port
to the registers behind the specified clock driver (``sg13g2_buf_8``), on
run W4's layout as release run R8's views read it (the same at both
grades), is the following. The chip's tree must
deliver its own clocks to the neighbours' registers at the same time, or
add the difference to the budgets above.

=====  ========  ===========  ========
Clock  Slow ns   Typical ns   Fast ns
=====  ========  ===========  ========
clk    1.610     1.031        0.701
pclk   0.392     0.251        0.175
=====  ========  ===========  ========

6 Supply
========

Each rail has 46 TopMetal1 straps over the full height of the die, 3.20 um
wide at a pitch of 75.60 um. The first VSS strap spans x = 22.08 to
25.28 um and the first VDD strap x = 28.48 to 31.68 um from the die's lower
left corner. The chip must feed every strap from its TopMetal2 grid.

The static IR drop limit is 3% per rail for block and chip grid together.
Fed ideally at its TopMetal1 straps, the block drops 0.795 mV (0.066%) at
the 160 MHz grade's 64.1 mW of workload power and 0.684 mV (0.057%) at
137.5 MHz (run W4), both on VSS.

Sign-off prices each SRAM's clock pin from the duties of its enables taken
as independent, which puts the ten macros at 7.3 mW at 137.5 MHz and
8.5 mW at 160 MHz. Priced from the accesses that the schedule makes and
Liberty's energy per access they draw 16.0 and 18.6 mW (power record of
run W4). The chip should budget the block at 63.9 mW at 137.5 MHz and
74.3 mW at 160 MHz, sign-off's figure with the macros priced from their
accesses. Scaled to that figure the drop is at most 0.921 mV (0.077%) on
VSS at 160 MHz, a linear scaling of sign-off's static drop, so about
35.1 mV (2.9%) of each rail is left to the chip's grid up to the straps.

7 Scan
======

Scan is entered with ``test_mode`` = 1, which bypasses the reset
synchronizers. ``scan_en`` = 1 shifts and 0 captures. Both clocks are
driven from one 40 ns source in shift. There are eight chains, from
``scan_in[i]`` to ``scan_out[i]``, of 1,415 to 1,416 flops, the 78 spare
flops among them, plus the lockup latch in chain 0. Chain 0 starts with
the ``pclk`` flops, followed by a lockup latch (``sg13g2_dllrq_1``,
open while ``pclk`` is low) and then ``clk`` flops. The order of every
chain is in the ``scan_chains.txt`` view. The clock gates take ``scan_en``
as their test enable, so every flop shifts.

8 Views
=======

``make views`` builds the hand-off views from the final layout into
``build/views/`` and checks them against each grade's own sign-off run
(``check.rpt`` for 137.5 MHz, ``check_160.rpt`` for 160 MHz). ``make
release`` builds them from a clean checkout after both sign-off runs. The
table lists each view and what it is checked against.

===================================  ======================================  ===============================================
View                                 Content                                 Checked against
===================================  ======================================  ===============================================
``carrier_router.gds``               routed layout, the final GDS            the DEF's die; sign-off's drc (main and extra
                                                                             rules, section 11) and lvs
``carrier_router.lef``               abstract: pins, obstructions, straps    the DEF's pins, shapes and die; the RTL's ports
``carrier_router.v``                 final netlist                           the RTL's ports; audit against the cell list
``carrier_router_func.sdc``          func constraints, 137.5 MHz grade       clocks 7.2727 and 20 ns; sign-off's constraints
``carrier_router_160_func.sdc``      func constraints, 160 MHz grade         clocks 6.25 and 20 ns; sign-off's constraints
``carrier_router_shift.sdc``         shift constraints, both grades          clocks 40 ns, ``test_mode`` 1; written at both
``carrier_router_<corner>.lib``      timing model, slow, typical and fast    corner, ports, ordering; sign-off's port paths
``carrier_router_<corner>.spef``     parasitics, slow, typical and fast      the RTL's ports
``pin_order.csv``                    pin order of every edge                 the final DEF (``doc/pin_order.rst`` as text)
``scan_chains.txt``                  order of every scan chain               the DEF's instances
``audit/``                           approved and excluded cells, one audit  every netlist from synthesis to the hand-off
                                     report per netlist
===================================  ======================================  ===============================================

The slow SPEF carries the nominal extraction with capacitance times 1.12,
the fast one times 0.88 and the typical one the nominal, as sign-off's
corners do. Each timing model is written in ``func`` mode from its own
corner's SPEF, in a session with only that corner loaded, and from
constraints without driving cells. One set of models serves both grades,
because their arcs do not depend on the ``clk`` period. The check writes
them again from the 160 MHz constraints and holds the two sets equal. The
netlist has no supply ports.

9 Timing models against sign-off
================================

Each timing model is meant to be timed as it stands, without a derate of
the chip's own on its arcs and without extra margin. Its arcs carry
sign-off's 5% early and late derates at every point of every table, so that
no port's model is more optimistic than sign-off's timing of that port. The
chip's derates apply to the chip's cells and wires, and the block instance
is left out of them (``set_timing_derate -cell_delay 1.0`` on the instance,
early and late). Each point of a table moves as follows, at that point's
own clock slew, input slew or load.

==================  ==========================================================
Arc                 What the point carries beyond the path without derates
==================  ==========================================================
Setup check         data late and capture clock early, plus 5% of the mean
                    clock arrival at the registers behind the specified
                    clock driver, plus the clock pin correction
Hold check          data early and capture clock late, plus 5% of that mean
                    arrival
Clock to output,    the whole arc times 1.05, less 5% of the mean arrival
late                without the driver
Clock to output,    the whole arc times 0.95, plus 5% of the mean arrival
early               without the driver, less the clock pin correction
Every table         what linear interpolation between its points can miss,
                    on the unsafe side, and a reserve of 6 ps
==================  ==========================================================

The 5% of the mean arrival is the derate that sign-off puts on the port
budgets' reference, which it counts late where the reference launches and
early where it captures. The clock pin correction covers the chip's driver
seen as a lumped load on the clock pin, which places the clock later than
the routed layout does behind the specified driver (``sg13g2_buf_8``): it
is 14.6 ps on ``clk`` and 6.3 ps on ``pclk`` at the slow corner, 13.2 and
4.9 ps at typical, and 9.1 and 3.5 ps at fast. The setup arcs of
``rst_n``, ``presetn`` and the ports captured across ``clk`` and ``pclk``
hold no clock latency, because their constraints ignore it, and those of
``rst_n`` and ``presetn`` also cover their paths to pins that case analysis
blocks.

``make views`` compares every port, for setup and hold, at every corner and
at each grade, with sign-off's own timing of that port: sign-off's netlist,
parasitics and constraints as read, timed again and held to every port
slack that sign-off's timing facts give, to 0.1 ps. A port whose model is
more optimistic than sign-off by more than 1 ps fails. The table gives the
pessimism left in each port group, from the least to the most of its ports,
in ps (models of release run R8 on run W4's layout, against its
137.5 MHz sign-off run; the 160 MHz run gives +5.9 to +41.6 ps over all
groups). No port is optimistic.

==============  ======  ============  ============  ============
Port group      Check   Slow          Typical       Fast
==============  ======  ============  ============  ============
input streams   setup   6.4 to 28.2   8.6 to 23.7   6.9 to 19.2
input streams   hold    8.3 to 24.5   10.3 to 21.2  7.9 to 17.6
output streams  setup   9.8 to 29.2   10.8 to 24.4  8.6 to 19.5
output streams  hold    8.0 to 21.5   10.0 to 19.3  7.9 to 16.3
APB             setup   6.7 to 14.8   6.5 to 13.5   6.2 to 11.9
APB             hold    7.3 to 12.0   6.9 to 11.4   6.3 to 10.2
scan            setup   5.9 to 29.8   8.4 to 24.7   6.9 to 19.9
scan            hold    8.4 to 24.9   10.1 to 21.4  8.1 to 17.5
resets          setup   29.4 to 41.6  21.4 to 26.5  16.2 to 18.6
==============  ======  ============  ============  ============

The output stream group holds the ``out*_tready`` inputs, and the input
stream group the ``in*_tready`` outputs. The resets have no hold check.

The same comparison runs at four other points, each applied to sign-off's
layout and to the model alike, which the table lists. Before the reserve
was added, ``out*_tready`` holds were up to 1.6 ps and the setup of
``prdata[31]`` 2.9 ps optimistic at some of them on release 1.3's layout.
With a 3 ps reserve, one ``out3_tready`` setup was still 0.6 ps optimistic
at the fast corner at the slowest point on release 1.4's layout (run R6),
and with 4 ps the compact outline's ``out2_tready`` hold was 1.1 ps
optimistic at the strong point (run X1), so the reserve is now 6 ps. With
it, the least pessimism of any port of the strip at any point is +3.5 ps
and the most 42.9 ps (``make views-points`` in release run R8).

=========  ================  ==========  ==============  =========
Point      Input driver      Input edge  Clock edge      Load
=========  ================  ==========  ==============  =========
slower     ``sg13g2_buf_1``  0.4 ns      0.5 ns at pin   80 fF
slowest    ``sg13g2_buf_1``  0.9 ns      0.9 ns at pin   200 fF
middle     ``sg13g2_buf_2``  0.2 ns      0.25 ns at pin  40 fF
strong     ``sg13g2_buf_8``  0 ns        0.1 ns at pin   5 fF
=========  ================  ==========  ==============  =========

The specified clock driver gives an edge of 0.083 ns at the clock pin. A
sharper edge, 0.05 ns at the pin (the same check with ``--clock-slew
0.05``, run by hand with the models of 962ae4b on run R6's layout, with
the reserve of 4 ps), left every port at least +0.9 ps pessimistic, and
was not run again with 6 ps. The reserve and the interpolation guard are estimates from
these points and the tables' own bends, not a proven bound. A chip that
drives a clock through a weaker buffer than the specified one pays 5% of
that buffer's extra delay on the port budgets' reference, on the chip's
own clock path.

10 Known weaknesses
===================

* The design has 38,948 cells at synthesis, 18% over the planned 33,000
  (records S1 and T2), within the specification's cell limit.
* The rows have no Metal5 straps (specification section 11). The IR figure
  assumes every TopMetal1 strap held at the supply.
* Sign-off's power figure prices the SRAM clock pins low (section 6). The
  budget figure there prices them from their accesses, but it still
  leaves out the macros' address and data pin power, and its IR drop is
  scaled from sign-off's, not analysed again.

11 DRC decks
============

Sign-off's drc runs the kit's main rules in every sign-off run. A release
of this size leaves the kit's extra rules out, so the configuration
``carrier_router_drc`` runs sign-off's drc with the extra rules alone, on
the same final GDS, beside the two grades' runs of the release. The kit
takes no waiver, and both decks must give no marker. The table gives the
runs.

==========================  ===================  ============================
Deck                        Markers              Run
==========================  ===================  ============================
Main rules, both grades     0                    R8 (``--release``), W4
Extra rules                 0                    R8 (same GDS)
==========================  ===================  ============================

Density was not checked by either deck.

12 Spare cells and later metal-only steppings
=============================================

B0 holds 78 spare clusters (specification section 15), 1,326 cells, none
of them used, 60 in the logic band and 18 in the pin channels, so that no
logic cell lies more than 250 um from a cluster (225.8 um at most). Each cluster holds two NAND2, two NOR2, one each of AOI21,
OAI21, MUX2, XOR2, inverter, buffer and delay cell, two antenna diodes, a
scan flop with its own clock gate, and a tie pair. The gate's enable is
the flop's own output, which the core reset clears, and a change that
uses the flop ties the enable high from the cluster's tie-high. Every
spare is free in the final layout (run W4), including the eight spare
flops whose scan output passes a hold buffer, because a spare flop counts as
free while its Q reaches only the next scan input and its own gate.
``scripts/spare_cells.py`` gives the table per cluster for any layout.

B0's final database is kept in ``build/b0/`` (database, DEF, GDS, netlist,
SPEF, SDC, scan chain order and spare list) as the start of a later
metal-only stepping. ``make metal-drill`` maps a drill patch (ID
0x43485204) onto the kept layout's spares, routes its nets on Metal1 to
Metal4 with every other net held, and splices the wiring in, so that
Via4 and the layers above keep B0's masks. In run W1 the router found one
spare inverter output shut in by held wiring, and on release 1.4's layout
it moved one extended net's Metal5 wire to make way for another (record
D2). On release 1.5's layout the drill spliced in its first round. The patch is mapped, routed and spliced in rounds, and after such a
round it is mapped again without the spare that was shut in, or without
the patch's spares on the net whose held wiring moved. A later change
should therefore expect a few spares near dense wiring to be unusable
(records D1 and D2).
