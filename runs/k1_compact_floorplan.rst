.. ==========================================================================
.. k1_compact_floorplan.rst : compact outline's die, columns and buffer place
.. ==========================================================================

=====================================
K1 Compact outline: floorplan trials
=====================================

1 Die
=====

The compact hub's slot is twice as wide as it is high. The core is sized
from release 1.4's scan-mapped cells and the macros at just under 52%, as
a 2:1 rectangle, with sites (0.48 um) and rows (3.78 um) rounded up. A
rounding to the nearest row gives a core that the floorplan script rejects
(319.13 rows) or a utilization over 52% (52.12% at 2,437.92 by 1,228.50 um),
so only rounding up is used.

===========================  ===========================================
Item                         Value
===========================  ===========================================
Scan-mapped cells            999,457 um2 (``outline.rpt`` of run X1)
Macros                       520,302 um2
Area at 52%                  2,922,613 um2
2:1 core, exact              2,417.7 x 1,208.8 um
Core, rounded up             5,037 sites x 320 rows = 2,417.76 x 1,209.60 um
Margins                      10.08 um (21 sites), 11.34 um (3 rows)
Die                          2,437.92 x 1,232.28 um, 3,004,206 um2
Starting utilization         51.97%
===========================  ===========================================

The floorplan script writes the same sizing into ``outline.rpt`` from the
netlist (``2:1 core sized 5037 sites x 320 rows``), and the floorplan
check measures the starting utilization of the synthesized netlist in the
placed outline. The die lies inside the locked windows of both compact
grades (2,400 to 2,460 um, 1,200 to 1,245 um, at most 3,024,000 um2).

2 Columns and macro places
==========================

The strip's column rule (centre as wide as the routing buffer and its
halos) gives 408.7 um slices here, narrower than an analysis line, so the
compact outline has its own rule taken from the north row. A slice is an
analysis line and its two halos (496.64 um), the centre is the coefficient
memory and its halos (316.80 um), and the 114.40 um that is left goes to
the four pin channels (28.60 um each). The places are a table in
``flow/outline_compact.txt``, read by the macro and pin scripts and by the
floorplan check.

=============  ====================  ====================================
Column         West to east, um      Macros
=============  ====================  ====================================
slice 0        10.08 to 535.32       analysis line 0 (west), synthesis 0
slice 1        535.32 to 1,060.56    analysis line 1 (west), synthesis 1
centre         1,060.56 to 1,377.36  coefficient memory (middle)
slice 2        1,377.36 to 1,902.60  analysis line 2 (east), synthesis 2
slice 3        1,902.60 to 2,427.84  analysis line 3 (east), synthesis 3
=============  ====================  ====================================

The south row cannot hold the routing buffer as well (2,369 um of macros
in a 2,418 um core before halos and pins), so the buffer sits in the middle
of the logic band (170.12 to 1,062.16 um), centred both ways at
(867.36, 548.10) um. Its signal pins all lie on one long edge on Metal2
with Metal1 to Metal3 blocked above, so with its halos it is a wall of
783 by 217 um that only Metal4 and Metal5 cross. Every macro keeps the
kit's orientation family.

3 Routing buffer orientation
============================

Both places were built to global route on commit e9df15d with the same
netlist, spare rule and settings (build folders of their own; global route
at 7 threads, the judgement only). R0 faces the pins south, the mirrored
place (MX) north. In both, the placer put the synthesis transforms north of
the buffer and the analysis transforms south of it, so in R0 the read data
reaches its readers around the buffer's ends.

=========================================  ============  ============
Figure                                     R0            MX
=========================================  ============  ============
Wire at global placement (estimate)        2.734 m       2.732 m
Global-route wire                          4.418 m       4.386 m
Gcell edges short after the first routes   1,282         1,454
Gcell edges over adjusted capacity, route  3 (3 tracks)  2 (2 tracks)
Gcell edges over adjusted capacity, end    1 (1 track)   1 (1 track)
Setup WNS at placement, 160 MHz            +0.145 ns     +0.143 ns
Setup WNS at global route, 160 MHz         -0.092 ns     +0.305 ns
Worst endpoint at global route             out2_tvalid   out2_tvalid
=========================================  ============  ============

The global-route slack is read with propagated clocks and global-route
parasitics on the ``func`` constraints at 6.25 ns. The mirrored place
routes 0.7% less wire, ends its global route with one gcell edge fewer
over the adjusted capacity (all with free tracks in both) and leaves
out2_tvalid 0.397 ns more slack, so MX is taken. It starts from more
short edges in the router's first routes (1,454 against 1,282), which the
router's later passes clear in both.

4 Not checked
=============

The trial compared the two places only up to global route. The halo was
kept at 40 um beside every macro, since no placement figure showed a need
for less beside the stream pins.
