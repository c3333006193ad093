.. ==========================================================================
.. s5_spare_reach.rst : spare reach on the strip and compact outline
.. ==========================================================================

S5: spare reach on the strip and the compact outline
====================================================

1 Cause
=======

The spare count only counted cells, so nothing measured how far a logic
cell lies from the nearest spare. The placement script put two rows of
clusters over the logic band and found the band's edges by sorting every
keep-out to the north or south by the core's middle. Two faults followed.

* On the strip, logic outside the band had no cluster within reach. The
  stream registers and port buffers in the pin channels between the
  macros, and the cells between the synthesis lines' keep-outs and the
  band, lie up to 375 um from a cluster against the 250 um that a drive-1
  spare output reaches (specification section 15).
* On the compact outline the routing buffer's keep-out lies inside the
  band. Sorted by the core's middle, its south edge became the band's north
  edge, and every cluster landed south of the buffer.

2 Fix
=====

The band now ends only at keep-outs that touch the core's north or south
edge, and any other keep-out is a hole. A cluster whose footprint meets a
hole steps to just outside the edge nearer its grid point, alternating by
column where both edges are within a row of equally near. The number of
rows is ceil(H / 350 um) for a band of height H, from the reach less half
the 150 um pitch, so the strip keeps its two rows at the same places and
the compact band gets three. Each macro row gets clusters at its
mid-height in every free stretch at least one cluster wide, at most 150 um
apart, numbered after the band's clusters. The spare count now measures
every placed logic cell from its centre to the centroid of its nearest
cluster and fails beyond 250 um. A register moved to the core point
farthest from every cluster is its planted fault.

The first compact placement with the hole rule (commit d84e289) judged the
nearer edge from the footprint, which reaches three rows above the grid
point. The grid points of the middle row lie 0.4 um below the hole's
centre, but their footprints' centres lie 5.2 um above it, so all six
clusters stepped north and 22 logic cells south of the buffer lay beyond
the reach:

.. code-block:: text

   worst              255.8 um  rebuffer13340 at (1209.4, 504.6), nearest spare_c13
   beyond reach          22

The nearer edge is now judged from the grid point (commit 76c6403), and
the six clusters alternate south and north.

3 Runs
======

Every placement ran with ``make place`` at 4 threads on the strip's
synthesized netlist of run R7, which was not synthesized again. The strip
was placed in ``build/`` on commits ee71ce0 and 76c6403, which gave the
same DEF (md5 7f3ce4ef), and the compact outline in ``build/compact/`` on
commit 76c6403. The earlier rule was placed on the compact outline from
main at commit cd77692 in a separate build folder, and its DEF was measured
with the new count. The strip's earlier figures are the new count and the
flow's placement timing report on run R7's placed database.

The spare log of each placement reads as follows.

.. code-block:: text

   strip    spare cells: 78 clusters (60 in 2 band rows, 0 stepped off holes, 18 in pin channels),
            1326 cells, band 188.3 to 714.4 um
   compact  spare cells: 73 clusters (63 in 3 band rows, 6 stepped off holes, 10 in pin channels),
            1241 cells, band 170.1 to 1062.2 um
   compact, earlier rule
            spare cells: 42 clusters, 714 cells, band 170.1 to 508.1 um

4 Results
=========

The table gives the count's figures before and after on both outlines.
Distances are Manhattan, from a cell's centre to the centroid of its
nearest cluster.

=========================  ============  ============  =============  ============
Figure                     Strip, R7     Strip, S5     Compact,       Compact, S5
                                                       earlier rule
=========================  ============  ============  =============  ============
Clusters                   60            78            42             73
Spare cells                1,020         1,326         714            1,241
Logic cells measured       47,903        47,928        47,572         47,629
Worst distance, um         375.4         225.5         865.3          241.1
Cells beyond 250 um        1,496         0             21,466         0
Median, um                 98.8          88.4          198.3          98.1
99th percentile, um        299.4         188.7         690.6          202.9
Setup WNS, placed, ns      +0.143        +0.143        +0.145         +0.145
=========================  ============  ============  =============  ============

On the strip all 1,496 cells beyond the reach lay outside the band, 825
south of it and 671 north. The worst cell of S5 lies between synthesis
line 3's keep-out and the band's south edge:

.. code-block:: text

   worst              225.5 um  u_synthesis_bank.u_synthesis_line3.read_data[10]$_DFF_P_ at (3154.3, 175.8), nearest spare_c27
   beyond reach           0
   percentiles    50% 88.4  90% 147.6  99% 188.7  99.9% 209.4

The compact outline's worst cell lies at its east end, beyond the last
grid column at 2,335 um:

.. code-block:: text

   worst              241.1 um  u_synthesis_bank.u_synthesis_line3.u_sram_851 at (2424.0, 175.8), nearest spare_c20

The strip's band clusters keep R7's grid points: the first 1,020 lines of
``spares.txt`` (clusters ``spare_c00`` to ``spare_c59``) equal R7's line
for line. After legalization their centroids lie up to 5.2 um (2.3 um on
average) from R7's, since the rest of the placement around them moved.

The following checks passed on the strip: ``make spares``,
``make spares-fault`` (the far register at 377.5 um from ``spare_c00``),
``make check-floorplan`` and ``make check-floorplan-fault``. On the compact
outline ``make spares``, ``make spares-fault`` (415.8 um from
``spare_c20``) and ``make check-floorplan`` passed.

5 Not run
=========

* Both outlines stop at placement. The clock tree, routing, the ECO stage,
  the final spare count with its reach check and sign-off were not run, so
  the final utilization and hold-buffer share with 78 clusters are not
  known.
* The channel clusters change the strip's layout, so the strip's final DEF
  no longer matches run W3's, and the strip needs a new sign-off.
* The metal-only drill and the spare flop tests were not run on the new
  clusters.
* The routing buffer's mirrored place on the compact outline was not
  placed.
