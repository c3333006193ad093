.. ==========================================================================
.. w2_b0_signoff.rst : stepping B0 layout and sign-off, runs L1 to W2
.. ==========================================================================

L1 to W2: stepping B0 at both grades
====================================

Stepping B0 runs A0's flow on B0's RTL (release 1.1's RTL with A1's change
and ID 0x43485203). Runs L1 and L2 were layouts judged by sign-off's
layout, logic, deck and timing groups while the bench was being
rewritten. W1 was the first whole ``make signoff`` in a fresh clone, and
W2 the whole sign-off of both grades with ``--record`` on the layout of
the final RTL. All were built at 6.25 ns with 8 layout threads.

1 Run L1: a read-data register beyond its reach
===============================================

L1 (commit 2e19a90) passed every layout, logic, deck and timing check at
both grades, with setup +1.113 ns at 137.5 MHz and +0.091 ns at 160 MHz
and hold +0.020 ns at the fast corner. Its 137.5 MHz run left
``decks.extra_rules`` at its default, so sign-off's drc ran the kit's
extra rules too, in 2,768 s, and found no marker. The floorplan check
failed:

.. code-block:: text

   FAIL  sram read reach   farthest register 77.4 um from its data pin
         (u_synthesis_bank.u_synthesis_line0.read_data\[13\]$_DFF_P_), reach 75 um

The read-data registers went to the halo's edge in line with their pins,
and legalization then spread them. The pins are 11.24 um apart and a
register is 16.8 um wide, so each macro's 32 registers cannot share a row,
and one resized register was pushed two rows out. The registers are now
placed in the two rows beyond the halo, neighbours in alternate rows, and
left fixed through legalization (specification section 10).

2 Run L2
========

L2 (commit 069b53b) is the same netlist with the new placement. The table
compares the two, with the 160 MHz grade's timing groups.

==================================  ==========  ==========
Figure                              L1          L2
==================================  ==========  ==========
Farthest read-data register         77.4 um     50.5 um
Mean read-data register distance    -           47.9 um
Setup, slow corner, 160 MHz         +0.091 ns   +0.351 ns
Hold, fast corner                   +0.020 ns   +0.036 ns
Clock skew (sign-off)               0.209 ns    0.177 ns
Wire length                         3.469 m     3.447 m
==================================  ==========  ==========

The ECO stage of L2 found three pins over the 1.0 ns transition limit at
sign-off (1.093 ns, one net driven by a ``sg13g2_nand3_1``). The cell has
no larger drive, so the stage put an ``sg13g2_buf_16`` beside it (0.064 ns
after) and sized the ``turn[0]`` drivers as it always does: 9 cells
resized, 1 added, 36 nets routed again, no router or antenna violation.

3 Run W1
========

W1 ran ``make signoff`` in a fresh clone of 6196cdb with an empty build
and HOME. It stopped first in the drill of the metal-only means: the
router found no access point on ``spare_c32_inv_0/Y``, which held wiring
shut in. The drill is now mapped, held and routed in rounds, and a spare
that the router finds shut in is left out of the next mapping (round 2
routed, 26 nets anew and 13 extended, no violation). With that change
the make went on. Both grades then passed 28 checks and failed two:

.. code-block:: text

   ERROR rtl      0 of 1 items passed
           error run: read_slang: ... rtl/carrier_router.sv:528:49: error:
           hierarchical reference across preserved module boundary
   FAIL  record   19 of 20 items passed
           fail wire_length_um: 3.4468e+06, recorded as 3.3661e+06 (within 6.73e+04)

The flag that marks each butterfly's first input for the new index-0
assertion was a register fed by a hierarchical reference, outside any
assertion. Sign-off's RTL check elaborates every module apart, so it now
takes the butterflies' input strobes at the top level (commit 9d270f1).
The record held release 1.1's figures, and B0's wire is 2.4% longer, so
W2 records B0's.

W1's views check, views faults, path excerpts and power analysis passed,
on the models of release 1.2.

4 Run W2
========

W2 ran on commit 9d270f1 in a fresh clone with an empty build and HOME:
the flow to the final layout (7 minutes), then the whole sign-off of each
grade with ``--record``. The DEF is the same as W1's (md5 7fb4ad4c...),
because the top-level flags are left out by synthesis. Both grades gave
SIGNOFF PASS with 29 checks passed, frozen, rebuilt, levels and faults not
applicable, and record writing the 18 figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS carrier_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carrier_router_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are the following.

=================================  ===============  ===============
Figure                             137.5 MHz        160 MHz
=================================  ===============  ===============
Setup, slow corner, func           +1.374 ns        +0.351 ns
Setup, shift                       +19.272 ns       +19.272 ns
Hold, slow / fast                  +0.204 / +0.036  +0.204 / +0.036
Clock skew (sign-off)              0.177 ns         0.177 ns
Workload power                     63.96 mW         74.38 mW
IR drop                            0.053% (0.641)   0.062% (0.746)
Cells at synthesis                 39,363           39,363
Utilization, final                 56.44%           56.44%
Mutants, control mutants           93.3%, 95%       (137.5 run)
Lines, branches                    100%, 99.1%      (137.5 run)
DRC markers (main rules), LVS      0, clean         0, clean
=================================  ===============  ===============

The project's own figures on the same layout (W1's build) are a starting
utilization of 51.50% on the synthesized netlist (spares apart), 1.85% hold
buffers, skew 0.187 ns slow and 0.080 ns fast, SRAM clock offsets of 0.17
to 0.43 ns and the farthest read-data register 50.5 um from its pin. The
spare count gives 928 spares in 58 clusters, all free, eight of the spare
flops behind a hold buffer on their scan output.

The views of release 1.2's models passed on W1. The models of this
release were checked on W2's layout and runs (``make views views-fault``
with W2's build): every port passes at both grades (68 and 71 checks), and
at the four other points of ``make views-points``, once each point carries
a 3 ps reserve. Without it, ``out*_tready`` holds were up to 1.6 ps and
``prdata[31]``'s setup 2.9 ps optimistic at some points
(``doc/integration.rst`` section 9). The power analysis of W2 is in
``w2_power_analysis.rst``.

5 Failed or unchecked
=====================

* The extra DRC rules ran on L1's GDS inside its 137.5 MHz run and on
  W1's GDS from ``carrier_router_drc`` (50.6 minutes, no marker, the
  same GDS digest as W1's grades). W2 did not run them; release run R5
  does, beside its grades.
* W1's failures (rtl, record) are described above. No W2 check failed.
