.. ==========================================================================
.. b1_bench_and_mutants.rst : first sign-off function run
.. ==========================================================================

====================================
B1: bench and mutants on the RTL
====================================

1 Run
=====

``signoff run signoff/carrier_router.toml --only lock,design,bench,mutants``
ran on commit 8f21aba in a clean clone, as CI runs it. The ten bench runs
passed in 36 s, building included.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 36 s
   FAIL  mutants      1 of 2 items passed, 128 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: bench_sample_period_cycles=40 bench_latency_cycles=529

The workload gives one output sample every 40 cycles on each stream and a
worst latency of 529 cycles, against the specification's 40 and 700.

2 Survivors
===========

The control draw passed with 16 of 20. Five of the 30 general mutants
survived. Each points at a case that no run reached.

=====  ============================================  ==============================================
No.    Mutant                                        Cause
=====  ============================================  ==============================================
4      butterfly saturation detect, one bit          no vector set saturates a butterfly
9      ``out_tready`` stuck at 0 in the load enable  the catch-up after a stall is not timed
18     coefficient read enable also on writes        not visible at the ports (under study)
19     request synchronizer first stage not reset    no run checks that a cut request is not served
                                                     after a core reset
28     accumulate adder carry term of bit 30         product high bits barely move at the
                                                     workload's levels
91     skid buffer hold term                         no run fills the input skid buffer
97     skid buffer move term                         no run fills the input skid buffer
99     flush term of the pin register                no START with a sample held at the pin
106    sequencer register not reset                  not reached from the bench's start states
=====  ============================================  ==============================================

3 Fix and run B2
================

The design was left as it was and the bench gained the tests that these
cases call for. A full-scale vector set (``fullscale``) clamps every
reachable saturation point at least 16 times, and its run drives the
inputs back to back so that the skid buffers fill. The stalls run now
requires the backlog to leave in consecutive cycles, and the core reset run
asserts ``rst_n`` in every cycle of a map write and requires the entry to
read its identity afterwards. Run B2 (commit 2bd3596, eleven bench runs)
gave the following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all: 28 of 30 caught; control: 19 of 20 caught

Mutants 4, 28, 91, 97 and 99 fall to ``fullscale`` and mutant 9 to
``stalls``. Three survivors remain, none of which the ports can show.

=====  ================================================================
No.    Why no test at the ports can catch it
=====  ================================================================
18     The extra read enable only copies a written word into the
       macro's read register. A COEF write returns zero and every COEF
       read issues its own read, so the copy is never seen.
19     The synchronizer stage follows ``request`` during a core reset
       instead of holding 1. It can differ at release only while
       ``request`` is low, and the APB side starts no request until it
       has seen the clk domain out of reset.
106    The register's input is already 0 throughout a reset, because
       the staged clear stops the sequencer two edges earlier.
=====  ================================================================
