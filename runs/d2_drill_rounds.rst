.. ==========================================================================
.. d2_drill_rounds.rst : drill splice on release 1.4's layout, run D2
.. ==========================================================================

D2: drill splice on release 1.4's layout
========================================

Run D2 built the layout of main 48241de from an empty build folder (``make
final``, 5.0 min), kept it (``make b0-keep``, kept DEF md5 bd0a9dc6507e...)
and ran ``make metal-drill metal-drill-fault metal-drill-equiv
metal-drill-equiv-fault spare-flops spare-flops-fault`` on four threads,
with the rounds of commit 2649a54.
The same failure had stopped trial U3.

1 Failure
=========

On release 1.4's layout the first two rounds each left out a spare mux
that held wiring shut in, and the third round routed but failed the
splice:

.. code-block:: text

   splice: FAIL
     u_register_file.address\[2\]: wiring on held layers changed (0 shapes gone, 2 new, first ('line', 'Metal5', 'x', 130080, 509460, 510300))
     u_register_file.address\[4\]: wiring on held layers changed (3 shapes gone, 0 new, first ('line', 'Metal5', 'y', 510300, 130080, 170400))

Both nets are extended. ``address[4]`` had a Metal5 segment at y = 510.3 um
from x = 130.08 to 170.4 um, with a Via4 at each end. After routing,
``address[2]`` had a new Via4 and Metal5 stub at (130.08, 510.3) um, and
``address[4]`` had lost the segment and its vias. The router's first
iterations (U3's route log) had a Metal5 short and a Via4 cut spacing
fault, which its last iteration no longer had. The router loads an extended net's wiring but moves it to make way for
another net, and a hole in the Metal5 and Via4 blockages is open to every
changed net, so one extended net can take another's hole.

2 Fix
=====

Two ways were tried. The first copied each extended net's Via4 and Metal5
shapes as special wiring of that net for the routing only, so that a hole
would admit its own net alone. On the scratch DEF of trial U3 the router then took
the copies as the net's wiring and dropped the net's own Via4 and Metal5
shapes. Six extended nets lost them, and Min Area faults on Metal4 were
left on those nets, so that way was not kept.

The routing rounds now splice each routed round. When the only faults
are extended nets whose held-layer wiring changed, the spares that the
patch puts on those nets are left out and the patch is mapped again, in
the way that a spare without pin access already is. The new branches then
start elsewhere. Any other fault of the splice ends the rounds, and the
splice itself is unchanged. The rounds print their reasons:

.. code-block:: text

   round 1: spare_c31_mux2_0 has no pin access, mapped again without it
   round 2: spare_c02_mux2_0 has no pin access, mapped again without it
   round 3: held wiring of u_register_file.address\[2\] changed, mapped again without spare_c31_nor2_1 spare_c32_nand2_0
   round 3: held wiring of u_register_file.address\[4\] changed, mapped again without spare_c32_nor2_1
   round 4 routed and spliced, spares left out: 5

The table compares the last round before and after the change.

=====================================  ==================  ==================
Item                                   Before (round 3)    After (round 4)
=====================================  ==================  ==================
Spare cells used                       26 and a gate tie   26 and a gate tie
Nets routed anew / extended            37 / 16             39 / 16
Held nets moved                        0                   0
Extended nets with held wiring         2                   0
changed
Router violations on changed nets      0                   0
Antenna violations                     not reached         0 nets, 0 pins
Splice                                 FAIL                PASS
Spare count                            not reached         PASS, 27 spares
=====================================  ==================  ==================

A second run from an empty ``build/metal/drill`` gave the same rounds and
the same spliced DEF (md5 68fdaa33af14...).

3 Results
=========

Each target of the drill passed on the spliced layout of round 4. The
table gives the wall time of each call.

===========================  ======  ===============================================
Target                       Time    Result
===========================  ======  ===============================================
``metal-drill``              57 s    splice PASS, spare count PASS
``metal-drill-fault``        46 s    each planted fault fails as expected
``metal-drill-equiv``        71 s    EQUIVALENT (exit 0)
``metal-drill-equiv-fault``  123 s   NOT-EQUIVALENT (exit 1), as expected
``spare-flops``              10 s    60 flops map, 6 behind a hold buffer
``spare-flops-fault``        15 s    both planted loads count the flop as used
===========================  ======  ===============================================

4 Failed or unchecked
=====================

* The drill took four of its five rounds. A larger patch on a dense area
  may run out of rounds, and the mapping then fails.
* A round that leaves spares out moves the patch's gates further from
  their loads. ``flag_read`` now sits 237.8 um from the centroid of its
  nets, which a real change would check against the 160 MHz paths. The
  drill's timing, DRC and LVS were not run.
* The new round was seen to act on this layout's real fault only. No
  planted fault drives it, because the splice that it reads keeps its own
  planted faults.
* Whether a hole can be made to admit only its own net was tried once, on
  U3's scratch DEF, and is not part of the build.
