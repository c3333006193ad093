.. ==========================================================================
.. e2_a0_signoff.rst : stepping A0 layout and sign-off, runs E0 to E2
.. ==========================================================================

E0 to E2: stepping A0 with spare cells and read-data registers at the pins
==========================================================================

Stepping A0 keeps release 1.1's RTL and bench and changes the flow. Run E0
was the first layout with the new steps, E1 the layout after the two fixes
below, and E2 the same layout after the ECO stage (run M2), signed off at
both grades with ``--record``. All three were built in the main build at
6.25 ns with 8 layout threads.

1 Flow changes
==============

* Synthesis keeps write-data bits 31:16 of the clk-side capture register
  (and so of the pclk-side one) with ``set_dont_touch`` on their nets: 32
  registers, 104 cells, 4,447 um2. A metal-only change can then add a
  written field.
* After global placement each of the 304 read-data registers is moved to
  the edge of its macro's halo, in line with its data pin.
* Then 58 spare clusters are placed (specification section 15): 928 cells,
  band 188.3 to 714.4 um, two rows, 150 um apart along a row, twice as
  dense over the register file and map and over the sequencer.
* The scan stitch takes the spare flops into the chains (11,268 flops in
  eight chains of 1,408 or 1,409).

2 Run E0: two failures
======================

The whole sign-off at 160 MHz on E0 failed three checks. Its report gave:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 28 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": pwdata[16], ...
   FAIL  crossings    10 of 11 items passed, 108 s
           fail reset/u_core_reset.g_sync_assert.reset_done_n: ... stage 1 of 2 (u_apb_slave.u_core_reset_sync.first_stage)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup, u_apb_slave.u_core_reset_sync.data_out
   FAIL  record       18 of 20 items passed

The kept registers had been removed by the flow's dead-logic removal at the
floorplan ("Removed 64 unused instances"), which leaves pwdata[31:16]
unread. The floorplan hook now marks the 16 clk-side registers dont_touch
ahead of that removal, and the scan swap takes the mark off again. The
kept pclk registers moved the last pclk flop of the chain order onto a
synchronizer's first stage, whose Q then fed the lockup latch. The stitch
now swaps such a flop with the nearest pclk flop before it, as it did for
chain ends. Record failed because the figures had moved.

3 Run E1
========

E1 passed structure and crossings. The whole sign-off at 137.5 MHz
passed every check but record (29 passed), and the timing checks at
160 MHz passed with setup +0.307 ns and hold +0.055 ns. The floorplan
check gives the farthest read-data register 68.3 um from its data pin
(``u_routing_buffer.read_data[16]``), within the 75 um reach, where the
1.1 placement fails at 158.7 um. The worst transition at a 1.0 ns pin
was 0.767 ns in E0, against 0.932 ns in release 1.1, so the long wires of
runs A4 to A6 did not come back in this layout.

4 Run E2: sign-off
==================

The ECO stage sized 12 cells of E1 (the ``turn[0]`` drivers) and routed 43
nets again (record M2). The whole sign-off of both configurations on the
result gave SIGNOFF PASS with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable, and recorded the figures in
``signoff.csv``. The table compares them with release 1.1 (run C2).

==============================  ====================  ====================
Figure                          C2 (1.1)              E2 (A0)
==============================  ====================  ====================
Setup, 160 MHz, slow            +0.235 ns             +0.307 ns
Setup, 137.5 MHz, slow          +1.258 ns             +1.330 ns
Hold, fast                      +0.047 ns             +0.055 ns
Hold, slow                      +0.201 ns             +0.198 ns
Worst path at 160 MHz           butterfly sum         SRAM read of analysis
                                                      line 1, +0.31 ns
Clock skew (sign-off)           0.205 ns              0.299 ns
Clock skew, own, slow / fast    0.229 / 0.080 ns      0.336 / 0.129 ns
SRAM clock offsets              0.18 to 0.49 ns       0.18 to 0.48 ns
Power, 160 / 137.5 MHz          72.3 / 62.1 mW        74.1 / 63.8 mW
IR drop, 160 MHz                0.060%                0.060%
Cells at synthesis              39,358                39,462
Starting utilization            51.39%                51.55%
Final utilization               55.59%                56.28%
Hold buffers                    1.70%                 1.89%
Wire length                     3.450 m               3.366 m
Spare cells                     none                  928 (1.12% of area)
==============================  ====================  ====================

The spare flops joined the ``clk`` tree across the band, which is where the
skew grew. It stays within half the 0.6 ns limit. The hold-buffer share
and the final utilization include the spares.

5 Not run or not shown
======================

* E0 to E2 ran without the release bars; the release run R3 applies them.
* The ECO stage had nothing failing to mend on E1 (record M2).
* The kit's extra DRC rules were not run, as in every release of this
  size.
