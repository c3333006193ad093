.. ==========================================================================
.. c0_bench.rst : benches, coverage and mutants on stepping C0
.. ==========================================================================

B3: benches, coverage and mutants on stepping C0
================================================

1 Runs
======

C0 keeps B0's function at every port, so the locked bench runs unchanged on
C0's RTL. ``STEPPING=c0`` sets ``DESIGN_FILE`` to C0's design description,
and the bench targets already took their RTL files and macro models from
it (commit 0bd0574). They still read the bench runs from B0's design
description and always loaded the kit's two-port core model. Both now
follow ``DESIGN_FILE`` and its macro list, and ``reset-state-rtl`` runs the
four-state reset on the RTL without synthesis (commit 8907bd0). The bench
runner in ``tb/`` reads B0's design description and cannot be changed, so
``make bench`` under ``STEPPING=c0`` now stops with an error instead of
building B0 (commit aaf1e81).

Sign-off's function checks ran at both grades, one at a time at 4 threads,
each into its own folder:

.. code-block:: text

   signoff run signoff/carrier_router_c0.toml     --only bench,coverage,mutants -j 4 --out build/signoff_function/c0
   signoff run signoff/carrier_router_c0_160.toml --only bench,coverage,mutants -j 4 --out build/signoff_function/c0_160
   signoff run signoff/carrier_router.toml        --only bench,coverage,mutants -j 4 --out build/signoff_function/b0

The 137.5 MHz run used commit 0bd0574, the other two aaf1e81, whose
changes lie in ``tools/`` and the Makefile only. B0's run gives its figures
on the same day's RTL for comparison. The 137.5 MHz C0 run reported:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 99 s
           pass lines: 100 % (at least 90), 659 of 659 covered
           pass branches: 99.145 % (at least 90), 232 of 234 covered; not rtl/reset_sync.sv:64 (cond_then), rtl/reset_sync.sv:65 (cond_then)
   PASS  mutants      2 of 2 items passed, 271 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

2 Results
=========

The table compares C0 at both grades with B0 on the same commit and with
B0's recorded figures: coverage and mutants from run W2, sample period and
latency from ``runs/signoff.csv`` (run W4).

=========================  ==============  ==============  ==============  ==============
Figure                     C0, 137.5 MHz   C0, 160 MHz     B0, 137.5 MHz   B0, recorded
=========================  ==============  ==============  ==============  ==============
Bench items                16 of 16        16 of 16        16 of 16        -
Sample period, cycles      40              40              40              40
Latency, cycles            529             529             529             529
Lines covered              659 of 659      659 of 659      658 of 658      100%
Branches covered           232 of 234      232 of 234      230 of 232      99.1%
Mutants caught, all        28 of 30        28 of 30        29 of 30        28 of 30
Mutants caught, control    18 of 20        18 of 20        19 of 20        19 of 20
Time, bench / mutants      95 / 271 s      105 / 297 s     99 / 284 s      -
=========================  ==============  ==============  ==============  ==============

C0's wrapper of the routing buffer adds one line and the two arms of its
address select, which picks the write or the read address for the one
port. The two branches not taken are the ``test_mode`` arms of
``reset_sync``, which no func-mode run selects, as in B0. Both C0 grades
drew the same 50 mutants, since the draw follows the RTL's text and not
the clock period.

3 Survivors
===========

The four survivors below are the same at both grades. No test at the ports
can catch any of them, so the bench is unchanged. Mutants 19 and 106 also
survive in B0's draw on the same commit. Mutants 13 and 109 are new to
C0's draw, although B0's single-port wrappers hold the same register.

=====  =======  ==============================================================  ======================================================
No.    Draw     Place and mutation                                              Why no port shows it
=====  =======  ==============================================================  ======================================================
13     all      ``rtl/c0/sram_1p_256x64.sv`` line 100, ``access_done`` stuck    The read-data register loads in every cycle instead
                at 1 in ``u_synthesis_bank.u_synthesis_pair1``                  of after each access. The kit's model changes its
                                                                                read data only on an edge with the enable pin high,
                                                                                and the register loads after that edge in both, so
                                                                                it always holds the same word. A clear sets the
                                                                                flag in both, so the first load is the same too.
109    control  the same in ``u_synthesis_bank.u_synthesis_pair0``              As mutant 13.
19     all      ``rtl/sync_cell.sv`` line 16, ``first_stage`` of                During a core reset the stage follows ``request``
                ``u_register_file.u_request_sync`` never reset                  instead of holding 1. It differs only where
                                                                                ``request`` is low at release, and then
                                                                                ``request_armed`` is set one edge earlier. The APB
                                                                                side starts no request until it has seen the clk
                                                                                domain out of reset through two pclk flops, so the
                                                                                flag is set in both before a new request arrives.
