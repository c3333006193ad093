.. ==========================================================================
.. t2_rtl_changes.rst : function-preserving RTL changes for 6.25 ns
.. ==========================================================================

T2: RTL changes for the 160 MHz grade
=====================================

Each change below answers a class of run T1 and keeps the block's port
behaviour cycle for cycle. The slacks are the worst of the class at
placement (flow mode, 6.25 ns, placement parasitics, ideal clocks), on
the unchanged RTL and on the changed RTL in the same flow. Every change was
run through the locked bench (``tb/run.sh``, 11 of 11 runs pass on the
RTL of this commit). Restructured logic is proved equal to release 1.0's
RTL by ``make equiv-release``. That target takes the files that retime
registers from the release, since the equivalence checker proves no
register that the new RTL adds or moves: a copied or moved register ended
as "no relation between the registers was found" (exit 2) with every job
setting tried. The one such file, ``radix4_butterfly.sv``, is proved equal
to release 1.0's by a sequential proof of the unit alone (section 3,
``make equiv-butterfly``).

1 Changes taken
===============

The table lists the changes in the RTL of this commit.

======================  ==============================================  ===========  =======  =======
Unit                    Change, and the path that asked for it          Kind         Before   After
======================  ==============================================  ===========  =======  =======
``accumulator_adder``   The lane add (``product_first`` to              restructure  +0.748   +0.965
                        ``accumulator[39]``, +0.007 ns in T1) is a
                        two-level lookahead: 4-bit blocks under a
                        Sklansky tree of block terms
``mac_lane``            The result stage (``accumulator_high_gain`` to  restructure  +0.833   +1.985
                        ``result``, +0.121 ns) selects a 16-bit
                        window, rounds it with a grouped increment and
                        takes the overflow tests from the accumulator
                        bits and the window's carry
``radix4_butterfly``    The four stored sums rotate one place at every  retime       +0.483   +0.599
                        update, so the adder reads place 0 and no 4:1
                        read multiplexer precedes it (``update_index``
                        to ``stored_re``, -0.016 ns)
``stream_out``          The credit count and the load are formed for    restructure  +0.263   +1.292
                        both levels of ``out*_tready``, which then
                        only selects (-0.025 ns)
======================  ==============================================  ===========  =======  =======

Synthesis rebuilt a faster form as a slower, smaller one wherever its own
layout estimate showed time to spare, so the lookahead and increment terms
of the lane are kept by attribute (``keep``). The butterfly rotation rests
on inputs that arrive at least four cycles apart, which the bench's
spacing assertions check in every run, and on the first input of a group,
which reads no stored sum, lining the places up again after a reset. A
misaligned rotation planted in a copy failed 9 of the 11 runs. Section 3
proves the rotation under these two rules.

Synthesis area at 6.25 ns fell from 1,374,746 um2 (unchanged RTL) to
1,360,247 um2 with all four changes, mostly from the butterflies' read
multiplexers, and the cell count from 40,739 to 39,368 by synthesis's own count
(sign-off's size check counts 39,358 in the same netlist). The starting
utilization in the frozen outline is in the closure record.

2 Changes built and not taken
=============================

Register copies of the sequencer's broadcasts were built and measured.
Four copies of ``synthesis_input_valid`` (one per synthesis stream), four
of the operand source (one per slice), and the read-word decode moved one
stage earlier into one register per bank half raised their classes at
placement (butterfly input hold +1.677 to +2.270 ns, transform
``read_data`` +0.828 to +1.192 ns, operand registers +1.130 to +1.482 ns),
for 27 more flops and +1,673 um2. They were not taken. The cause of the
broadcast misses in T1 was the 1.81 ns edge of one undersized driver, and
with the 1.0 ns transition limit in repair the class has +0.59 ns at
6.25 ns on the signed-off layout without copies (closure record). The
copies also cannot be proved equal to release 1.0 by the equivalence
checker, as said above.

3 Sequential proof of the butterfly
===================================

The proof compares release 1.0's butterfly (``e5c667b``, read from git and
renamed) with the current one in a miter of the two (``formal/``). Both get
the same ``clk``, ``reset_n``, ``input_valid``, ``input_index``,
``input_data`` and ``output_rotate``, with ``scan_en`` low. They are
elaborated with ``INVERSE`` 0 (analysis bank) and 1 (synthesis bank), the
two values that ``transform_unit`` passes down. The clock gate is modelled
by its function, a latch transparent while ``clk`` is low and an AND, and
Yosys (``formalff -declockgate``) turns every gated register into a
register on ``clk`` with the gate's enable. The job fails if a latch or a
register on another clock is left. The asynchronous reset is taken as
synchronous to the model's steps, one step a ``clk`` cycle.

3.1 Input rules
---------------

The rotation is correct only for the input pattern that the frame
sequencer drives, so the proof assumes the two rules in the table below.
Everything else is free, and ``reset_n`` may fall in any cycle for any
number of cycles.

====  ================================================  ==================================================
Rule  Assumption                                        Source
====  ================================================  ==================================================
A1    No ``input_valid`` in the three cycles after one  Asserted in every bench run
      (``reset_n`` high)                                (``analysis_spacing``, ``synthesis_spacing``)
