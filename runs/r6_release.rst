.. ==========================================================================
.. r6_release.rst : release runs of version 1.4
.. ==========================================================================

R6 and R7: release 1.4 from a clean checkout
============================================

1 Run R6
========

Run R6 was ``make release`` in a fresh clone of commit 30a3d02 with an
empty ``build/`` and an empty HOME, on 8 layout threads. It ended with
exit 0 after 76.2 minutes. The flow rebuilt the layout of run W3 exactly,
and the kept database is the same file.

=========================  ==================================  =========
Layout                     md5                                 As before
=========================  ==================================  =========
B0 final (after ECO)       bd0a9dc6507e4f4f77db5250e566b3fe    U3, W3
B0 kept (build/b0)         bd0a9dc6507e4f4f77db5250e566b3fe    U3, W3
=========================  ==================================  =========

Before the sign-off runs, the project's own checks passed, and each
planted fault failed for its reason:

* the ECO stage (no edit) and its planted miss, the final timing report
  with every clock gate enable timed and the cut enable of figures-fault,
  skew, hold share, utilization and the spare count (60 clusters, all
  free), the audit of every netlist, the floorplan and scan check
  (farthest read-data register 50.5 um);
* the equivalence proofs of the synthesized and placed netlists, the proof
  of release 1.3's RTL against release 1.0 and its altered copy, the
  butterfly's sequential proof and its faults, the scan shift (8 chains,
  1,670 shift cycles) and the four-state reset runs;
* the proof that release 1.3's RTL equals stepping A1's but for read data
  bit 0, with ID bit 2 and FLAGS bit 15 planted; the port proof of the
  current RTL against release 1.3's (k-induction, depth 20, closed at step
  16), with the narrowed address gate and the widened ``pin_data``
  condition failing; the bench in the simulator at both grades with its
  FLAGS and first-index faults;
* B0's kept database and the drill, which mapped and spliced in its fourth
  round (two muxes without pin access, then three spares whose new branch
  moved another extended net's Metal5 wire, record D2), its planted faults,
  the drill's layout netlist proved equal to its RTL and the kept netlist
  failing against it, and all 60 spare flops mapped with their gates tied
  on.

Then the extra-rule DRC started on the final GDS, and both grades ran with
the release bars:

.. code-block:: text

   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3024 s       (carrier_router_drc, extra rules)
   GDS of the extra-rule run and of both grades: b91db9f9... b91db9f9... b91db9f9...

The record check passed 20 of 20 figures at each grade against the rows
that run W3 wrote, and goals passed 8 of 8, the power goal among them.
Neither deck found a marker. The main figures are W3's: power 54.98 and
63.92 mW, setup +1.431 ns at 137.5 MHz and +0.409 ns at 160 MHz, hold
+0.020 ns at the fast corner.

The hand-off views were built and checked against both grades' runs: 68
of 68 checks at 137.5 MHz and 71 of 71 at 160 MHz, every port between
3.3 and 42.1 ps pessimistic. At the four other points every check passed
against the check's 1 ps limit, but one port was not at least as
pessimistic as sign-off:

.. code-block:: text

   PASS  model fast output streams setup 136 ports, 0 optimistic, pessimism -0.6 to +16.9 ps;
         worst out3_tready at +2.824 ns in sign-off, +2.807 ns in the model      (slowest point)

Every planted view fault failed at each grade. The power analysis of both
grades gave the groups equal to sign-off's ``power_mw``, and its four
planted faults failed.

2 After R6
==========

The models' reserve on each table point's unsafe side went from 3 to 4 ps
(commit 962ae4b), so that the port above is pessimistic too. The commits
between 30a3d02 and 962ae4b also hold the equivalence check's new planted
fault in CI and documents.

3 Run R7
========

Run R7 was ``make release`` in a fresh clone of commit 962ae4b, the release
commit, with an empty ``build/`` and an empty HOME. It ended with exit 0
after 77.6 minutes and rebuilt the same DEF (md5 bd0a9dc6...). Both grades
gave SIGNOFF PASS under the release bars (30 checks each, record 20 of 20,
goals 8 of 8), the extra rules found no marker in 2,940 s on the GDS that
all three records name (sha256 c697d249...; the GDS file differs from
R6's, the DEF does not), the views check passed 68 of 68 and 71 of 71 and
68 of 68 at each of the four other points, with the least pessimism of any
port +0.5 ps, and every planted fault failed.

4 Failed or unchecked
=====================

* Density was not checked by either deck.
* The drill is not signed off (records D1 and D2).
* The record of the power analysis committed with this release is that of
  run W3 (``w3_power_analysis.rst``), from the same layout.
* The port proof's PDR run (``make port-proof-pdr``) is not in the release.
  It passed on the final RTL in 1,020 s, run by hand.
