.. ==========================================================================
.. a0_eco_stage.rst : ECO stage on the routed database, runs M1 and M2
.. ==========================================================================

M1, M2: ECO stage on the routed database
========================================

The ECO stage runs after the base flow's detailed route and fill. It asks
sign-off which timing and electrical items fail at the 160 MHz grade, sizes
or buffers their drivers, routes the touched nets again and hands a new
``6_1_fill.odb`` to the stock final report and GDS merge, in a flow variant
of its own (``eco``). The project's final layout in ``build/final`` is that
variant's. Run M1 tried the stage on trial layout A7 of release 1.1, which
fails setup. Run M2 is the stage on the A0 layout of run E1.

1 The stage
===========

The table gives the steps in order, with the file that each step writes.
Each file is a make target of its own, so a changed script or input
restarts the stage at its own step.

=================================================  ===========================  ====================================
Step                                               Script                       Result
=================================================  ===========================  ====================================
Base layout copied as ``carrier_router.def/.gds``  ``tools/flow.mk``            ``build/eco/layout/``
Sign-off's timing checks on the base layout        sign-off                     ``build/eco/signoff_base/``
Edits on sign-off's parasitics and constraints     ``flow/eco_edit.tcl``        ``6_eco_1_edit.odb``, mend list
Detailed route, up to three antenna rounds         ``flow/eco_route.tcl``       ``6_eco_2_route.odb``
Fill cells, global connections                     ``flow/eco_fill.tcl``        ``6_1_fill.odb``, ``6_1_fill.sdc``
Stock ``do-6_report do-gds``, variant ``eco``      stock flow                   ``6_final.odb/.def/.gds/.spef/.v``
Sign-off's timing checks on ``build/final``        sign-off                     ``build/eco/signoff_eco/``
Stage report                                       ``flow/eco_report.tcl``      ``eco.rpt`` in the variant's reports
=================================================  ===========================  ====================================

Both sign-off runs are ``--only slack,electrical`` of the 160 MHz
configuration, the first with ``-D layout=build/eco/layout``.

The edit step times every mode and corner of sign-off in one session. Each
(mode, corner) pair is a mode of its own with one scene, on the run's SPEF
of that corner and its constraints as sign-off read them
(``timing/MODE/CORNER/effective.sdc``), so that every reference register of
the port budgets is the one sign-off chose. Every item that sign-off failed
must also fail in this session, or the step stops.

The edits come in this order:

* Every butterfly's ``turn[0]`` net and the buffer nets behind it, found by
  name pattern in both banks, get a driver one drive up where it has drive
  1, whether or not they fail.
* Each net over its slew or load limit gets its driver sized up, one drive
  at a time, until the net is 10% under the limit. Where the largest drive
  of the function is not enough, an ``sg13g2_buf_16`` beside the driver
  takes the wire. A net over the fanout limit gets half its loads, the
  farthest, behind an ``sg13g2_buf_4``.
* Each setup endpoint under 0 has the stage of its worst path with the
  longest delay sized one drive up, until the endpoint has 0.05 ns in hand,
  at most 12 steps.
* Each hold endpoint under 0 gets ``sg13g2_dlygate4sd1_1`` cells in front
  of it, one at a time, while its setup keeps 0.05 ns.

A sizing that takes hold through the cell under 0.02 ns is undone, and that
cell is left alone. Cells come from the approved list less the flow's
dont-use cells, and a larger drive must have the same name before the drive
suffix and the same pins. Spare gates are dont-touch and never sized, and
a net under dont-touch (the SRAM read nets) takes no new cell, so a miss
there stays listed.
The edited cells are then legalized with every other cell locked, and each
net on an edited cell loses its wire before the incremental global route.
The stage fails when a touched net is left unrouted, the router ends with a
violation, an antenna violation is left, or sign-off after the ECO fails
slack or electrical. ``make eco-fault`` plants a setup miss in a copy of the
final run's item list and sees the report fail.

2 Run M1 on trial layout A7
===========================

M1 ran on commit 7bd5a1d. A7 is the 1.1 layout with the read-data
registers at their pins and a buffer on every wire over 300 um. Its failures were in the scan ports'
``func`` budget, on the long buffered wires of ``scan_in[7]`` and
``scan_out[6]``, ``scan_out[7]``:

.. code-block:: text

   slack  setup/func/slow_1p08V_125C  -0.25451 ns (at least 0), scan_in[7] to
          g_stream[3].u_stream_out.g_word[3].stored[17]$_DFF_P_/SCD
   slack  output_setup/func/slow_1p08V_125C  -0.092205 ns (at least 0),
          u_analysis_bank.u_analysis_line3.read_data[31]$_DFF_P_/Q to scan_out[7];
          2 of 178 endpoints miss, by 0.1445 ns in all

The stage sized 19 cells (6 ``turn[0]`` registers, 2 buffers behind them,
and 11 buffers on the three port paths), added none, and routed 55 nets
again with no router violation and no antenna round. The table gives the
three endpoints. Stage figures are the stage's timing on each run's
parasitics, sign-off figures the runs' own endpoint lists.

==========================================================  =====  ==========  ==========  ==========  ==========
Endpoint                                                    Steps  Stage       Stage       Sign-off    Sign-off
                                                                   before ns   after ns    before ns   after ns
