.. ==========================================================================
.. q2_c1_proof.rst : C1's operand kind copies and port proof against C0
.. ==========================================================================

Q2: C1's operand kind copies and port proof against C0
======================================================

1 RTL change
============

C0's layout timed at 5.714 ns on its sign-off parasitics (run T3) has the
operand crossbar as its worst class. Its 19 endpoints below 0.2 ns, the
worst at -0.205 ns, all start at ``u_frame_sequencer.stage_kind[3]``, the
operand-stage kind, and end at ``u_mac_array.g_slice[s].g_lane[c].operand``,
most of them in slice 3. The one 2-bit register selects the operand source
of every slice, so its wire spans the strip (finding FD1).

C1 gives each multiply slice its own copy of that register. The sequencer
now exports the kind one stage earlier (``operand_kind_next``, its
``stage_kind[2]``), and each slice loads it into ``operand_kind`` on every
edge with the sequencer's reset, so that every copy equals
``stage_kind[3]`` in every cycle. The copy alone drives its slice's source
select. The copies sit inside ``g_slice[s]``, so the slice regions that
fence ``u_mac_array.g_slice[s].*`` take them without a change to the
layout scripts. Three files change, each a copy under ``rtl/c1`` that C1's
three design descriptions list in place of the original. B0's and C0's RTL
files are unchanged.

===============================  ================================================  ==============================
File                             Change                                            Reason
===============================  ================================================  ==============================
``rtl/c1/frame_sequencer.sv``    output ``operand_source`` (``stage_kind[3]``)     next state for the copies
                                 replaced by ``operand_kind_next``
                                 (``stage_kind[2]``)
``rtl/c1/mac_array.sv``          ``operand_kind`` in each ``g_slice[s]``, reset    each select stays in its slice
                                 to 0 with ``reset_n``, loaded from
                                 ``operand_kind_next``
``rtl/c1/carrier_router.sv``     ``operand_kind_next`` from sequencer to array     the renamed port
===============================  ================================================  ==============================

The copies are the following registers of the synthesized netlist, each a
``sg13g2_dfrbpq_1`` whose ``D`` is ``u_frame_sequencer.stage_kind[2][b]``.

=================================================  =================================================
Copy                                               Equals
=================================================  =================================================
``u_mac_array.g_slice[0].operand_kind[1:0]``       ``u_frame_sequencer.stage_kind[3][1:0]``
``u_mac_array.g_slice[1].operand_kind[1:0]``       ``u_frame_sequencer.stage_kind[3][1:0]``
``u_mac_array.g_slice[2].operand_kind[1:0]``       ``u_frame_sequencer.stage_kind[3][1:0]``
``u_mac_array.g_slice[3].operand_kind[1:0]``       ``u_frame_sequencer.stage_kind[3][1:0]``
=================================================  =================================================

``stage_kind[3]`` stays, because it still feeds ``stage_kind[4]``, the
twiddle select of the coefficient broadcast (``broadcast_twiddle``) and the
twiddle sign (``twiddle_inverse``). That select therefore still crosses the
strip to the broadcast multiplexer ahead of the four slices' coefficient
registers. The specification closes the broadcast by placement and drive,
and this run adds no copy for it. Run T3's 19 endpoints all lie on the
operand select.

2 Synthesis
===========

``make STEPPING=c1 THREADS=3 synth`` mapped at 6.25 ns in about a minute.
The keep-register policy of the synthesis script left the eight copy bits
as registers of their own, beside the two bits of ``stage_kind[3]``. The
scan-mapped area counts every flop at the area of its scan twin, as the
floorplan does, from the cell LEF and the two netlists (C0's taken from the
main build). The table compares them.

=====================================  ==============  ==============  ==============
Figure                                 C0              C1              Change
=====================================  ==============  ==============  ==============
Standard cells                         38,829          38,935          +106
Registers                              11,194          11,202          +8
Scan-mapped cell area                  996,138.3 um2   996,642.7 um2   +504.4 um2
Starting utilization in C0's core      51.90%          51.92%          +0.02 points
Slack estimate at 6.25 ns              +0.15 ns        +0.12 ns        -0.03 ns
=====================================  ==============  ==============  ==============

.. code-block:: text

   Note: [FLOW-040] 38941 cells, 11202 of them registers, area 1284381.1; the clock of 6.25 ns is met with 0.12 ns to spare

The growth is 504.4 um2 against the limit of 2,675 um2. The eight scan
flops take 508.0 um2 (63.504 um2 each), and the rest of the logic shrank
by 3.6 um2 in 106 more cells, as the select decode moved into the slices
and synthesis buffered the fanout differently. The specification's budget counted six flops, as if
one slice kept the original. Every slice has a copy here, because the
sequencer moves to the middle of the strip, and the two extra flops take
127 um2 of the margin. The slack estimate rests on synthesis' wire model
and was not judged.

3 Proof
=======

