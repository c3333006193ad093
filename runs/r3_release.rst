.. ==========================================================================
.. r3_release.rst : release runs of version 1.2
.. ==========================================================================

R3: release 1.2 from a clean checkout
=====================================

Run R3 was ``make release`` in a fresh clone of commit d4186ee with an
empty ``build/``, on 8 layout threads. After 79.4 minutes, with all four
sign-off runs passed, it stopped at A1's views with exit 2:

.. code-block:: text

   make[1]: *** No rule to make target '.../build/a1/final/scan_chains.txt', needed by 'a1-views'.  Stop.

The rule that copies A0's chain order file for A1 had been lost when the
views target was rewritten, and the main build still held the file from
an earlier call, so the target had passed there. Commit 0d07689 puts the
rule back. In the same clone, updated to 0d07689, ``make a1-views a1-paths``
then finished the run's last step in 3.7 minutes with exit 0. A whole
``make release`` of 0d07689 in another fresh clone is run R4 (below).

The flow rebuilt both steppings exactly. The table gives the DEFs' md5
against those of runs E2 and N2.

=====================  ==================================  =========
Layout                 md5                                 As before
=====================  ==================================  =========
A0 final (after ECO)   9ab779600bef8d12f87ffea52701d75c    E2
A0 kept (build/a0)     9ab779600bef8d12f87ffea52701d75c    E2
A1 final               ee90ed013992f2025e083bc983c44d61    N2
=====================  ==================================  =========

Before the sign-off runs, the project's own checks passed on both
steppings: the ECO stage's report and its planted miss, skew, hold share,
utilization and the spare count (``make figures``), the floorplan and scan
check, the equivalence proofs of the synthesized and placed netlists, the
proof against release 1.0's RTL, the butterfly's sequential proof, the
scan shift and four-state reset runs on A0, A0's kept database, A1's
mapping and its planted fault, A1's layout netlist proved equal to the
changed RTL and A0's netlist failing against it, the proof that A1's RTL
differs from release 1.1's only in ID bits 1:0 and FLAGS bit 16 with its
planted bits, the three planted faults of A1's bench, and the scan shift
and four-state reset runs on A1's netlist.

The four sign-off configurations then ran with the release bars:

.. code-block:: text

   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160_a1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 20 of 20 figures in each run against the rows
that runs E2 and N2 wrote, and A1's goals check passed 12 of 12, its
frozen goals among them. The hand-off views were built and checked for each stepping against
its own runs (A0 62 of 62 and 65 of 65, A1 62 of 62 and 65 of 65 in the step finished on 0d07689), every planted view
fault failed at every grade, and A1's abstract and pin order equal A0's in
size, pins and every kept layer.

Not run in R3: the kit's extra DRC rules (``[decks] extra_rules = false``),
and a layout picture, which ``make release`` does not draw; the committed
picture comes from the same DEF in run E2.

R4: release 1.2 from a clean checkout, whole run
================================================

Run R4 was ``make release`` in a fresh clone of commit d97e6ac, whose
design, flow, configurations and Makefile are those of release commit
0d07689 (the commit after it changed only records and the README), with
an empty ``build/``, 8 layout threads and an empty
``HOME``. It ended with exit 0 after 76 minutes.

The flow rebuilt both steppings to the same DEFs as runs E2, N2 and R3:

=====================  ==================================  ============
Layout                 md5                                 As before
=====================  ==================================  ============
A0 final (after ECO)   9ab779600bef8d12f87ffea52701d75c    E2, R3
A0 kept (build/a0)     9ab779600bef8d12f87ffea52701d75c    E2, R3
A1 final               ee90ed013992f2025e083bc983c44d61    N2, R3
=====================  ==================================  ============

The project's own checks named under R3 passed again, each planted fault
failing as it should (ECO stage, reset state, A1's mapping, A1's
equivalence, A1's RTL difference, the three bench faults of A1 and the
butterfly's two proof faults). The four sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160_a1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 20 of 20 figures in each run, A0's goals 7 of 7,
A1's goals 12 of 12 and A1's frozen check 13 of 13 at each grade. The
hand-off views passed 62 of 62 (137.5 MHz) and 65 of 65 (160 MHz) for
each stepping, every planted view fault failed at every grade, and A1's
abstract compare passed. The own clock skew figures were 0.336 ns slow
and 0.129 ns fast, and the SRAM clocks came 0.177 to 0.479 ns ahead of
their registers at the slow corner and 0.075 to 0.202 ns at the fast one.

Not run in R4, as in R3: the kit's extra DRC rules and the layout picture.
