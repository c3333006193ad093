.. ==========================================================================
.. f2_signoff_pass.rst : whole sign-off run that passed
.. ==========================================================================

==========================================
F2: whole sign-off run, SIGNOFF PASS
==========================================

1 Run
=====

``make final figures``, then ``signoff run signoff/carrier_router.toml -j
8 --record``, ran on commit 2c84975 in a clean clone, with the fixes of run
F1 and the eleven-run bench of run B2. The kit's DRC ran with its main
rules, as a release of over 10,000 cells does. The verdict was the
following.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS carrier_router: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

2 Figures
=========

The table gives the main figures of the run, as ``runs/signoff.csv``
records them.

==========================================  ====================
Figure                                      Value
==========================================  ====================
Setup slack, func, slow / typical / fast    +0.778 / +2.022 / +2.618 ns
Hold slack, func, slow / typical / fast     +0.190 / +0.115 / +0.054 ns
Setup slack, shift, slow                    +19.357 ns
Hold slack, shift, fast                     +0.054 ns
Core clock skew                             0.155 ns
Port skew                                   0.086 ns
Clock slew at typical                       63 ps
Clock latency, slow                         1.60 ns
Static IR drop                              0.06% (0.72 mV)
Power, workload                             60.3 mW
Router violations, DRC markers              0, 0
Utilization, final                          55.8%
Cells in the synthesized netlist            40,564
Line and branch coverage                    100%, 99.1%
Mutants caught, all / control               93.3%, 95%
Sample period, latency                      40 cycles, 529 cycles
==========================================  ====================

The IR drop is fed at every TopMetal1 supply strap of the block, as the
chip will feed it from TopMetal2. The chip's own grid drop adds to it and
shares the specification's 3%.

3 Project checks on the same layout
===================================

``make audit check-floorplan equiv simulations`` ran on the same build.
All passed.

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Approved-list audit                    0 violations in 7 netlists, synthesis to
                                       final route
Floorplan and scan check               pass; 8 chains of 1,397 to 1,398 flops
Equivalence, synthesized and placed    EQUIVALENT, 6 s and 8 s
Scan shift, final netlist              8 chains, 1,654 shift cycles, 0 mismatches
Broken chain (planted)                 fails as expected
Four-state reset, RTL and netlists     no unknown control output, 3 pclk phases
Missing clear (planted)                fails as expected
Core clock skew (own script)           0.165 ns slow, 0.089 ns fast, limit 0.6 ns
SRAM clocks ahead of their registers   0.16 to 0.29 ns, plan 0 to 0.4 ns
Hold buffers                           1.81% of cell area, limit 8%
Utilization (own script)               55.79%
=====================================  ===========================================

The project's skew script counts late arrivals at one corner over the
edge-triggered clk registers, with macros and clock gates left out, so it
reads 10 ps above the sign-off figure.

4 Repeat from a clean checkout (F3)
===================================

``make signoff`` ran on commit ae77248 in a fresh clone: every stage from
the RTL to the GDS, the project's checks, the hand-off views with their
check, and the whole sign-off run, in 15.5 minutes on eight threads. The
final DEF was the same as in F1 and F2 (equal SHA-256), and the run
compared its figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS: 33 passed, 0 failed                       (views check)
   views-fault: the missing pin and the slow model fail as expected
   PASS  record       20 of 20 items passed
   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt,
     levels, faults
