.. ==========================================================================
.. r10_release.rst : release run of version 1.7
.. ==========================================================================

==============================
R10 Release run of version 1.7
==============================

1 Run
=====

Release run R10 ran ``make release`` on commit 0b11172 in a fresh clone,
with an empty build folder (a link to a new folder) and an empty HOME. It
built B0's synthesis, then the three layouts side by side: B0's strip and
compact outline from B0's netlist and stepping C1 (``DERIVATIVE=c1``)
from its own synthesis, each to the GDS with its ECO stage, kept
database, project checks, drill, extra-rule DRC beside the sign-off of
its grades with the release bars, views and their check, worst paths,
hold paths and power analysis. At the end it checked B0's netlist and
both B0 DEFs against their signed-off digests. It ended with exit 0 after 8,923 s (149 minutes).

The flows ran at their own thread counts (four, and eight from the clock
tree on), the three side by side. In the sign-off phase each layout ran
its grades one after another at three threads and its extra-rule DRC at
two, 15 threads in all; C1 has three grades and B0's layouts two. The
extra-rule DRC of each GDS (106 to 123 minutes) was the longest part,
beside C1's three grades and their views. Release 1.6's run R9 took 139
minutes.

2 Layouts
=========

The three final DEFs are those of runs W4, X3 and N24 (signed off in
N30), so the figures of those records hold for the release, and ``make
b0-unchanged`` checked B0's three files with its planted digest.

==============  ================================  ================
Layout          Final DEF md5                     Same as
==============  ================================  ================
B0 strip        8bdbbd2e4f4f1c0a08c03050eb626565  run W4
B0 compact      0d6461a07f2954413a9e5908f98ddbcd  run X3
C1              6a5343e0b896e0059707351815c275c1  run N24 (N30)
==============  ================================  ================

B0's synthesized netlist had md5 8acc098654b8aac2fd826004b621e003, its
signed-off digest.

3 Sign-off
==========

Every configuration gave SIGNOFF PASS with ``--release``, 30 checks
passed (record 20 of 20, goals 8 of 8 for B0 and 9 of 9 for C1), and
frozen, rebuilt, levels and faults not applicable. The kit's extra DRC
rules found no marker on any of the three GDS files (strip 7,214 s,
compact 6,343 s, C1 7,352 s), and each extra-rule run read the same GDS as
its layout's grades. The GDS files' digests differ from those of the
sign-off records, whose DEFs they share.

============================  ========  ========  ========  ========================
Configuration                 Setup ns  Hold ns   Power mW  GDS sha256
============================  ========  ========  ========  ========================
carrier_router                +1.456    +0.035    55.130    fb6dcbd01a36d2f0...
carrier_router_160            +0.433    +0.035    64.098    same
carrier_router_compact        +1.455    +0.050    54.752    4c2388ed195c3f23...
carrier_router_compact_160    +0.432    +0.050    63.658    same
carrier_router_c1             +1.719    +0.055    54.843    f84ba8fea64bd6ef...
carrier_router_c1_160         +0.696    +0.055    63.768    same
carrier_router_c1_175         +0.160    +0.055    69.722    same
============================  ========  ========  ========  ========================

4 Project checks and hand-off
=============================

Every project check of the three layouts passed and every planted fault
failed, as the release requires. C1's run held its netlist proof, its
benches with their faults, the read-gate proof, C1's proof against C0
with its four planted faults, the drop-in check on the placed and final
DEF and on the hand-off LEF, and the control-unit check on the placed and
final DEF, each with its faults. The drill of the metal-only means
spliced in round 2 on C1's kept database, one spare without pin access
left out. The views check passed at the three grades and at the four
other points on C1, and at both grades and the four points on B0's
layouts. C1's power analysis held its three grades to W2's measure.

5 Not checked
=============

The run used the machine's own tools as installed. It did not build C0,
whose flow run N41 rebuilt on this release's scripts, and it did not
check releases 1.0 to 1.6 again, whose commits are unchanged.
