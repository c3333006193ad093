.. ==========================================================================
.. h2_transform_guides.rst : transform guides judged at placement
.. ==========================================================================

J0 to J3: transform guides judged at placement, not taken
=========================================================

1 Runs
======

Run W2's placement puts the four analysis transforms in the south half of
the logic band and the four synthesis transforms in the north half, both
between slice 1 and slice 2, away from the macro row of their own bank's
delay lines. Runs J0 to J3 asked whether guiding each bank towards its own
row saves power without costing timing or routability.

The placer holds every region as a fence, whatever its type, so a guide
here is a region that holds during global placement alone.
``flow/transform_guides.tcl`` makes the regions before global placement and
``flow/transform_guides_release.tcl`` removes them before legalization, so
repair, the spares, the clock gate placement and the clock tree treat
every cell alike. Each guide lies on the edge of the logic band beside its
bank's macro row (the band runs from 188.3 to 714.4 um), and it is as tall
as its cells' area divided by the fill and the guide's width. A
transform's cells are its named cells and the unnamed cells whose fan-out
cone reaches it first, as in ``flow/slice_regions.tcl``. About 2,600 cells
and 66,000 um2 fall to each transform.

Four placements ran with ``make place`` at 4 threads, each with ``build``
pointed at a folder of its own (``g0`` to ``g3``), with the clock gate
placement of run H1. They ran on the working
tree that became commit 9a2b760, and J1 placed again on that commit
(``g1b``) gave the same DEF.

=====  ===============================================  =====================
Run    Guides                                           Settings
=====  ===============================================  =====================
J0     none, the flow as it stands                      ``TRANSFORM_GUIDES=0``
J1     one per transform, across its own slice, fill    ``slices``
       0.50: about 200 um tall at each edge of the band
J2     one per bank, across slices 1 and 2, fill 0.62:  ``bank``,
       the analysis bank from 511 um up, the synthesis  fill 0.62
       bank up to 387 um
J3     the synthesis bank alone, as in J2               ``bank``, fill 0.62,
                                                        ``synthesis``
=====  ===============================================  =====================

Each placement was judged by its placed timing (``3_place_timing.rpt``,
slow corner, ideal clocks, 6.25 ns), by the half-perimeter wire of its nets
from ``scripts/long_nets.py``, which gives nets over 500 um to the units
that they join by the attribution rule of ``scripts/unit_placement.py``,
and by the placed design's workload power. The power comes from the
placement-power target (``make place-power`` with
``scripts/place_power.mk``), which was not yet on main and ran from a
checkout that carries it, on each build: the placed netlist runs
sign-off's workload in the simulator, and the power session reads its
activity at the typical corner on placement parasitics.

2 Results
=========

The table gives the figures of each placement. The transform centroids are
the mean y of each bank's cells, printed by
``scripts/placement_picture.py``.

==============================  ==========  ==========  ==========  ==========
Figure                          J0          J1          J2          J3
==============================  ==========  ==========  ==========  ==========
Analysis centroids, y um        238 to 412  600 to 607  602 to 614  489 to 627
Synthesis centroids, y um       500 to 650  278 to 296  282 to 308  290 to 305
Setup WNS, placed, ns           +0.143      -1.909      +0.143      +0.143
Setup TNS, placed, ns           0.000       -195.928    0.000       0.000
Wire, all nets, mm              3,338.3     3,967.9     3,697.5     3,370.7
Nets over 500 um                890         1,404       1,093       854
Wire of those nets, mm          601.1       1,089.4     772.6       587.2
Placed power, 137.5 MHz, mW     42.344      not run     43.247      42.384
Placed power, 160 MHz, mW       49.256      not run     50.307      49.302
==============================  ==========  ==========  ==========  ==========

J1 pulled every transform into its own slice. Its long wire grew inside
the transforms (synthesis 102 to 214 mm, analysis 51 to 151 mm), between
the transforms of different streams (21 to 77 mm), and on the routing
stage (18 to 72 mm), because the eight transforms share the sequencer's
read-word decode and exchange data with the routing buffer in the centre.
Its placed setup missed by 1.9 ns, so its power was not measured.

J2 kept the transforms between slices 1 and 2 and only swapped their
halves. The lanes were pushed out of the middle (their own long wire 47 to
98 mm), and the stream outputs and routing stage grew too. Power rose by
0.90 mW at 137.5 MHz and 1.05 mW at 160 MHz, 0.85 and 0.98 mW of it
combinational.

J3 guided the synthesis bank alone to the south edge, and the analysis
transforms then moved north by themselves. Its long wire fell by 14 mm,
but the wire of all nets rose by 32 mm, and power stayed within 0.05 mW
of J0 (sequential 0.11 mW lower, combinational 0.15 mW higher).

The wire between the transforms and their own lines is small. In J0 the
synthesis transforms' nets to the synthesis lines hold 15.2 mm and the
lines' nets to the transforms 10.7 mm, together 0.8% of all wire. In J3,
with the synthesis bank beside its row, the first grew to 31.2 mm, because
the lines of streams 0 and 3 lie at the ends of the strip and the
transforms stay in its middle third. The distance that matters is along
the strip, which the guides do not shorten without the cost seen in J1.

3 Decision
==========

No guide saved placed power, and the two that kept timing cost wire, so
the flow keeps no guide: ``TRANSFORM_GUIDES`` stays 0, and the scripts
stay as a trial setting like the slice regions of run G1 (release 1.1).
The placement picture marks each transform's centroid, so that a later
layout shows where both banks end up.

4 Not run or not shown
======================

* None of J1 to J3 ran past placement: the clock tree, routing and
  sign-off were not run on them, and routability was not judged, since
  none saved power.
* J1's power was not measured.
* The placed power rests on the placement-power scripts as they stood,
  uncommitted, at the time of these runs. Sign-off's power was not run on
  any of these placements.
* The guides were tried on B0's netlist. The release 1.4 RTL adds clock
  gates and moves no unit, and was not placed with them.
* Each setting was placed once, with the flow's one seed.
