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
setting tried. The bench judges those files.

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
misaligned rotation planted in a copy failed 9 of the 11 runs.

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
