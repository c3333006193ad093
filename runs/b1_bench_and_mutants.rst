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

The next step is a full-scale vector set, a timed catch-up check, a core
reset across a map write and bursty input traffic.
