.. ==========================================================================
.. d1_metal_drill.rst : metal-only means on B0's kept database, run D1
.. ==========================================================================

D1: metal-only means on stepping B0's kept database
===================================================

Stepping B0 carries no metal-only change, but a later stepping will be
wired from B0's spares in the same way as A1 was wired from A0's. Run D1
keeps B0's final layout in ``build/b0`` and drives the spare mapping, the
held-net routing and the splice with a drill patch on it, together with
their planted faults. The layout is the first B0 layout of the main build
(final DEF md5 e3d64f963c25...), from the RTL of commit 2e19a90. Its files
were copied into ``build/final`` and the flow results, and ``make b0-keep``
then kept them with the upstream stages marked current. D1 ran ``make
metal-drill metal-drill-fault metal-drill-equiv metal-drill-equiv-fault
spare-flops spare-flops-fault`` on commit 9ef8b9f, on four threads.

1 Drill patch
=============

``eco/drill.patch`` moves the ID from 0x43485203 to 0x43485204. It is
written from the RTL difference at the inputs of ``response_data[2:0]``.
On a load of the ID word, bits 0 and 1 take 0 and bit 2 takes the old D
of bit 0 (``~write``). The address decode, the load term and three
multiplexers take 15 spares from seven clusters at the west end. The
table gives the cells by function.

========  =====  ==============================================
Function  Cells  Use
========  =====  ==============================================
nor2      6      address decode
nand2     4      address decode, ID load
a21oi     1      load on a register word
inv       1      load
mux2      3      D inputs of read data bits 0, 1 and 2
========  =====  ==============================================

The spliced layout netlist is proved equal to a copy of the RTL whose ID
reads 0x43485204 (``make metal-drill-equiv``, EQUIVALENT in 24 s). B0's
kept netlist against the same RTL ends as a difference, with suspects on
``read_value[0]`` and ``read_value[1]`` (``make metal-drill-equiv-fault``).

2 Routing and splice
====================

The patch changes 38 nets. 25 lost a pin and are routed anew, and 13
register taps only gain a load and are extended. The scratch session holds
the other 55,100 nets, supplies included, as special wiring. The splice
now also compares every held net of the routed DEF with the scratch DEF
and fails on any net outside the patch that gained wiring. The table
gives the figures of ``make metal-drill``.

=====================================  ==================================
Item                                   D1
=====================================  ==================================
Nets routed anew / extended            25 / 13
Held nets, moved                       55,100, 0
Shapes on Via4 and above changed       0
Router violations on changed nets      0
Violations of held wiring with the     25,838, not counted (blockage
blockages                              against fixed wires)
Antenna violations of the new wiring   0 nets, 0 pins
Layers with new wiring                 Metal1 to Metal4, Via1 to Via3
Time of the target                     14 s
=====================================  ==================================

A second run from an empty ``build/metal`` gave the same spliced DEF
(md5 aef3c19fe21b...).

3 Spare flops behind hold buffers
=================================

Hold repair buffers the scan output of some spare flops. The mapping
counted such a flop as used, so A1 took its flag flop one cluster further
than needed. The mapping and the spare count now follow a flop's Q through
buffers and delay cells and count the flop as free while Q reaches one
scan input and nothing else. Using the flop adds functional loads to Q and
leaves the scan path as it is, so the chains, the flow and the hold repair
stay unchanged. The table gives the free spare flops of a patch that asks
for one flop per spare flop, mapped with the script before and after the
change.

=====================  ==========================  ==========================
Layout                 Before                      After
=====================  ==========================  ==========================
A0 (release 1.2)       52 of 58, fails at flop 53  58 of 58
B0 (D1)                55 of 58, fails at flop 56  58 of 58
=====================  ==========================  ==========================

B0's buffered spare flops are ``spare_c04_flop_0``, ``spare_c07_flop_0``
and ``spare_c49_flop_0``, the last behind two buffers. The mapping and the
spare count name the same three (``make spare-flops``).

4 Planted faults
================

Each planted fault below is made in a copy and was seen to fail for the
reason given.

=========================================================  ==============================
Fault                                                      Fails with
=========================================================  ==============================
Drill plus mux2 cells up to the 58 free mux2 spares        maps (control)
One mux2 more                                              no free mux2 spare left
Held net ``_00001_`` moved 0.48 um in the routed DEF       held net differs
First segment of ``drill_zero_9_8`` drawn on Metal5        wiring on held layers changed
A spare moved one site in the routed DEF                   COMPONENTS section changed
Short on ``drill_zero_9_8`` added to the router's report   router violation on a changed
                                                           net
Next flop's D behind ``spare_c49_flop_0``'s second buffer  no free flop left, counted used
Next flop's D on ``spare_c00_flop_0``'s Q                  no free flop left, counted used
Kept netlist against the drill's RTL                       NOT-EQUIVALENT (exit 1)
=========================================================  ==============================

The faults take 32 s, the spare flop targets 20 s and the two proofs about
two minutes, so the whole set runs in about three minutes.

5 Failed or unchecked
=====================

* The drill is not signed off. Its timing, DRC and LVS were not run, and
  ``read_bit_2`` sits on the spare mux of c01, 217 um from the centroid of
  its nets, which a real change would check against the 160 MHz paths.
* The held nets' special wiring is compared with itself before and after
  routing, not with their regular wiring in the patched DEF. The scratch
  copy of a patch odd in both directions is 5 nm wider by construction.
* On the layout of run W1 the router found no access point on
  ``spare_c32_inv_0/Y``, which held wiring shut in, and the drill stopped.
  The drill is now mapped, held and routed in rounds, and a spare that the
  router finds shut in is left out of the next mapping (record W2, section
  3). D1's figures above are from the first B0 layout, before that change.
* The targets need the routed, kept B0 database, which CI does not build,
  so they run in the whole sign-off and the release run and not in CI.
* ``b0-keep`` was not run from an empty build in D1. The upstream stages
  came from the main build of the same RTL.
