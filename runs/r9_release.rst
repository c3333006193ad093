.. ==========================================================================
.. r9_release.rst : release run of version 1.6
.. ==========================================================================

=============================
R9 Release run of version 1.6
=============================

1 Run
=====

Release run R9 ran ``make release`` on commit 2035a44 in a fresh clone,
with an empty build folder (a link to a new folder) and an empty HOME. It
built B0's synthesis, then the three layouts side by side: B0's strip and
compact outline from B0's netlist and stepping C0 from its own synthesis,
each to the GDS with its ECO stage, kept database, project checks, drill,
extra-rule DRC beside the sign-off of both grades with the release bars,
views and their check, worst paths, hold paths and power analysis. At the
end it checked B0's netlist and both B0 DEFs against their signed-off
digests. It ended with exit 0 after 8,317 s (139 minutes).

The flows ran at their own thread counts (four, and eight from the clock
tree on), the three side by side. In the sign-off phase each layout ran
its two grades at three threads and its extra-rule DRC at two, 15 threads
in all. The extra-rule DRC of each GDS ran for 89 to 104 minutes beside
its two grades and was the longest part of the run. Release 1.5's run
R8, with two layouts, four DRC threads and eight for the grades, took 85
minutes.

2 Layouts
=========

The three final DEFs are those of the sign-off runs W4, X3 and CS1, so the
figures of those records hold for the release, and ``make b0-unchanged``
passed on B0's three files with its planted digest failing.

==============  ================================  ========
Layout          Final DEF md5                     Same as
==============  ================================  ========
B0 strip        8bdbbd2e4f4f1c0a08c03050eb626565  run W4
B0 compact      0d6461a07f2954413a9e5908f98ddbcd  run X3
C0              2fdc6d378a239e5cca68350bb9119950  run CS1
==============  ================================  ========

B0's synthesized netlist had md5 8acc098654b8aac2fd826004b621e003, its
signed-off digest.

3 Sign-off
==========

Every configuration gave SIGNOFF PASS with ``--release``, 30 checks
passed (record 20 of 20, goals 8 of 8 for B0 and 9 of 9 for C0 with its
cell-area goal), and frozen, rebuilt, levels and faults not applicable.
The kit's extra DRC rules found no marker on any of the three GDS files,
and each extra-rule run read the same GDS as its layout's two grades.

============================  ========  ========  ========  =================================
Configuration                 Setup ns  Hold ns   Power mW  Extra-rule DRC, GDS sha256
============================  ========  ========  ========  =================================
carrier_router                +1.456    +0.035    55.130    0 markers (6,269 s),
carrier_router_160            +0.433    +0.035    64.098    3edae321b61a26d4...
carrier_router_compact        +1.455    +0.050    54.752    0 markers (5,369 s),
carrier_router_compact_160    +0.432    +0.050    63.658    131bea1ab214d65d...
carrier_router_c0             +1.354    +0.046    55.128    0 markers (6,125 s),
carrier_router_c0_160         +0.331    +0.046    64.100    6cf890d6cf32f383...
============================  ========  ========  ========  =================================

4 Project checks and hand-off
=============================

Every project check of the three layouts passed and every planted fault
failed, as the release requires. C0's run held its netlist proof, its
benches with their faults, the read-gate proof and its port proof against
B0 with the ten planted faults. The drill of the metal-only means spliced
in round 1 on the strip's kept database, in round 2 on the compact
outline's (one shut-in spare left out) and in round 3 on C0's (two
tie-high cells left out). The views check passed at both grades and at
the four other points on every layout, with the models' 6 ps reserve.

5 Not checked
=============

The run used the machine's own tools as installed and did not check the
releases 1.0 to 1.5 again, whose commits are unchanged.
