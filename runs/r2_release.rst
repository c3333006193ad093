.. ==========================================================================
.. r2_release.rst : release run of version 1.1
.. ==========================================================================

R2: release 1.1 from a clean checkout
=====================================

Run R2 was ``make release`` in a fresh clone of commit 942f126 with an
empty ``build/``, on 8 threads. It took 27.7 minutes (1,664 s) and ended
with exit 0.

The flow rebuilt the layout of run C2 exactly: the final DEF has md5
0760d532f28c69fc033002db1479edae, as in C2. The project's own checks
passed on it: skew and hold share (``make figures``), the floorplan and
scan check, the equivalence proofs of the synthesized and placed netlists
against the RTL, the proof against release 1.0's RTL (``make
equiv-release``), the scan shift through every chain and the four-state
reset simulations, each planted fault failing as intended.

Both sign-off configurations then ran with the release bars:

.. code-block:: text

   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 20 of 20 figures in each against the rows that C2
wrote, and the goals check passed 7 of 7 in each, the die's width and
height among them. The hand-off views were built and checked against each
grade's run (62 of 62 items at 137.5 MHz, 65 of 65 at 160 MHz), and every
planted view fault failed at both grades.

Not run in R2: the kit's extra DRC rules (``[decks] extra_rules = false``),
and a layout picture, which ``make release`` does not draw; the committed
picture comes from the same DEF in run C2.