A2    The first ``input_valid`` after a reset carries   Read from the RTL, not asserted by the bench
      ``input_index`` 0
====  ================================================  ==================================================

A2 holds because the reset leaves the sequencer idle, and a start runs a
clear pass and then a period from cycle 0. In every period each source of
butterfly inputs begins at index 0: the analysis lane results come in
branch order from tap 0, the second stages read window words from step 0,
and the routing lookup index counts from 0, so each stream's first routed
slot has ``j`` = 0. A probe run of the 11 bench runs on the RTL of
``986aaf6``, with a monitor bound into every butterfly in a scratch build,
counted 96 first inputs after a reset, all of index 0. That is one for
each of the 8 butterflies in most runs, three in ``core_reset`` and two in
``both_resets``. ``reset_in_write`` and ``reset_in_coef`` give the
butterflies no input after their resets. Inputs before the first reset,
from the bench's random start state, are outside the rule and were not
counted.

3.2 What was proved
-------------------

From any state of both versions, with ``reset_n`` low in the first cycle
(for one cycle or more) and under A1 and A2, the following hold in every cycle, unbounded:

* ``output_valid`` and ``output_index`` are equal, from the first cycle on.
* ``output_data`` is equal from the first ``output_valid`` after the first
  reset on, through every later reset. The output register has no reset,
  so before its first load the two versions may hold different values, as
  the bench's unknown start state also allows.

The k-induction run adds the place relation as assertions, proved with the
outputs: place p of the current version holds release 1.0's sum
(p + ``update_index``) mod 4 once the first input after a reset has
written it, and the control and hold registers of the two versions are
equal. Its induction step closes at 4 cycles, and the base case is run to
16. Two covers show that the rules leave the interesting cases reachable:
an output of index 3 (cycle 10), and one after a reset that cut the
previous input's updates (cycle 13).

3.3 Runs
--------

The runs below were made on this machine while other jobs shared it, each
with a budget of 1200 s (sby ``timeout``). k-induction and the covers run
on smtbmc with Yices, PDR on ABC's ``pdr``. Times are wall-clock seconds,
one figure a run. ``make equiv-butterfly`` runs the k-induction with the
place relation and the covers, and passes only when every run gives PASS.

=====================================  ==========  ============================  ===========================
Engine and property                    Parameter   Result                        Seconds
=====================================  ==========  ============================  ===========================
k-induction, outputs and relation      INVERSE=0   PASS                          119, 154, 139
k-induction, outputs and relation      INVERSE=1   PASS                          130, 154, 136
PDR, outputs alone                     INVERSE=0   PASS                          528, 199, 325
PDR, outputs alone                     INVERSE=1   PASS three times, TIMEOUT     212, 327, 362, over 1200
                                                   once
k-induction, outputs alone, depth 12   INVERSE=0   UNKNOWN (rc 4)                27
k-induction, outputs alone, depth 12   INVERSE=1   UNKNOWN (rc 4)                26
k-induction, outputs alone, depth 24   both        TIMEOUT (rc 8)                over 1200
Cover, depth 40                        both        both covers reached           under 1
=====================================  ==========  ============================  ===========================

The last run of ``make equiv-butterfly``, on ``2cbd8ea``, reported:

.. code-block:: text

   forward_relation   INVERSE=0  outputs and place relation  ...  PASS (rc 0)  139  proved by k-induction
   inverse_relation   INVERSE=1  outputs and place relation  ...  PASS (rc 0)  136  proved by k-induction
   forward_cover      INVERSE=0  reachable cases             ...  PASS (rc 0)    0  reached ... at step 10; ... at step 13
   inverse_cover      INVERSE=1  reachable cases             ...  PASS (rc 0)    0  reached ... at step 10; ... at step 13
   4 as expected, 0 not
   PASS

PDR finds the invariant by itself, but its time varied from 199 s to over
the budget on the same model, so it has its own target
(``make equiv-butterfly-pdr``) and is not what the proof rests on.
k-induction on the outputs alone cannot close. Its induction step starts
from a state in which the stored sums of the two versions differ, and the
butterfly may stay idle for any number of cycles before a group reads
them, so no depth is enough. At depth 24 the base case ran out of the
budget at cycle 14. ``make
equiv-butterfly-induction`` keeps this run and fails, as it ends
undecided.

The planted fault (``make equiv-butterfly-fault``) is a copy of the
current file in which place 1 of the imaginary sums loads from place 3
instead of place 2. PDR ends it as FAIL with a counterexample at cycle 12
to 17 (the output data differ), and the k-induction job as FAIL at cycle 8
(the place relation breaks). The fault stays hidden through the first
group, whose index-0 input enters all four sums alike.

3.4 Not covered
---------------

* Scan mode (``scan_en`` high) is not compared. The clock gates then pass
  every edge, and the two versions differ by design.
* A2 rests on the RTL reading and the probe above. The bench, which is
  locked, does not assert it.
* The proof is of RTL against RTL. The netlists of the current RTL are
  proved equal to it by ``make equiv``.
* The kit's clock gate cell is replaced by its function. Its timing and
  glitch behaviour are outside the proof.
