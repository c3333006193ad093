.. ==========================================================================
.. r5_release.rst : release run of version 1.3
.. ==========================================================================

R5: release 1.3 from a clean checkout
=====================================

Run R5 was ``make release`` in a fresh clone of commit 8839849 with an
empty ``build/`` and an empty HOME, on 8 layout threads. It ended with
exit 0 after 80.8 minutes. The flow rebuilt the layout of run W2 exactly,
and the kept database is the same file.

=========================  ==================================  =========
Layout                     md5                                 As before
=========================  ==================================  =========
B0 final (after ECO)       7fb4ad4cbff33e03005bde213a49a2ae    W1, W2
B0 kept (build/b0)         7fb4ad4cbff33e03005bde213a49a2ae    W1, W2
=========================  ==================================  =========

Before the sign-off runs, the project's own checks passed, and each
planted fault failed for its reason:

* the ECO stage's report and its planted miss, skew, hold share,
  utilization and the spare count, the audit of every netlist, the
  floorplan and scan check (farthest read-data register 50.5 um);
* the equivalence proofs of the synthesized and placed netlists, the proof
  against release 1.0's RTL and its altered copy, the butterfly's
  sequential proof and its fault, the scan shift (8 chains, 1,665 shift
  cycles) and the four-state reset runs;
* the proof that B0's RTL equals stepping A1's but for read data bit 0,
  with ID bit 2 and FLAGS bit 15 planted; the bench in the simulator at
  both grades, with the clear-wins, any-write-clears and set-at-commit
  faults failing the ``commit_applied`` run at each grade, and the
  butterfly index fault firing all eight first-index assertions;
* B0's kept database and the drill: round 1 found ``spare_c32_inv_0``
  shut in, round 2 routed, the splice passed, its six planted faults
  failed, the drill's layout netlist was proved equal to its RTL and the
  kept netlist failed against it, all 58 spare flops mapped and the two
  planted scan-path loads made a flop count as used.

Then the extra-rule DRC started on the final GDS, and both grades ran with
the release bars:

.. code-block:: text

   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3587 s       (carrier_router_drc, extra rules)
   SIGNOFF PARTIAL carrier_router_drc (not signed off): 1 passed; not run: ...
   GDS of the extra-rule run and of both grades: b81d2dd4... b81d2dd4... b81d2dd4...

The record check passed 20 of 20 figures in each grade against the rows
that run W2 wrote, and goals passed 7 of 7. The main rules found no marker
in either grade. The extra rules found none in 59.8 minutes, on the GDS
whose sha256 both grades' records name, so no marker had to be fixed and
no run had to be repeated.

The main figures are those of W2: setup +1.374 ns at 137.5 MHz and
+0.351 ns at 160 MHz, hold +0.036 ns at the fast corner, workload power
63.96 and 74.38 mW, IR drop 0.053% and 0.062%.

The hand-off views were built and checked against both grades' runs:
68 of 68 checks at 137.5 MHz and 71 of 71 at 160 MHz, with every port
between 3.4 and 40.9 ps pessimistic, and 68 of 68 at each of the four
other points of ``make views-points`` (least pessimism 0.2 ps). Every
planted view fault failed at each grade, the one optimistic arc at
``in1_tdata[5]`` among them. The audit gives zero cells outside the
approved list in all nine netlists, from synthesis to the hand-off. The
path excerpts were written, and the power analysis of both grades gave the
groups equal to sign-off's ``power_mw`` while its planted mismatch failed.

Failed or unchecked
===================

* Density was not checked by either deck.
* The drill is not signed off (record D1).
* The record of the power analysis committed with this release is that of
  run W2 (``w2_power_analysis.rst``). R5 wrote its own into its build from
  the same layout, with the same figures from section 2 on (only the
  folders and the script's time differ), and did not commit it.
