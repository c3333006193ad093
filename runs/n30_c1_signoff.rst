.. ==========================================================================
.. n30_c1_signoff.rst : sign-off of stepping C1 at three grades
.. ==========================================================================

N30: C1 signed off at 137.5, 160 and 175 MHz
=============================================

Run N30 signed off C1's layout of run N24 (commit 060191b, final DEF md5
6a5343e0..., GDS sha256 de9c7c47...) with ``--record`` at each grade, from
a checkout of commit 9a8329e, whose later commits change no input of the
layout. The grades ran one after another at eight threads, 175 MHz first,
and the extra-rule DRC ran beside them from ``carrier_router_c1_drc`` at
three threads on the same GDS. Every grade gave SIGNOFF PASS with 29 checks
within its goals. The extra-rule DRC passed with no marker in 3,375 s on
the GDS that the three grades read (sha256 de9c7c47...); as a DRC-only
configuration its verdict is PARTIAL, with the SRAMs as black boxes and
density not checked.

::

  SIGNOFF PASS carrier_router_c1_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS carrier_router_c1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS carrier_router_c1_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are the following.

==============================  ============  ============  ============  ====================
Figure                          137.5 MHz     160 MHz       175 MHz       Goal
==============================  ============  ============  ============  ====================
Setup, slow corner, func        +1.719 ns     +0.696 ns     +0.160 ns     no negative slack
Setup, shift                    +19.303 ns    same          same          no negative slack
Hold, fast corner               +0.055 ns     same          same          no negative slack
Workload power                  54.843 mW     63.768 mW     69.722 mW     55.5, 64.5, 70.6 mW
Standard cell area              1,141,339     same          same          at most 1,170,000 um2
Die                             3356.16 x 858.06 um, 2,879,787 um2          C0's die
Clock skew at sign-off          0.324 ns      same          same          0.6 ns
Static IR drop per rail         0.066%        0.077%        0.084%        3%
Routed wire                     3.527 m       same          same          none
Cells at synthesis              38,935        same          same          66,000 at most
==============================  ============  ============  ============  ====================

Against C0's run CS1, power is 0.29, 0.33 and (C0's 160 MHz figure scaled
to 175 MHz) 0.39 mW lower, and the cell area 10,170 um2 (0.9%) smaller,
mostly in hold cells (1,807 against 3,681 by ``make hold-cells``). The
routed wire is 5.5% longer (3.527 against 3.343 m), from the unit guides
that bring the control units to their loads. Setup at 137.5 and 160 MHz
is 0.365 ns better than C0's, since the layout is built at 5.714 ns.

The project's own checks ran on the same layout beside the sign-off
(``make STEPPING=c1`` with the targets of C1's sign-off list): the ECO
stage's fault, figures and their faults (skew 0.304 ns slow and 0.137 ns
fast, hold cells 1.41% of cell area), audit, floorplan and scan check
(51.92% start, 8 chains of 1,409 to 1,410 flops, read-data reach 49.8 um),
spares and their reach, port reach at 400 um (376.9 um register, 320.3 um
pin wire on the placed layout, 376.2 and 321.2 um on the final one), the
placed and final equivalence, scan
shift and its fault, the four-state reset state on the layout, the kept
database and the drill with their faults, the spare flops, the netlist's
equivalence, gate-level simulations, the bench and its faults, the read
gate proof, C1's proof against C0 with its faults, the drop-in check on
the placed DEF with its faults, and the control-unit check on the placed
and final DEF with its faults. Each passed and each planted fault failed.
