.. ==========================================================================
.. a1_function.rst : stepping A1 function on the patched RTL
.. ==========================================================================

=====================================
A1F: stepping A1 function on the RTL
=====================================

1 Run
=====

Stepping A1 changes the register file alone. ID reads 0x43485202, and FLAGS
bit 16 (COMMIT_APPLIED) is set by the routing stage's map copy and cleared
by writing 1. The change is ``eco/rtl.patch``, and the bench change is
``eco/bench.patch``. ``make a1-source`` applies both to copies of ``rtl/``,
``tb/`` and ``tests/`` in ``build/a1/src``, and fails on a hunk that needs
an offset or fuzz. The model and the vectors carry neither ID nor FLAGS, so
they are not patched. The runs below were made on commit 71f9a75.

The table lists what was run and its result. Sign-off runs are named
after their folder under ``build/signoff``.

================================  =================================  ===========================================
Command                           Run or folder                      Result
================================  =================================  ===========================================
``make a1-bench``                 ``build/a1/src/build/bench``       12 of 12 runs pass
``signoff run`` A1, 137.5 MHz     ``a1_function``                    lock, design, bench, mutants, coverage pass
``signoff run`` A1, 160 MHz       ``a1_function_160``                lock, design, bench pass
``signoff run`` A0, 137.5 MHz     ``a0_function``                    lock, design, bench pass
``make a1-rtl-difference``        ``build/a1/rtl_difference``        PASS
``make a1-rtl-difference-fault``  ``build/a1/rtl_difference_fault``  both planted bits fail
``make a1-bench-fault``           ``build/a1/bench_fault``           three faults fail
``make a1-synth``                 ``build/a1/synth``                 39,406 cells, 0 violations
================================  =================================  ===========================================

Each sign-off run ends SIGNOFF PARTIAL, since ``--only`` leaves the
other checks out.

2 Bench
=======

The patched bench expects the new ID in every run and expects
COMMIT_APPLIED wherever a run has committed a map since its last reset
(after the workload, the stalls, an APB reset alone, in the underrun flag
model and after the full-scale frames). The new run ``commit_applied``
works through APB alone. It checks the flag at 0 after reset and after
MAP_SHADOW writes, set at once by a commit while stopped, kept by writes of
zero and of every other bit, cleared by a write of 1 to bit 16, cleared by
``rst_n``, left at 0 by boundaries with no commit pending, still 0 while a
commit is pending and set after the boundary that applies it
(COMMIT_PERIOD 4).

A clear in the cycle of the copy cannot be seen at the ports by itself,
since a clear before the copy also leaves the flag set. The run therefore
places a ``pclk`` edge at a fixed phase (1.5 ns) after the ``clk`` edge of
a chosen cycle, and first sends MAP_SHADOW writes from offsets -16 upwards
at successive boundaries. The first write that misses the copy was taken in
the boundary cycle itself, because the one a cycle earlier entered it. A
FLAGS clear from that offset takes the same path and is taken in the same
cycle. The run then clears from that offset and from one cycle either side.
This rests on every register write taking the same number of cycles for
one clock phase, which holds in the RTL because the request path does not
depend on the address. The notes of the two grades were the following.

.. code-block:: text

   137.5 MHz  MAP_SHADOW write from offset -10 entered the copy, from -9 missed it
              clear from offset -10 leaves FLAGS at 00010000
              clear from offset -9 leaves FLAGS at 00010000   (in the copy cycle)
              clear from offset -8 leaves FLAGS at 00000000
   160 MHz    MAP_SHADOW write from offset -11 entered the copy, from -10 missed it
              clear from offset -11 leaves FLAGS at 00010000
              clear from offset -10 leaves FLAGS at 00010000  (in the copy cycle)
              clear from offset -9 leaves FLAGS at 00000000

The bench holds twelve runs, which is the most that sign-off accepts, so
another run for stepping A1 has to share one of these.

3 Mutants and coverage
======================

The figures below come from run ``a1_function`` on the patched RTL.

==================  ===================  ==========================================
Check               Figure               Limit
==================  ===================  ==========================================
mutants, all        28 of 30 (93.3 %)    at least 85 %
mutants, control    19 of 20 (95 %)      at least 70 %
coverage, lines     622 of 622 (100 %)   at least 90 %
coverage, branches  229 of 231 (99.1 %)  at least 90 %
==================  ===================  ==========================================

The survivors are those of stepping A0 in record B1 and B2 (the
coefficient read enable on writes, the request synchronizer's first stage
without reset, and the sequencer register that is never reset), which the
ports cannot show. The two branches not reached are the test-mode bypass of
``reset_sync``. No mutant of this draw lay in the new flag logic, so three
faults were planted by hand (``make a1-bench-fault``). Each fails the
``commit_applied`` run.

===================  ================================================================
Fault                First failure in ``commit_applied``
===================  ================================================================
clear wins           FLAGS = 00000000 after a clear from offset -9 of boundary 16, in
                     the copy cycle
any FLAGS write      FLAGS after a write of zero reads 00000000, expected 00010000
clears
set at COMMIT        FLAGS with a commit pending reads 00010000, expected 00000000
===================  ================================================================

Only the probe in the copy cycle catches the first fault, every other
check of the run passes on it.

4 Proof against release 1.1
===========================

``make a1-rtl-difference`` reads ``rtl/`` and the patched copy alike with
Yosys, keeps the clock gates and SRAM macros as black boxes whose pins
become ports, and cuts every register into its present state, shared by
name, and its input pins. A SAT proof on the miter of the two then holds
every output port, every kit cell input and every common register's data,
clock, reset and load inputs equal, with equal reset values. Undriven and
unknown values are read as zero in both versions. The report reads as
follows.

.. code-block:: text

   register bits       11210 paired by name
   compared bits       27568
     output ports      178
     register pins     24917 (data, clock, reset and load of each bit)
     kit cell inputs   2473 (clock gates and SRAM macros)
   excluded next state u_register_file.response_data[0], differs
   excluded next state u_register_file.response_data[1], differs
   excluded next state u_register_file.response_data[16], differs
   new register        u_register_file.commit_applied
   RTL DIFFERENCE PASS

Each excluded bit is also proved to differ, so no exclusion stands idle.
In ``make a1-rtl-difference-fault`` the patched RTL with ID bit 2 flipped
fails on ``u_register_file.response_data[2]`` alone, and with FLAGS bit 15
also driven by the flag it fails on ``response_data[15]`` alone.

The first form of the FLAGS read term, ``{15'd0, commit_applied,
overrun_flags, 4'd0, underrun_flags}``, is 28 bits wide and puts the flag
at bit 12. The proof failed on ``u_register_file.response_data[12]``, and
the patched bench failed 7 of its 12 runs with FLAGS reading 00001000. The
term now holds ``4'd0`` for bits 15 to 12, and the flag reads at bit 16.

5 Synthesis
===========

``make a1-synth`` runs A0's synthesis script and settings on the patched
copy. Both netlists were synthesized on the same commit, and the audit
finds no cell outside the approved list in either.

=========  ======  =============  ==========
Stepping   Cells   Area (um2)     Violations
=========  ======  =============  ==========
A0         39,472  1,364,694      0
A1         39,406  1,363,159      0
=========  ======  =============  ==========

The A1 netlist keeps ``u_register_file.commit_applied`` under its own name.
It is a reference for the equivalence checks of A1's layout and is not
built from A0's cells.

6 Not run
=========

Gate-level simulation, equivalence, the register check and every layout
check of the A1 configurations were not run, because they need A1's
patched layout. The A1 targets are not part of ``make ci``.