106    control  ``rtl/frame_sequencer.sv`` line 540, ``analysis_stage_fetch``   The staged clear rises two edges ahead of the
                never reset                                                     reset and gates its input to 0, and the sequencer
                                                                                stays stopped until software starts it, so the
                                                                                register holds 0 through every reset.
=====  =======  ==============================================================  ======================================================

Sign-off's proof could not replace mutants 13 and 109, because it cuts the
macro out and then lets its read data change on any edge. A proof of the
project's own now covers them (commit 514ca00). ``make read-gate-proof``
takes the pair wrapper and a copy with the mutation, joins both to one
macro modelled by the proofs' port model (read data changes only on an edge
with the enable and read enable high, as in the kit's behavioural model),
holds ``scan_en`` low and leaves every other input free. The read data of
the two is equal from the second edge of a clear on, proved by PDR and by
k-induction at depth 8, each in under a second. Every reset clears the
wrapper for longer than that. ``make read-gate-proof-fault`` alters the
copy so that its gate never opens after a clear, and PDR fails on it:

.. code-block:: text

   held_open_pdr: PASS, expected PASS
   held_open_induction: PASS, expected PASS
   fault_pdr: FAIL, expected FAIL
     failed assertion read_gate_miter._witness_.check_189 at read_gate_miter.sv:54.7-54.43 step 5

Mutants 19 and 106 rest on the reasoning in the table and were not proved.

4 Project benches on C0
=======================

Every target below ran under ``STEPPING=c0`` and passed. The same targets
under ``STEPPING=b0`` ran from the same checkout and passed too, with B0's
sources and models as before the change. Every bench-sim log of C0 is the
same as B0's line for line, figures included, and so are the RTL logs of
the four-state reset.

=========================  ==========================================  ========================================
Target                     Input                                       Result
=========================  ==========================================  ========================================
``bench-sim``              C0's RTL, 12 runs at 7.2727 and 6.25 ns     24 of 24 pass, 33 s
``bench-fault``            three FLAGS faults in a copy of the RTL     each fails ``commit_applied`` at both
                                                                       grades with its message
``first-index-fault``      butterfly index fault in a copy             all 8 first-index assertions fail first
``reset-state``            C0's RTL and synthesized netlist            6 of 6 pass, 3 pclk phases each
``reset-state-rtl``        C0's RTL                                    3 of 3 pass
``reset-state-fault``      ``out_tvalid`` clear removed                fails on ``out0_tvalid is x``
``reset-state-layout``     C0's final netlist                          3 of 3 pass
``scan-shift``             C0's final netlist and chain order          8 chains of 1,408 to 1,409 flops, pass
``scan-shift-fault``       ``scan_in[2]`` and ``[3]`` swapped          check stops at chain 2, shift misses on
                                                                       chains 2 and 3 alone
=========================  ==========================================  ========================================

The synthesized netlist came from ``make STEPPING=c0 reset-state`` in this
checkout and has the same md5 as the main build's. The final netlist and
chain order were taken from C0's layout in the main build, before that
layout had been signed off, and the scan targets read them through
``SCAN_NETLIST`` and ``SCAN_ORDER``. The layout was built twice while this
run went on, and the three layout targets ran on both builds (netlist md5
a9aedbbf, then 0994e608) with the same results. On the second:

.. code-block:: text

   SCAN CHAIN CHECK PASS
   chain 0  length  1409  compared   257  mismatches     0  unknown     0
   chain 7  length  1408  compared   258  mismatches     0  unknown     0
   SCAN SHIFT PASS: 8 chains, 1665 shift cycles

B0's final netlist from the same build gave chains of 1,415 to 1,416 flops
and passed both scan targets. The table counts the flops in the chains,
spare flops apart.

==================  ==========  ===========  ===========
Chain order         Flops       Spare flops  Logic flops
==================  ==========  ===========  ===========
B0, final           11,327      78           11,249
C0, first build     11,270      76           11,194
C0, second build    11,268      74           11,194
==================  ==========  ===========  ===========

C0 chains 55 logic flops fewer than B0, about what the four removed
wrappers and the buffer's second port account for. The flop names were not
compared one by one.

5 Not run
=========

* Sign-off's gatesim and the release bars were not part of these runs.
  The design check passed at both grades (14 of 14 items) in runs of its
  own, and ``signoff lock`` against the locked copies passed.
* ``tb/run.sh`` does not run C0, by design.
* The scan shift and the layout reset ran on C0's layout before its
  sign-off. They must be run again on the layout that C0 signs off.
* C0's CI chain and sign-off checks do not yet list ``bench-sim``,
  ``bench-fault``, ``first-index-fault``, ``reset-state``,
  ``reset-state-fault`` and the read-gate proof with its fault. Together
  they take under two minutes.
* The equivalence include (``tools/equiv.mk``) and the placed-power include
  still read B0's design description. They are not bench targets, and C0's
  clocks are B0's.