``formal/c1_proof.py`` builds the miter from ``design_c0.json`` and
``design_c1.json`` with the C0 proof's machinery, which now takes a
register correspondence and names the steppings in its report. Every
register that C0 and C1 hold under one name is one register: C1's copy is
cut, reads C0's present state, and its next state (data, asynchronous
load and load value) is asserted equal to C0's. The four copies, which
only C1 holds, are named in ``formal/c1_registers.txt`` with the C0
register that each equals, ``u_frame_sequencer.stage_kind[3]``. Each is cut
in the same way, reads that register's present state, and its next state
is asserted equal to that register's. The six macros map one to one in
``formal/c1_macro_map.txt``, so no wrapper keeps state of its own and no
lemma is needed. The proof's conditions are those of the C0 proof.

=======================  ====================================================================
Item                     Value
=======================  ====================================================================
Mode                     func: ``scan_en`` and ``test_mode`` held at 0
Reset                    ``rst_n`` low in cycles 0 to 7, assertions from cycle 8
Other inputs             free in every cycle, later ``rst_n`` pulses included
APB slave                cut at its pins, the same RTL in both (checked)
Registers                855 shared (11,110 bits), 4 copies (8 bits), none kept apart
Macro ports              6 in each, each related to the same port
Depth and engines        20; k-induction (smtbmc with Yices), and PDR (ABC) in the full run
Simulation               1,000 cycles from reset under ``formal/c0_stimulus.txt``, CI and faults
=======================  ====================================================================

Every run below was made on three threads. The faults ran on commit
918e386, and the two proofs on c8110c4, whose proof sources and RTL are
918e386's. The proofs' first runs, on the same RTL before the commit,
passed in 78 and 47 s.

.. code-block:: text

   shared registers    855 (11110 bits)
   wrapper registers   C0 0, C1 0, kept apart
   copied registers    4, each cut and read from its original
   induction    prove  smtbmc yices        20 PASS              38  induction closed at step 20, counted down from the depth
   simulation   sim    1000 cycles       1000 PASS              88
   pdr          prove  abc pdr             20 PASS              31
   C1 PROOF PASS

=========================  ==========================================  ============  =========
Target                     Tasks                                       Verdict       Wall time
=========================  ==========================================  ============  =========
``make c1-proof-ci``       k-induction depth 20, simulation 1,000      PASS          94 s
``make c1-proof``          k-induction and PDR, depth 20               PASS          50 s
``make c1-proof-fault``    four faults, each like ``c1-proof-ci``      all fail      250 s
=========================  ==========================================  ============  =========

k-induction closes at its first step, because every register is cut and
the miter keeps no state of its own beyond the read-data models. The proof
is then a comparison of next states under the correspondence, checked from
reset.

4 Planted faults
================

Each RTL change has one planted fault in a copy of its C1 file. Every
fault ended with a counterexample that names the next-state check of a
copy. The solver found the reset fault at cycle 8. The other three first
show when the kinds change, after the sequencer's start and its 256-cycle
clear pass, deeper than the solver's bounded search, which left them
undecided, and the simulation found them.

================  ===========================================  ==================  ==========  ===========================  =====
Fault             Change                                       Solver (depth 20)   Simulation  First failing check          Time
================  ===========================================  ==================  ==========  ===========================  =====
sequencer_stage   copies loaded from ``stage_kind[1]``         undecided           cycle 346   slice 0 ``operand_kind``     64 s
copy_load         slice 3's copy never loads                   undecided           cycle 347   slice 3 ``operand_kind``     60 s
copy_reset        slice 3's copy resets to 3                   counterexample, 8   cycle 8     slice 3 ``operand_kind``     50 s
top_swap          kind bits swapped between sequencer and      undecided           cycle 432   slice 0 ``operand_kind``     70 s
                  array
================  ===========================================  ==================  ==========  ===========================  =====

The copy_reset fault should change no output port, because a wrong kind
in the first cycle after a reset only loads operands that the lanes take
while ``lane_valid`` is still low. This was reasoned, not proved. The
fault fails on the correspondence, which compares each copy's load value
with its original's.

5 C0's proof on the changed machinery
=====================================

``c0_proof.py`` keeps its behaviour when neither option is given. ``make
c0-proof-ci`` on commit 918e386 gave C0's figures of run CP1 (820 shared
registers of 10,474 bits, 63 and 35 wrapper registers, k-induction
closed at step 16, PASS in 93 s), and the pair_enable fault failed as in
CP1, in the solver at cycle 18 and in the simulation at cycle 25. The nine
other C0 faults were not run again.

6 Open and unchecked
====================

* Shift mode is not covered. C1's chains hold eight more flops than C0's.
* The proof relates C1's RTL to C0's. C1's netlist against its RTL is the
  equivalence run's, and was not run here.
* The proof takes the kit's behavioural SRAM model as the macros'
  function, and shared registers without reset as equal at the end of the
  reset window.
* Three of the four faults are found by the simulation alone, under one
  stimulus and one seed.
* The twiddle select from ``stage_kind[3]`` still reaches every slice
  through the broadcast, and its timing at 5.714 ns is left to placement.
