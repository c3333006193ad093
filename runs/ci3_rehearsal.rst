.. ==========================================================================
.. ci3_rehearsal.rst : CI rehearsals with C1's whole chain
.. ==========================================================================

==================================================
CI3 and CI4: CI rehearsals with C1's whole chain
==================================================

After C1's RTL change, its proof against C0 and the drop-in and
control-unit checks landed, ``.ci/run`` ran twice more in fresh clones with
an empty build folder and an empty HOME. C1's chain now holds, beside
record CI2's targets, C1's proof against C0 under its 300 s wall limit and
the drop-in and control-unit checks on C1's placed layout with their
planted faults.

Both rehearsals ran on a loaded machine. CI3 (commit 3490bb3) ran beside
C1's sign-off at 160 MHz (run N30, eight threads), its extra-rule DRC
(three threads) and the views of C1's layout (four threads). CI4 (commit
0b11172) ran beside the same DRC and views and, for its last five
minutes, the start of release run R10.

======  =======  ==============================  ===========================  ======
Run     Commit   C1's chain (``ci-c1``) ended    B0's chain and the end       Result
======  =======  ==============================  ===========================  ======
CI2     b6dbda1  7.1 min (three checks not yet)  13.0 min                     exit 0
CI3     3490bb3  16.3 min                        21.9 min (1,315 s)           exit 0
CI4     0b11172  13.3 min                        19.2 min (1,153 s)           exit 0
======  =======  ==============================  ===========================  ======

Every check passed and every planted fault failed in both. C1's proof
took 123 s (CI3) and 90 s (CI4) of wall time, and C0's proof against B0
131 and 98 s, each within its 300 s limit. B0's chain, which is the same
as in release 1.6, sets CI's length, and it took 13.0 minutes in CI2 on a
lighter load. CI3 went past the 20 minute aim on a machine running about
twice its cores' worth of jobs. Neither rehearsal ran on an idle machine,
so CI's length on one is not measured in this release beyond CI2.
