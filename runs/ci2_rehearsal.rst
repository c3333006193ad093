.. ==========================================================================
.. ci2_rehearsal.rst : CI rehearsal with B0's and C1's chains
.. ==========================================================================

==============================================
CI2: CI rehearsal with B0's and C1's chains
==============================================

With stepping C1 in the project, ``make ci`` starts C1's chain (``make
STEPPING=c1 ci-c1``) in the background beside B0's, then the compact
outline's placement after B0's, and ends with the digest check of B0's
synthesized netlist and its planted fault. C1's chain holds C0's function
checks, netlist, floorplan and placement checks on C1's settings, and C0's
proof against B0 under its 300 s wall limit.

The rehearsal ran ``.ci/run`` in a fresh clone of commit b6dbda1, before
C1's RTL change, with an empty build folder and an empty HOME. At that
commit C1's design descriptions still list C0's RTL, and three of the
chain's checks were not yet written (C1's proof against C0, the drop-in
check and the control-unit placement check), so the clone's ``ci-c1``
left out those three targets and their faults. Nothing else was changed.
It passed with exit 0 after 779 s (13.0 minutes). The machine was loaded:
a C1 layout at four threads and a C1 sign-off run at four threads ran
beside it throughout.

=======================================  ===========  ==========================================
Chain                                    Ended after  Result
=======================================  ===========  ==========================================
C1 (``ci-c1``, log ``build/c1/ci.log``)  7.1 min      every check passed, every planted fault failed
B0 and the compact outline (``ci-b0``)   13.0 min     every check passed, every planted fault failed
B0's netlist against its digest          13.0 min     md5 8acc0986..., the changed digest failed
=======================================  ===========  ==========================================

C0's proof against B0 took 75 s within its 300 s limit. B0's chain sets
CI's length, and C1's chain ends about six minutes before it, which leaves
room for the three checks still to come. Sign-off's lock check reported
not applicable in the clone, which has no specification lock folder beside
it; the lock was compared in the working checkout.
