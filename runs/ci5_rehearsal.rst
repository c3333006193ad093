.. ==========================================================================
.. ci5_rehearsal.rst : CI rehearsal with C1's netlist and layout checks
.. ==========================================================================

=============================================================
CI5: CI rehearsal with C1's netlist proofs and early sign-off
=============================================================

Until commit c380086, C1's CI chain synthesized and placed C1 but proved
neither netlist against C1's RTL, ran no early sign-off on C1's three
configurations and shifted none of C1's chains. Its only proofs compared
RTL with RTL (C1 against C0, C0 against B0). The floorplan and scan check
also passed a placed DEF in which no chain was stitched, printing SKIP for
the chains.

1 Change
========

C1's chain is now two makes that ``make ci`` starts beside B0's chain:

==================  ==================================================================
Part                Targets
==================  ==================================================================
``ci-c1-function``  sign-off function checks at three grades, bench and its faults,
                    reset fault, read-gate proof and fault, C0's and C1's proofs
``ci-c1-layout``    synthesis, placement, reset runs, audit, floorplan and scan check,
                    spares, placement check, port reach, drop-in, control units (all
                    with faults), ``equiv``, ``equiv-fault``, ``signoff-early`` at
                    three grades, ``scan-shift``, ``scan-shift-fault``
==================  ==================================================================

The floorplan and scan check now fails the chain and chain-length items
when no ``scan_in`` port reaches an SCD pin, and ``check-floorplan-fault``
plants that case: a copy of the placed DEF with every SCD connection taken
off its net. On C1's placed DEF of this run the check before the change
passed that copy, and the check after it failed:

::

   before: SKIP  scan chains              not stitched yet: no scan_in port reaches an SCD pin, lengths unchecked
           FLOORPLAN CHECK PASS
   after:  FAIL  scan chains              none stitched: no scan_in port of 8 reaches an SCD pin
           FAIL  scan chain lengths       0 of 11276 scan flops on a chain
           FLOORPLAN CHECK FAIL

2 Run
=====

``.ci/run`` ran in a fresh clone of c380086 with an empty build folder and
an empty HOME. The machine ran nothing else but a few short simulations of
one or two seconds each. The three chains ran at four threads each.

=================  =======================  ======
Chain              Ended after              Result
=================  =======================  ======
C1, layout part    6.0 min                  pass
C1, function part  11.4 min                 pass
B0 and the end     19.2 min (1,150 s)       exit 0
=================  =======================  ======

Every check passed and every planted fault failed, in B0's chain as in
C1's. C1's lines from ``build/c1/ci_layout.log``:

::

   synthesized netlist: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   placed netlist: EQUIVALENT (exit 0) ...
   equiv fault: exit 1 after 59 s, NOT-EQUIVALENT (exit 1)
   carrier_router_c1      early: PASS exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21
   carrier_router_c1_160  early: PASS constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23
   carrier_router_c1_175  early: PASS exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23
   SCAN SHIFT PASS: 8 chains, 1666 shift cycles
   FAIL  chain 2 position 0: scan_in[2] reaches flop ... (swapped chains, as planted)
   FAIL  scan chains              none stitched: no scan_in port of 8 reaches an SCD pin (planted)

Each early run ended SIGNOFF PARTIAL, its best verdict, with 61,220 timed
endpoints and 11 exceptions; placement is not applicable there, as the kit
needs no taps. C1's proof took 33 s of induction and 89 s of simulation,
C0's against B0 48 s and 84 s, within their 300 s limits.

3 Not covered
=============

B0's chain is unchanged and sets CI's length. It took 19.2 minutes here
against 13.0 in CI2, because C1's two parts now run beside it for their
first 11 minutes. The early runs judge the SDC, constraints and
exceptions with ideal clocks and no parasitics; slack stays with the whole
sign-off (run N30). The equivalence proofs hold scan off, and the shift
run covers shift mode on the placed netlist only.