==========================================================  =====  ==========  ==========  ==========  ==========
``g_stream[3].u_stream_out.g_word[3].stored[17]``, SCD      4      -0.257      +0.082      -0.255      +0.084
``scan_out[7]``                                             6      -0.208      +0.093      -0.092      +0.186
``scan_out[6]``                                             3      -0.170      +0.102      -0.052      +0.219
==========================================================  =====  ==========  ==========  ==========  ==========

Sign-off after the ECO passed both checks, with setup +0.050 ns (another
scan input, ``scan_in[5]``, untouched) and hold +0.055 ns at the fast
corner, against +0.061 ns before.

3 Run M2 on the A0 layout
=========================

M2 ran on commit 461488c, on the A0 layout of run E1, with 928 spare cells
and every read-data register at its pins. That checkout rebuilt the base
layout from commit 36993a9's flow to the same final DEF (md5
384b39dc...), and the ECO's final DEF has sha256 a77fa619.... Sign-off found nothing failing there, so the stage sized only
the ``turn[0]`` drivers: the six registers of drive 1 (the other two already
had drive 2) and six ``sg13g2_buf_1`` behind them. It added no cell and routed
43 nets again, with no router violation and no antenna violation. Edit,
route, fill, final report and GDS merge took under a minute, and each
sign-off run about 85 s.

The table gives each sized driver with the worst setup slack through it,
timed by the stage on each run's parasitics.

==========================================  =============  ===========  ==========  ==========
Net                                         Driver         Sized to     Before ns   After ns
==========================================  =============  ===========  ==========  ==========
analysis ``g_stream[1]`` ``turn[0]``        sdfrbpq_1      sdfrbpq_2    +0.541      +0.517
analysis ``g_stream[2]`` ``turn[0]``        sdfrbpq_1      sdfrbpq_2    +0.417      +0.503
analysis ``g_stream[3]`` ``turn[0]``        sdfrbpq_1      sdfrbpq_2    +0.419      +0.386
synthesis ``g_stream[1]`` ``turn[0]``       sdfrbpq_1      sdfrbpq_2    +0.372      +0.434
synthesis ``g_stream[2]`` ``turn[0]``       sdfrbpq_1      sdfrbpq_2    +0.615      +0.708
synthesis ``g_stream[3]`` ``turn[0]``       sdfrbpq_1      sdfrbpq_2    +0.381      +0.475
six buffer nets behind them                 buf_1          buf_2        +0.591 to   +0.685 to
                                                                        +2.212      +2.317
==========================================  =============  ===========  ==========  ==========

Two of the selects lost 25 and 33 ps through their register. The larger
register's input load and its rerouted wires are the likely cause, which
was not analysed further. The worst transition on the select nets after the ECO is 0.177 ns.

The table gives sign-off's figures before and after the ECO.

=======================================  ================  ================
Figure                                   Before (base)     After (ECO)
=======================================  ================  ================
Verdict, ``--only slack,electrical``     PARTIAL, 2 pass   PARTIAL, 2 pass
Setup, 160 MHz, slow, ``func``           +0.3072 ns        +0.3072 ns
Hold, fast                               +0.0551 ns        +0.0551 ns
Slew, load, fanout                       0 pins over       0 pins over
Setup and hold at 137.5 MHz              not run           +1.3299, +0.0551
=======================================  ================  ================

The worst setup path is an SRAM read (``u_analysis_line1.u_sram/A_DOUT[7]``
to its read-data register), and the worst hold a delay line's ``A_DIN``,
both untouched. The audit finds 54,120 instances and no cell outside the
approved list in the ECO's final netlist.

4 Paths not taken by M1 or M2
=============================

Neither layout had a net over a limit or a hold miss, so the slew, fanout,
buffer and delay-cell edits did not run on them. They ran once on the A0
layout with sign-off's constraints changed in a scratch copy of its run (a
transition limit of 0.45 ns and a hold uncertainty of 0.11 ns). The stage
then sized 245 cells and added 175 (buffers and four delay cells), its own
timing left 3 of 405 nets over the planted limit and no hold miss, and the
router took the 1,132 nets to no violation, curing 12 antenna violations
on the way. Those copies and their results are not kept, and sign-off did
not judge that layout.

5 Not run or not shown
======================

* Output ports whose budget counts from a reference register time up to
  0.116 ns worse in the stage than in sign-off (``scan_out[7]``: -0.208
  against -0.092 ns), because the router's timer gives the reference
  register's clock an earlier arrival than sign-off's timer (7.836 against
  8.002 ns there). The stage therefore mends such ports further than
  sign-off needs. Input ports agree within 3 ps.
* The stage's own prediction holds only for sized cells, whose nets keep
  their extracted wires. New cells are judged by the sign-off run after
  the ECO alone.
* Only the 160 MHz grade drives the stage. The 137.5 MHz figures of M2 come
  from one ``--only slack,electrical`` run by hand.
* No whole sign-off ran on either ECO layout: DRC, LVS, antenna, placement,
  routing, clock and equivalence checks are still to run on A0's final
  layout. The project's scan shift and equivalence runs were not repeated
  on the ECO netlist.
* Run M1's layout A7 is not kept, and M1's figures come from a layout that
  release 1.2 does not use.
