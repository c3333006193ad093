.. ==========================================================================
.. r1_release.rst : release run of version 1.0
.. ==========================================================================

=================================================
R1: release run of version 1.0, SIGNOFF PASS
=================================================

1 Run
=====

Run R1 is ``make release`` in a fresh clone of commit e5c667b, with an
empty build folder. It rebuilt every stage from synthesis to the GDS, ran
the project's own checks (figures, audit, floorplan and scan check,
equivalence, scan shift and four-state reset simulations), then
``signoff run signoff/carrier_router.toml -j 8 --release``, and last built
and checked the hand-off views, their planted faults and the path
excerpts. The whole run took 13 min 36 s on 8 threads and ended with exit
status 0. The final DEF is the one of runs F2, F3 and C1 (md5
``d3517065e2df8521e2c53fbe2578a897``), and the GDS holds the same layout as
C1's (the files differ only outside the layout data, by a layout
comparison in KLayout).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 268 s
   PASS  gatesim      22 of 22 items passed, 369 s
   PASS  lvs          12 of 12 items passed, 430 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  drc          3 of 3 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 507 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

   PASS: 61 passed, 0 failed                      (views check)
   views-fault: the missing pin, the slow model as the fast one and the
     nominal model fail as expected

The four checks that were not applicable have nothing to judge: the
configuration freezes no start database, commits no view to rebuild, has
no hardened block below it and lists no project fault. The release bars
left the kit's extra DRC rules out, as they do above 10,000 cells.

2 Figures
=========

The main figures of the run are given below. They equal run C1's, and
every recorded figure lay within 2% of ``runs/signoff.csv``.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Setup slack, func, slow / typical / fast    +0.778 / +2.022 / +2.618 ns
Setup slack, shift, slow                    +19.357 ns
Hold slack, func and shift, worst (fast)    +0.054 ns
Core clock skew                             0.155 ns
Die area                                    3,058,599 um2
Utilization, final                          55.8%
Synthesized cells                           40,564
Wire length                                 3.475 m
Power, workload                             60.3 mW
IR drop, VDD and VSS                        0.060% (0.719 mV)
DRC markers, main rules                     0
Mutants caught, all and control             93.3% and 95%
Line and branch coverage                    100% and 99.1%
Cells outside the approved list             0 in all 8 netlists
==========================================  ===============================

3 Hand-off set
==============

``build/views/`` of the run holds the set that ``doc/integration.rst``
lists: the GDS, the abstract LEF, the final netlist, the SDC of ``func``
and of ``shift``, Liberty and SPEF at slow, typical and fast, the pin order
(``pin_order.csv``, with ``doc/pin_order.rst`` regenerated unchanged), the
scan chain order, and the approved and excluded lists with an audit report
for each of the eight netlists. The views check passed all 61 items, among
them each port group of each model within its tolerance of the run's own
sign-off.
