.. ==========================================================================
.. ci1_rehearsal.rst : CI rehearsal with both steppings' chains
.. ==========================================================================

=============================================
CI1: CI rehearsal with B0's and C0's chains
=============================================

CI runs ``.ci/run``, which calls ``make ci``. With stepping C0 in the
project, ``make ci`` starts C0's chain (``make STEPPING=c0 ci-c0``) in the
background and runs B0's chain beside it, then the compact outline's
placement after B0's, and ends with the digest check of B0's synthesized
netlist and its planted fault. C0's proof against B0 runs there under its
300 s wall limit, and its PDR run and planted faults are left to the
release.

The rehearsal ran ``.ci/run`` in a fresh clone of commit 50e7c0d (branch
of C0's work, before it reached the main line), with an empty build folder
and an empty HOME. It passed with exit 0 after 941 s (15.7 minutes). The
machine was not idle: the sign-off of the compact outline at 137.5 MHz
(run X3, six threads) ran beside it for the whole time, so an idle CI
machine should take no longer.

=======================================  ===========  ==========================================
Chain                                    Ended after  Result
=======================================  ===========  ==========================================
C0 (``ci-c0``, log ``build/c0/ci.log``)  8.1 min      every check passed, 13 planted faults failed
B0 and the compact outline (``ci-b0``)   15.7 min     every check passed, 38 planted faults failed
B0's netlist against its digest          15.7 min     md5 8acc0986..., the changed digest failed
=======================================  ===========  ==========================================

C0's proof took 91 s of wall time (k-induction closed at step 16 in 48 s,
the 1,000-cycle simulation of the miter 91 s), against its limit of 300 s.
Release 1.5's CI, with B0's chain alone, took 822 to 951 s in its two
rehearsals, so C0's chain beside it adds little to CI's length.

Sign-off's lock check reported not applicable in the clone, because the
clone has no specification lock folder beside it. The lock was compared in
the working checkout (``signoff lock``).

A second rehearsal on commit 6c0651a, after the release run R9 and with
nothing else running, passed with exit 0 after 840 s. The commits between
50e7c0d and 6c0651a change records, documents and the tool layer's README
only.
