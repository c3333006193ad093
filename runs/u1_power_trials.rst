.. ==========================================================================
.. u1_power_trials.rst : trial layouts U1 to U3 of release 1.4
.. ==========================================================================

=====================================
Trial layouts U1 to U3 of release 1.4
=====================================

1 Runs
======

Three trial layouts took the clock gating of release 1.4 through the whole
flow, ECO stage included, before the record run. Each was judged by the
sign-off command at its own out folder. Their commit messages call them
T1 to T3, a name that record T1 of release 1.1 already has.

=====  ===============================================  ===========================================
Run    Tree                                             Sign-off
=====  ===============================================  ===========================================
U1     RTL changes C1 to C6 (89fa0f9) on main 92232e3   137.5 MHz, power, IR, slack, electrical,
                                                        clocks only
U2     main 1b461c0 (C1 to C7, gate placement, select   whole run at both grades
       sizing) with the cluster gates of d99074e
U3     main 5cfa4b9 (enable of each cluster gate on     whole run at both grades
       its flop's Q)
=====  ===============================================  ===========================================

2 Results
=========

The figures below are sign-off's. Record fails in U2 and U3 at both grades
only because power_mw lies more than 2% under run W2's recorded figure.

=====================  ========  ========  ========  ========  ========
Figure                 W2        U1        U2        U3        U3 160
=====================  ========  ========  ========  ========  ========
power_mw               63.962    55.651    54.998    54.976    63.920
setup slack, ns        +1.374    +1.431    +1.430    +1.431    +0.409
hold slack, ns         +0.036    +0.017    +0.067    +0.020    +0.020
constrained            pass      not run   fail      pass      pass
verdict                PASS      partial   FAIL      FAIL      FAIL
=====================  ========  ========  ========  ========  ========

U1 met the 57.5 mW goal on the first attempt, 8.3 mW under W2. Its
transform register read gate cost power on the analysis bank, whose read
word moves in 97% of cycles: the gate and the tracking registers drew
0.22 mW, and the read registers 0.06 mW more than in W2. The synthesis
bank's gate saved 0.22 mW net. C7 keeps the gate on the synthesis bank
only.

U2 gave each spare cluster a clock gate with its enable on the cluster's
tie-low. Sign-off's constrained check then failed at both grades:

.. code-block:: text

   fail endpoints/func: 60 endpoints are unconstrained: g_stream[2].u_stream_out.g_word[7].stored[5]$_DFF_P_/SCD, ...
   fail endpoints/shift: 60 endpoints are unconstrained: ...

Every endpoint was the scan input after a spare flop. The timer takes the
gated clock as a constant once the enable is a tie cell, in shift too,
although the test enable follows ``scan_en`` there, so the spare flop
launches nothing. OpenROAD's own check_timing gave the same 60 endpoints in
both modes. U3 puts the enable on the spare flop's own Q, which the core
reset clears: the gate stays shut in function, the timer sees a clock, and
constrained passes at both grades. A change that uses the flop moves the
enable to the cluster's tie-high, as before.

U3's layout has 60 spare clusters, two more than W2's 58, because the
sequencer's registers spread further along the strip (zone 474 to
1124 um against 615 to 1141 um), and the rule of specification section 15
puts a cluster midway in each pitch of that zone. Its skew at the slow
corner is 0.312 ns by the project's script (0.187 ns in W2), within the
0.6 ns limit, and every clock gate enable is timed in both modes.

3 Not checked
=============

U1 ran no function, equivalence, DRC or LVS check. None of the three ran
the metal-only drill, the proofs or the views.
