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
``doc/interface.rst``.

2 Outline and layers
====================

The outline and layer use are given below.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     3457.92 x 884.52 um
Core                    3437.76 x 861.84 um, 10 um inside the die
Signal routing          Metal2 to Metal5
Supply pins             VDD and VSS straps on TopMetal1, 3.2 um wide
Free for the chip       TopMetal2, over the whole block
======================  ==================================================

The chip joins the block's supplies from TopMetal2 onto its TopMetal1
straps. The static IR drop limit of 3% per rail is shared between the block
and the chip grid, because their drops add.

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
to south. ``doc/pin_order.rst`` gives every pin with its layer and centre,
generated from the final DEF, and ``make views`` writes the same list as
``build/views/pin_order.csv``.

4 Clocks and constraints
========================

``clk`` runs at 137.5 MHz and ``pclk`` at 50 MHz, asynchronous to each
other. In scan shift both are driven from one 40 ns source. The block's
constraints for the two modes are ``constraints/func.sdc`` and
``constraints/shift.sdc``. Stream ports are budgeted 3.3 ns in and 2.9 ns
out of the 7.27 ns period, and APB ports 9 ns in and 8 ns out of 20 ns,
counted from the mean clock arrival at the block's registers.

5 Resets and test
=================

``rst_n`` and ``presetn`` are asynchronous and active low, and each must be
held for the minimum length that ``doc/specification.rst`` section 8 gives,
with its clock running. In ``shift`` mode ``test_mode`` is 1, the reset
synchronizers are bypassed, and eight scan chains of 1,397 or 1,398 flops
run from ``scan_in[i]`` to ``scan_out[i]``. The chain order is written by
the flow into ``build/final/scan_chains.txt``.

6 Views
=======

``make views`` builds the hand-off views from the final layout into
``build/views/`` and checks them against the DEF and the RTL. The table
lists them.

================================  ==================================================
View                              Content
================================  ==================================================
``carrier_router.gds``            routed layout, the final GDS of the flow
``carrier_router.lef``            abstract with pins, obstructions and supply straps
``carrier_router.v``              final netlist
``carrier_router.sdc``            func constraints written on the final layout
``carrier_router_<corner>.lib``   timing model at slow, typical and fast
``carrier_router_<corner>.spef``  parasitics at slow, typical and fast
================================  ==================================================

The models are in ``func`` mode and carry no derate, so the chip applies
its own on-chip variation. Each model was written in a session with only
its corner loaded. The platform has one set of extraction rules, so the
three parasitic files hold the same nominal RC, and the slow model is
somewhat more optimistic than the block's sign-off, which scales
capacitance for its corners. The netlist has no supply ports, and the
SDC's port delays refer to a register clock pin of the block's own
netlist.
