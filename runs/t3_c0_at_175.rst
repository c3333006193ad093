.. ==========================================================================
.. t3_c0_at_175.rst : C0's released layout timed at 5.714 ns
.. ==========================================================================

T3: C0's layout at the 175 MHz grade's period
=============================================

Run T3 timed C0's released layout, the final netlist and slow-corner
sign-off parasitics of run CS1 at 160 MHz, at a ``clk`` period of 5.714 ns,
without changing it. ``make STEPPING=c1 grade-timing`` ran
``scripts/endpoint_slack.tcl`` in ``func`` and ``shift`` with the
constraints of commit 738e9fd, and ``scripts/endpoint_classes.py`` sorted
every setup endpoint below the 0.20 ns margin that repair keeps. Hold does
not move with the period and was not timed again. ``make
grade-timing-fault`` feeds the sorting the func lines without their header,
as a stopped run leaves them, and it fails.

1 Endpoints by class
====================

The table gives, for ``func`` at the slow corner, the endpoints below the
margin, those below zero and the worst slack of each class. In ``shift``
(40 ns) no endpoint is below the margin, and no net is above the 1.0 ns
transition limit in either mode.

============================================  =====  =======  ========
Class                                         Below  Below 0  Worst ns
============================================  =====  =======  ========
SRAM read                                     304    226      -0.133
Operand crossbar and coefficient broadcast    19     10       -0.205
Butterfly sums                                23     1        -0.021
Sequencer broadcast                           5      0        +0.024
Port paths (``out2_tready`` to credits)       1      0        +0.197
Lane accumulate, multiply and result          0      0        >+0.2
Every other class                             0      0        >+0.2
Total                                         352    237      -0.205
============================================  =====  =======  ========

The worst slacks are those that the plan for C1 expected from C0's slack
at 160 MHz less 0.536 ns, class by class.

2 Causes
========

* SRAM read. Each macro's read data to its read-data registers, with C0's
  clock offsets of 0.12 to 0.35 ns, which its flow chose for a 160 MHz
  read budget. By macro: synthesis pair 1 -0.133 ns (64 endpoints below
  0), synthesis pair 0 -0.102 (64), analysis pair 0 -0.069 (64), the
  coefficient memory -0.052 (16), the routing buffer -0.013 (18) and
  analysis pair 1 +0.002. The input side of every macro has at least
  2.5 ns to spare. Fix: offsets from each read budget at 5.714 ns, up to
  0.6 ns ahead. The offset script already aims each pin from its own read
  slack, so a layout built at 5.714 ns takes larger offsets by itself.
* Operand crossbar. Every one of the 19 endpoints starts at the frame
  sequencer's one operand-stage kind register ``stage_kind[3]`` at the
  west end and ends at a lane's operand register, 11 of them in slice 3
  (worst ``g_slice[3].g_lane[0].operand[7]``, -0.205 ns), 6 in slice 0 and
  2 in slice 2. Fix: a copy of the register per slice, loaded from the
  same next state and placed in its slice, and the sequencer at the middle
  of the strip (finding FD1).
* Butterfly sums. ``turn`` and ``held_index`` select a stored sum for the
  18-bit add, 23 endpoints in seven of the eight transforms (worst
  synthesis transform 1, ``final_im[17]``, -0.021 ns). Fix: the butterflies
  with their registers and their swap selects driven for the new period.
* Sequencer broadcast. ``stage_last[8]`` to the analysis transforms'
  ``drain_group``, +0.024 ns at stream 3. The sequencer at the middle
  halves the distance.
* Port path. ``out2_tready`` through the credit logic to
  ``read_pointer[3]``, +0.197 ns, which the port reach at 175 MHz bounds
  (section 20.1 of the specification).

3 What follows
==============

C1's changes follow this list: the per-slice copy of the kind register as
the one RTL change, the control units placed along the data flow, the
offsets and drive from the layout built at 5.714 ns, and tighter stream
guides. C1's own record gives the same classes on its layout at each
grade.
