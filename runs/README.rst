.. ==========================================================================
.. README.rst : table of implementation runs
.. ==========================================================================

====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below, with the commit it ran
on. Setup and hold are the worst slack at the slow corner in ``func`` mode
unless the record says otherwise. A dash marks a figure that the stage
does not produce.

=====  ========  ======================  ========  ========  =========  ========  =====  ==========================
Run    Commit    Stage reached           WNS ns    TNS ns    Hold ns    Overflow  DRC    Area
=====  ========  ======================  ========  ========  =========  ========  =====  ==========================
S1     8f21aba   synthesis, 8 lanes      -         -         -          -         -      40,574 cells, 1.374 mm2
S2     8f21aba   synthesis, 4 lanes      -         -         -          -         -      33,213 cells, 1.277 mm2
P1     8f21aba   detailed placement      +1.142    0.000     -0.554     -         -      51.85 % of 2.963 mm2 core
B1     8f21aba   bench and mutants       -         -         -          -         -      -
B2     2bd3596   bench and mutants       -         -         -          -         -      -
=====  ========  ======================  ========  ========  =========  ========  =====  ==========================

Hold at P1 is read before the clock tree and hold repair, with ideal
clocks. The records below give the reports behind each line.

2 Records
=========

* ``s1_first_synthesis.rst`` covers S1 and S2.
* ``p1_first_placement.rst`` covers P1.
* ``b1_bench_and_mutants.rst`` covers B1 and B2.
