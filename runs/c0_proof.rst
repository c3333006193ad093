.. ==========================================================================
.. c0_proof.rst : C0 port proof against B0
.. ==========================================================================

CP1: C0 port proof against B0
=============================

1 Proof
=======

Stepping C0 changes only the SRAM wrappers of the delay lines and the
routing buffer, so its proof against B0 shares every other register and
relates the macros at their pins, as the specification's section on the
port proof against B0 states. Reset never clears the arrays, and B0's read
data comes from free words, so the proof holds for any array content.
``formal/c0_proof.py`` builds the miter from ``design.json`` and
``design_c0.json`` with the macro map ``formal/c0_macro_map.txt`` and the
ten wrapper lemmas of ``formal/c0_lemmas.txt``. It reuses the elaboration,
the clock gate model and the read data model of the port proof against
release 1.3. Every run below was made at commit 12ec9e3 on three threads,
except the first CI run (commit f4e86ac).

.. code-block:: text

   shared registers    820 (10474 bits)
   wrapper registers   B0 63, C0 35, kept apart
   induction    prove  smtbmc yices        20 PASS              48  induction closed at step 16, counted down from the depth
   simulation   sim    1000 cycles       1000 PASS              81
   pdr          prove  abc pdr             20 PASS              46

2 Deep faults
=============

The first planted faults showed that a bounded search from reset cannot
reach most of them. The delay lines and the buffer are first read 256
cycles after the sequencer starts, once its clear pass has written zero to
every word, and the first sample is written at cycle 320. On the miter of
the lower-half fault a bounded search reached 61 cycles in 292 s (ABC's
``bmc3``) and 27 cycles in 68 s (smtbmc with Yices), each slowing with
depth, and both runs were stopped. k-induction at depth 20 ends such a
fault as undecided, which is no counterexample.

The miter is therefore also simulated from reset for 1,000 cycles, beside
the solver, under ``formal/c0_stimulus.txt``: a CONTROL write that starts the
sequencer through the cut APB slave's pins, every stream valid and ready,
and random words on every other input. Every assertion is checked in every
cycle. The last cycle requires each mapped B0 port to have read, and
written data other than zero, which the correct design meets. A failed
assertion in the simulation is a counterexample from reset, with its trace
written as FST.

A first data fault took both halves of pair 0 from stream 0. Stream 1's
input registers then fed nothing in C0 and elaboration removed them, so the
proof failed on registers present only in B0, not with a counterexample.
The data faults now cross the two pairs' streams, which keeps every stream
in use.

3 Results
=========

The proof runs gave the following results.

=========================  ==========================================  ============  =========
Target                     Tasks                                       Verdict       Wall time
=========================  ==========================================  ============  =========
``make c0-proof-ci``       k-induction depth 20, simulation 1,000      PASS          92 s
``make c0-proof-ci``       the same, commit f4e86ac                    PASS          111 s
``make c0-proof``          k-induction and PDR, depth 20               PASS          57 s
``make c0-proof-fault``    ten faults, each like ``c0-proof-ci``       all fail      1,126 s
=========================  ==========================================  ============  =========

Each planted fault ended with a counterexample that names its own check.
The solver's column gives the k-induction task's verdict and the cycle of
its counterexample where it found one, and the last column the whole run.

====================  ===========================  ==========  ========================================  ======
Fault                 Solver (depth 20)            Simulation  First failing check                       Time
====================  ===========================  ==========  ========================================  ======
pair_enable           counterexample, cycle 18     cycle 25    analysis pair 0 ``A_MEN``                 76 s
pair_write_enable     undecided                    cycle 281   analysis pair 0 ``A_WEN``                 114 s
pair_address          undecided                    cycle 281   analysis pair 0 ``A_ADDR``                121 s
pair_data_low         undecided                    cycle 320   analysis pair 0 ``A_DIN`` bits 31:0       133 s
pair_data_high        undecided                    cycle 320   analysis pair 0 ``A_DIN`` bits 63:32      156 s
pair_read_swap        counterexample, cycle 8      cycle 283   pair read-data lemma                      48 s
synthesis_data_swap   time-out at 240 s            cycle 379   synthesis pair 1 ``A_DIN`` bits 31:0      248 s
buffer_enable         undecided                    cycle 282   buffer ``A_MEN``                          88 s
buffer_port           counterexample, cycle 18     cycle 25    buffer ``A_ADDR`` against port A          72 s
buffer_read_enable    counterexample, cycle 18     cycle 25    buffer ``A_REN`` against port A           63 s
====================  ===========================  ==========  ========================================  ======

Two changes were also planted by hand and left out of the faults: the
buffer's address taken from the read request when both are asked, and its
read enable without the ``~write_enable`` term. The proof passed on both
(induction 45 s and 37 s, simulation passing), because B0 never enables
both ports of the routing buffer in one cycle, which the proof asserts.

4 Open and unchecked
====================

* Shift mode is not covered. C0's chains are shorter than B0's, and its
  scan ports are left to C0's scan-shift bench, which this run did not
  touch.
* The targets are not part of ``make ci``. ``c0-proof-ci`` fits its 300 s
  limit with a margin of about 200 s, and ``c0-proof-fault`` takes about
  19 minutes on three threads.
* The proof takes the kit's behavioural SRAM model as the macros'
  function, and the registers without reset that both versions share as
  equal at the end of the reset window.
* No RTL fault of C0 was found.
