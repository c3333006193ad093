.. ==========================================================================
.. n20_c1_closure.rst : C1's first layouts at 5.714 ns
.. ==========================================================================

N3 and N20 to N25: C1's layouts at the 175 MHz grade's period
=============================================================

C1's flow builds, repairs and routes the layout at 5.714 ns, with synthesis
at C0's 6.25 ns. The first layouts carried C0's RTL with C0's placement
rules (N3, N20), the next the operand-kind copies with the control units
and stream guides of records N4 and N10 (N22 to N25). Each was judged by
the flow's global-route timing and congestion and, once routed, by
sign-off's slack and electrical checks at 175 MHz that the ECO stage runs.
Unless noted, the runs used the default thread counts (four for synthesis
and placement, eight for the tree, routing and the final stage).

1 C0's RTL at 5.714 ns
======================

Run N3 took C0's RTL through the whole flow at 5.714 ns, with C0's stream
guides and no unit guides, and signed it off at 175 MHz. The SRAM read
class of record T3 closed without a change: the offset script aimed every
macro at 0.46 to 0.55 ns ahead of its registers, against 0.12 to 0.35 ns
at 6.25 ns. Setup was +0.093 ns and hold +0.058 ns, power 69.108 mW against
the 70.6 mW goal, and cell area 1,139,400 um2. One check failed.

::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 15 (at most 8)

The tree builder had hung all 15 leaf buffers of ``pclk`` straight on the
port. ``flow/clock_root_fanout.tcl`` now splits a clock port's loads west
to east into groups of at most eight after the tree is built, each behind
one buffer at its centre, so that every sink keeps the same depth. B0's
and C0's ports drive two buffers and are left as they are.

Run N20 was the same layout with that script, at four threads for the tree
and routing. Electrical passed and setup was +0.127 ns, but the crossing
check failed.

::

  FAIL  crossings    10 of 11 items passed
        fail unlisted/func: 103 crossings with no [[crossing]] entry: rst_n
        (asynchronous) to u_synthesis_bank.u_synthesis_pair1.write_enable (clk).

The repair after global routing had rebuilt the core clear's bypass
(``test_mode ? rst_n : staged``) for part of its loads as an ``or2``, a
``nor2b`` and an ``a21oi`` beside the multiplexer. The function is the
same, but with ``test_mode`` at 0 the new gates no longer hold a constant
on the ``rst_n`` input's side, so the reset port reaches the clk registers
that the clear feeds. N3's repair had not made that change. ``flow/reset_bypass.tcl`` finds the three bypass multiplexers
(core reset, core clear, APB reset) at the floorplan and holds them for the
repairs after the tree and after global routing, on C1 only. Held from the
floorplan on, they kept the placement's port buffering off ``presetn``
(trial N21, which stopped at the ECO stage's port-buffer check), so they
are set free between the repairs.

2 Copies, control units and the routing map
===========================================

Run N22 added the operand-kind copies (record Q2), the unit guides of
record N4 and the stream guides of record N10. At the ECO stage setup was
+0.155 ns and hold +0.059 ns at 175 MHz, and every copy, lane, the
sequencer, the register file and the APB slave passed the control-unit
check. The map did not.

::

  FAIL  map: 90th percentile 550.6 um from the routing buffer's pin edge at (1678.1, 130.1) (limit 550 um), 832 cells

The map's guide is sized from its cells' area over a fill share, and at
0.35 it spreads past the centre column. The next runs raised the share.

=====  ==========  ===========  ==========  ===========  ====================================
Run    Map fill    Map reach    Setup, GRT  Wire, GRT    Edge over adjusted capacity at end
=====  ==========  ===========  ==========  ===========  ====================================
N22    0.35        550.6 um     -           4,630.3 mm   1, analysis transform 1's register
N23    0.45 (1)    484.5 um     -           4,590.1 mm   1, inside the map's guide
N24    0.40        522.2 um     +0.125 ns   4,570.3 mm   1, slice 1 (1,001, 482 um)
N25    0.42        505.5 um     +0.044 ns   4,601.9 mm   1, synthesis transform 2's register
=====  ==========  ===========  ==========  ===========  ====================================

(1) N23 also ran with a placement density of 0.58 in place of 0.62, on
the same fill share.

At 0.45 the map's own guide became the crowded spot. 0.40 was taken: the
map lies 28 um inside its limit, with the least wire and the best global
route slack of the four. N24, routed, gave +0.160 ns setup and +0.055 ns
hold at 175 MHz in the ECO stage's checks, with nothing to mend, and its
final DEF (md5 6a5343e0...) is the layout that run N30 signs off.

3 Global routing
================

Every one of these runs ended global routing with one gcell edge one track
over its adjusted capacity, and the router reported free tracks there. The
edge moved with each change (two transform registers, slice 1, the map),
and a run with Metal2's adjustment at 0.60 in place of 0.65, on N22's
tree, moved it to synthesis transform 2's register without removing it.
The router stops once the only overflow left has free tracks. The
control-unit guides' own trials reached none (record N4, runs N4 and N9,
at four threads), but no setting of this flow reaches it for every layout,
so the one edge stays open. Detailed routing is clean in every routed run,
and the west end, at 94% in C0, is no longer the tightest area (84% at
most in N24, in slice 1).
