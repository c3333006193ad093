.. ==========================================================================
.. r8_release.rst : release run of version 1.5
.. ==========================================================================

=============================
R8 Release run of version 1.5
=============================

1 Run
=====

Release run R8 ran ``make release`` on commit 0b33382 in a fresh clone,
with an empty build folder (a link to a new folder) and an empty HOME. It
built the shared synthesis, then the strip and the compact outline side by
side, each to the GDS with its ECO stage, kept database, project checks,
drill, extra-rule DRC beside the sign-off of both grades with the release
bars, views and their check, worst paths, hold paths and power analysis.
It ended with exit 0 after 5,114 s (85 minutes). The CI rehearsal
(``.ci/run``, fresh clone of the same commit, empty HOME) ran at the same
time and passed in 951 s.

2 Layouts
=========

Both final DEFs are those of the sign-off runs W4 and X1, so the figures
of record W4 and X1 hold for the release.

========  ================================  ========
Outline   Final DEF md5                     Same as
========  ================================  ========
strip     8bdbbd2e4f4f1c0a08c03050eb626565  run W4
compact   710700097ca07ecfb8fed2d6f249ddb5  run X1
========  ================================  ========

3 Sign-off
==========

Every configuration gave SIGNOFF PASS with ``--release``, 30 checks
passed (record 20 of 20, goals 8 of 8, with the power goals and, for the
compact outline, its die window), and frozen, rebuilt, levels and faults
not applicable. The kit's extra DRC rules found no marker on either GDS,
and each extra-rule run read the same GDS as its outline's two grades.

==========================  ============  ============  ========  ==========================
Configuration               Setup ns      Hold ns       Power mW  Extra-rule DRC, GDS sha256
==========================  ============  ============  ========  ==========================
carrier_router              +1.456        +0.035        55.130    0 markers (3,501 s),
carrier_router_160          +0.433        +0.035        64.098    1ee89ace54e49392...
carrier_router_compact      +1.367        +0.028        55.268    0 markers (2,972 s),
carrier_router_compact_160  +0.344        +0.028        64.261    fb62fc63c35eb611...
==========================  ============  ============  ========  ==========================

4 Project checks and hand-off
=============================

Every project check of both outlines passed and every planted fault
failed, as the release requires. The drill of the metal-only means spliced
in its first round on both kept databases (``build/b0`` and
``build/compact/b0_compact``). The views check passed at both grades of
both outlines and at the four other points, with the models' 6 ps
reserve.

=========  =====================  =====================  ============================
Outline    Views, both grades     Least pessimism        Least pessimism, four points
=========  =====================  =====================  ============================
strip      68 of 68, 71 of 71     +5.9 ps                +3.5 ps (slowest)
compact    68 of 68, 71 of 71     +6.3 ps                +0.9 ps (strong)
=========  =====================  =====================  ============================

5 Not checked
=============

The run used the machine's own tools as installed and did not check the
releases 1.0 to 1.4 again, whose commits are unchanged.
