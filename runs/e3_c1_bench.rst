.. ==========================================================================
.. e3_c1_bench.rst : benches, coverage and mutants on stepping C1
.. ==========================================================================

E3: benches, coverage and mutants on stepping C1
================================================

1 Runs
======

C1 keeps C0's function at every port in every cycle (run Q2), so the
locked bench runs unchanged on C1's RTL, the three files of ``rtl/c1``
in place of the originals. ``STEPPING=c1`` sets ``DESIGN_FILE`` to
``design_c1.json``, and the bench targets already took their RTL files,
bench runs and macro models from it. Two changes were needed. The router
bench and its flag faults ran at 7.2727 and 6.25 ns only, and now add
5.714 ns under ``STEPPING=c1`` (commit 9985c80). Sign-off's function runs
took every core of the machine, and now take ``THREADS`` (commit da833b3).

``make STEPPING=c1 THREADS=3 signoff-function`` ran on commit da833b3 in
7 min 41 s. It ran the lock, the design check and the bench at each grade,
and the coverage and mutants at 137.5 MHz.

.. code-block:: text

   signoff run signoff/carrier_router_c1.toml --only lock,design,bench,mutants,coverage -j 3 --out build/c1/signoff/function
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 121 s
           lines: 100 % (at least 90), 664 of 664 covered
           branches: 99.153 % (at least 90), 234 of 236 covered; not rtl/reset_sync.sv:64 (cond_then), rtl/reset_sync.sv:65 (cond_then)
   PASS  mutants      2 of 2 items passed, 344 s
           all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

2 Results
=========

The table gives C1's figures at each grade against C0's of run B3. The
bench's FIGURE lines are those of the workload run.

=========================  ==============  ==============  ==============  ==============
Figure                     C1, 137.5 MHz   C1, 160 MHz     C1, 175 MHz     C0, run B3
=========================  ==============  ==============  ==============  ==============
Bench items                16 of 16        16 of 16        16 of 16        16 of 16
Sample period, cycles      40              40              40              40
Latency, cycles            529             529             529             529
Workload cycles            19,282          20,265          20,556          -
Lines covered              664 of 664      -               -               659 of 659
Branches covered           234 of 236      -               -               232 of 234
Mutants caught, all        28 of 30        -               -               28 of 30
Mutants caught, control    18 of 20        -               -               18 of 20
Time, bench / mutants      117 / 344 s     56 s            54 s            95 / 271 s
=========================  ==============  ==============  ==============  ==============

The copies add five lines and the two arms of their reset. The two
branches not taken are the ``test_mode`` arms of ``reset_sync``, which no
func-mode run selects, as in C0 and B0. The workload's traffic window,
from ``traffic_from_ns`` to ``traffic_to_ns``, is 10,240 cycles at each
grade, while its whole run differs in length. The 50 drawn mutants and
their verdicts are those of C0's last sign-off in the main build, compared
mutant by mutant with file names and line numbers set aside. None lies in
the copies, which the planted faults of run Q2 cover instead.

3 Survivors
===========

The four survivors are those of C0's draw, with the same reasons, which
run B3 gives in full. No test at the ports can catch any of them, so the
bench is unchanged.

=====  =======  ===============================================================  ================================================
No.    Draw     Place and mutation                                               Why no port shows it
=====  =======  ===============================================================  ================================================
13     all      ``rtl/c0/sram_1p_256x64.sv`` line 100, ``access_done`` stuck     The read-data register loads after the macro's
                at 1 in ``u_synthesis_bank.u_synthesis_pair1``                   access edge in both, so it holds the same word.
                                                                                 ``make read-gate-proof`` proves it.
109    control  the same in ``u_synthesis_bank.u_synthesis_pair0``               As mutant 13.
19     all      ``rtl/sync_cell.sv`` line 16, ``first_stage`` of                 The APB side starts no request until it has
                ``u_register_file.u_request_sync`` never reset                   seen the clk domain out of reset, and by then
                                                                                 the flag is set in both.
106    control  ``rtl/c1/frame_sequencer.sv`` line 543,                          The staged clear gates its input to 0 through
                ``analysis_stage_fetch`` never reset                             every reset, and the sequencer stays stopped
                                                                                 until software starts it.
=====  =======  ===============================================================  ================================================

Mutant 106 lies three lines lower than in C0's file, below the changed
output of the sequencer. Mutants 19 and 106 rest on reasoning and were not
proved.

4 Project benches on C1
=======================

``make STEPPING=c1 THREADS=3 bench-sim bench-fault first-index-fault
reset-state reset-state-fault read-gate-proof read-gate-proof-fault`` ran
on commit c8110c4 in 70 s and passed. Each target read C1's RTL, and each
planted fault a copy of C1's RTL.

=========================  ==========================================  ========================================
Target                     Input                                       Result
=========================  ==========================================  ========================================
``bench-sim``              C1's RTL, 12 runs at 7.2727, 6.25 and       36 of 36 pass
                           5.714 ns
``bench-fault``            three FLAGS faults in a copy of the RTL     each fails ``commit_applied`` at all
                                                                       three grades with its message
``first-index-fault``      butterfly index fault in a copy             all 8 first-index assertions fail first
``reset-state``            C1's RTL and synthesized netlist            6 of 6 pass, 3 pclk phases each
``reset-state-fault``      ``out_tvalid`` clear removed                fails on ``out0_tvalid is x``
``read-gate-proof``        C0's pair wrapper, which C1 keeps           PDR and k-induction pass
``read-gate-proof-fault``  gate that never opens                       PDR fails at step 5
=========================  ==========================================  ========================================

``make STEPPING=c0 bench-sim`` then ran in the same checkout, and each of
its 24 logs at 7.2727 and 6.25 ns is byte for byte C1's. The logs hold the
FIGURE lines and the verdict of each run.

5 Not run
=========

* Sign-off's gatesim and the release bars were not part of these runs.
* ``reset-state-layout``, ``scan-shift`` and ``scan-shift-fault`` need
  C1's layout, which did not exist. C1's chains must be checked on it.
* Coverage and mutants ran at 137.5 MHz only, as the target sets them.
  The draw follows the RTL's text, not the period.
