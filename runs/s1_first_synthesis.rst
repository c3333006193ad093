.. ==========================================================================
.. s1_first_synthesis.rst : first synthesis at eight and four lanes
.. ==========================================================================

==================================
S1 and S2: first synthesis
==================================

1 Result
========

The first synthesis of the full design ran on commit 8f21aba with the
slow corner Liberty, the approved list as dont-use, registers kept and
the instantiated clock gates kept (``make synth`` and ``make
synth-trial``). The table gives the counts, buffers included.

=====  =====  ======  ==========  ============  ==================
Run    Lanes  Cells   Registers   Area mm2      Against 33,000
=====  =====  ======  ==========  ============  ==================
S1     8      40,574  11,178      1.374         +7,574 (+23%)
S2     4      33,213  10,553      1.277         +213 (+1%)
=====  =====  ======  ==========  ============  ==================

The area includes the ten macros (0.520 mm2). After the flops are mapped to
scan flops at the floorplan, the standard cells take 1.016 mm2.

2 Where the cells are
=====================

The eight-lane design is 23% over the plan's estimate of 33,000. The
estimate per unit below comes from the trial syntheses of each unit and
is not an exact split of S1.

=========================  ============  ============
Unit                       Plan          Synthesis
=========================  ============  ============
Lanes (8)                  13,600        about 14,000
Transform registers (8)    within banks  about 9,500
Butterflies (8)            within banks  about 6,400
Routing stage              2,000         about 2,600
=========================  ============  ============

The plan's 5,500 cells per bank cannot hold the 16 words of 32 bits for each
of its four streams (2,048 register bits per bank) together with their
butterflies. The serial butterfly, which holds each input for four cycles
and uses one complex adder, already halves its first form of about 1,500
cells per stream.

3 Decision
==========

``LANES`` stays at 8. Four lanes would come to the estimate but would give
a sample period of 80 cycles and a latency of about 1,000 cycles, against
the specification's 40 and 700. The eight-lane count lies within the
specification's ``cells`` of 66,000 and within the 1.5 times that the size
check allows, and the core is sized from the synthesized area, so the
excess shows as a larger outline (section 2 of the floorplan record P1).
