.. ==========================================================================
.. c1_closure_signoff.rst : whole sign-off on the limits with the outline
.. ==========================================================================

======================================================
C1: whole sign-off at the frozen outline, SIGNOFF PASS
======================================================

1 Run
=====

The specification's limits gained the goal ``die_area_um2`` at most
3,058,600 um2, the frozen die of specification section 13. Run C1 is
``signoff run signoff/carrier_router.toml -j 8 --release`` on commit
fd3959d, which copied those limits. The layout is that of runs F2 and F3
(final DEF md5 ``d3517065e2df8521e2c53fbe2578a897``), since nothing that
the flow reads changed. The run took 12 min 25 s and applied the release
bars, under which nothing may stand open. The verdict was the following.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 212 s
   PASS  rtl          6 of 6 items passed, 403 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS carrier_router: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

The goals check judged three goals: the sample period (40 cycles, at most
40), the latency (529 cycles, at most 700) and the die area (3,058,599 um2,
at most 3,058,600). Every recorded figure lay within 2% of
``runs/signoff.csv``, so nothing was recorded again.

2 Worst paths
=============

``make paths`` reads the parasitics and the constraints as read of run C1
on the final netlist and writes the excerpts below. Its slacks equal the
run's own.

The five worst setup endpoints of ``clk`` at the slow corner in ``func`` are
the following.

.. code-block:: text

   Endpoint                                                       Required  Actual  Slack
   u_synthesis_bank.g_stream[3].u_transform.u_butterfly.held_im[7]/D   8.07    7.29   0.78
   u_synthesis_bank.g_stream[0].u_transform.u_butterfly.held_im[4]/D   8.15    7.28   0.87
   u_analysis_bank.g_stream[3].u_transform.u_register.read_data[26]/D  8.19    7.26   0.93
   u_mac_array.g_slice[1].g_lane[0].operand[15]/D                      8.33    7.35   0.98
   u_analysis_bank.g_stream[3].u_transform.u_register.read_data[6]/D   8.19    7.20   0.99

The worst of them is the following path.

.. code-block:: text

   Fanout   Cap     Slew    Delay     Time   Description
                            0.000    0.000   clock clk (rise edge)
                            1.687    1.687   clock network delay (propagated)
       4   43.368   0.235   0.516    2.203 v u_frame_sequencer.synthesis_input_valid/Q (sg13g2_sdfrbpq_1)
       4   45.915   0.139   0.302    2.506 v fanout19798/X (sg13g2_buf_2)
       6   37.626   0.148   0.179    2.685 ^ _30215_/Y (sg13g2_inv_2)
       6   84.235   0.228   0.272    2.957 v _30219_/Y (sg13g2_inv_2)
       3   80.202   0.275   0.340    3.296 ^ _41871_/Y (sg13g2_inv_2)
       5  168.104   0.458   0.501    3.797 v _41877_/Y (sg13g2_inv_2)
       5   27.098   0.259   0.401    4.198 ^ _41906_/Y (sg13g2_inv_1)
       8   42.936   0.279   0.376    4.574 ^ rebuffer13417/X (sg13g2_buf_1)
       4  374.921   1.809   1.518    6.092 v _41958_/Y (sg13g2_nand2_2)
       1   60.228   0.928   1.190    7.282 ^ _47291_/Y (sg13g2_o21ai_1)
                    0.928   0.010    7.292 ^ u_synthesis_bank.g_stream[3].u_transform.u_butterfly.held_im[7]/D
                            7.273    7.273   clock clk (rise edge)
                            1.548    8.821   clock network delay (propagated)
                           -0.220    8.601   clock uncertainty
                            0.021    8.621   clock reconvergence pessimism
                           -0.551    8.070   library setup time
                                     0.778   slack (MET)

The +0.778 ns is set by one wire. The sequencer's ``synthesis_input_valid``
selects the routed word into the first stage of all four synthesis
butterflies, and its decode ends in a ``sg13g2_nand2_2`` that drives 375 fF
across the strip to stream 3 (slew 1.81 ns, 1.52 ns of delay), followed by
an ``o21ai_1`` that takes 1.19 ns on that slew. Repair left them because the
path met timing. A larger driver or one buffer on that net, a copy of the
select register for each bank half, or placing the synthesis transforms
nearer the sequencer would each move it by several hundred ps; run V2 shows
why the transforms sit where they do. The other four endpoints have the
same kind of path, a shared select from the sequencer to transforms or
lanes far from it.

The worst hold paths at the fast corner are the following, with the ports
that finding V3 names.

.. code-block:: text

   Mode, corner, group                  Start                                      End                                    Slack
   func, fast, worst                    u_synthesis_line2.write_data_pin[14]       u_synthesis_line2.u_sram (SRAM input)  +0.054
   shift, fast, worst                   u_synthesis_line2.write_data_pin[14]       u_synthesis_line2.u_sram (SRAM input)  +0.054
   func, fast, into an SRAM input       u_synthesis_line2.write_data_pin[14]       u_synthesis_line2.u_sram               +0.054
   func, fast, from in*_tdata           in1_tdata[10]                              g_stream[1].u_stream_in.pin_data[10]   +0.108
   func, fast, to out*_tdata            g_stream[1].u_stream_out.out_tdata[18]     out1_tdata[18]                         +0.159
   func, slow, setup from out*_tready   out2_tready                                g_stream[2].u_stream_out.credits[3]    +0.998
   func, slow, setup from in*_tdata     in3_tdata[9]                               g_stream[3].u_stream_in.pin_data[9]    +2.680
   func, slow, setup to out*_tdata      g_stream[2].u_stream_out.out_tdata[26]     out2_tdata[26]                         +3.051

The worst hold of every mode is a write-data register into the SRAM beside
it, which repair held at its margin. The ``out*_tready`` path is the
combinational credit update that ``doc/interface.rst`` requires, so that a
sample is replaced in the cycle after it is taken: it runs 13 levels from
the port to ``credits[3]`` and keeps 0.998 ns.

3 Parasitics and timing models
==============================

Sign-off extracts the final layout once and writes its corners by scaling
capacitance: the slow SPEF of run C1 carries ``*C_UNIT 1.12 PF``, the fast
one ``0.88 PF`` and the typical one ``1 PF``, with resistance unchanged. It
also sets the cut resistances to the technology LEF's (20 ohm a via on
Via1 to Via4), where the database held a tenth of that from the flow's RC
settings. The views now follow both: one nominal extraction with the LEF's
cut resistances, and slow and fast SPEF views scaled from it by
``scripts/spef_corner.py``. Each timing model is written from its own
corner's SPEF in a session with only that corner loaded.

The views check times each model in OpenSTA under sign-off's own port
constraints of run C1 (budgets, reference arrival, driver and load), and
compares the worst slack of each port group with sign-off's at the same
corner. The tolerance is 2 x 5% of the corner's reference clock arrival
plus 10 ps (170 ps at slow, 114 ps at typical and 81 ps at fast for
``clk``, 41, 30 and 23 ps for ``pclk``). A model arc is one number, late
derated on delay arcs and not derated on checks, where sign-off derates the
launch and the capture side of a path by 5% each, and at the ports the path
inside the block is shorter than the clock arrival. The table gives model
slack minus sign-off slack, in ps (positive: the model is optimistic).

==============  ============  ==========  ============  ==========  ===========
Port group      Side          Slow        Typical       Fast        Nominal-RC slow model
==============  ============  ==========  ============  ==========  ===========
input streams   setup         +99.3       +66.8         +46.1       +48.0
input streams   hold          +63.0       +37.7         +25.1       +109.7
output streams  setup         +63.0       +45.9         +34.1       +36.8
output streams  hold          +50.3       +40.8         +27.2       -20.8
apb             setup         +7.7        +9.0          +8.7        +40.9
apb             hold          +10.2       +1.9          +0.0        +11.8
scan            setup         +87.4       +53.9         +34.5       +302.7
scan            hold          +54.7       +32.9         +22.2       +94.2
==============  ============  ==========  ============  ==========  ===========

Every group passes with the corner-true models. A slow model written from
the nominal parasitics fails the check (``make views-fault``) on the scan
outputs, whose clock-to-output it understates by 303 ps, and on the APB
setup. Over single ports the corner-true slow model gives the output
clock-to-output within -3 to +40 ps of sign-off (median +9 ps), where the
nominal one was 71 to 151 ps short. The remaining difference is the derate
that a model cannot carry, and ``doc/integration.rst`` states it for the
chip.

4 Retimed registers
===================

The ``[[retimed]]`` entry lists five groups whose next state the rtl check
of run F1 found different from the RTL (3,559 points in its
``points.txt``, these control registers and the data registers that they
enable). The synthesis ladder (``build/synth/stages/ladder.txt``) gives the
fate of every RTL register: 11,178 are kept under their own name with the
same polarity and 40 are removed as unused (bits 16 to 31 of the APB
request data and of the register file's copy, which no register field
reads, and the eight lanes' unread ``result_valid``). None of the 40 belongs to a listed group, so synthesis
joined, dropped or re-encoded none of them. The difference is therefore
one of start states: synthesis simplified their next-state logic with
states that reset never reaches, which an induction that starts from any
pairing of the registers does not exclude. The table names, for one
register of each group, the invariant of the RTL that the reachable states
keep. The invariants are read from the RTL; no counterexample state was
extracted from the check, whose ``abc.cases`` file holds none.

==================================================  ==================================================================
Register                                            Invariant from reset
==================================================  ==================================================================
``g_stream[0].u_stream_out.credits[3]``             credits is at most 8 (the FIFO depth) in a 4-bit count, and the
                                                    write and read pointers differ by at most 8
``u_analysis_bank.g_stream[0].u_transform``         the drain group and final flags change only with the last input
``.drain_group[1]``                                 of a group, two to five cycles before they are used
``u_analysis_bank.g_stream[0].u_transform``         update low leaves update_index and turn at 0, and turn is
``.u_butterfly.turn[1]``                            update_index times held_index modulo 4
``u_frame_sequencer.stage_last[3]``                 the last flag is read only with stage_valid of its stage, and
                                                    the issue logic raises it only in the last tap of a running pass
``u_register_file.response_data[0]``                a register access and a coefficient access never finish in the
                                                    same cycle, and the request fields hold while executing
==================================================  ==================================================================

Three proofs cover the groups. ``make equiv`` proves the synthesized and
the placed netlists equal to the RTL in the equivalence checker's replace mode (each
power-up of the netlist acts as one of the RTL, registers free, with
``scan_en`` and ``test_mode`` at 0). Sign-off's equiv check proves the final
netlist equal to the synthesized one register by register. Sign-off's
gatesim check passes the whole bench on the synthesized and the final
netlists from three random starts and from all ones. The entry's reason now
says this in short.

5 Audit of every netlist
========================

``make views`` writes an audit report for every netlist beside the views
(``build/views/audit/``), with the approved and excluded lists of the cell
list. The summary of run C1's layout is the following. The routed netlist
counts the filler cells.

==============  ===================  =========  ====================
Stage           Netlist              Instances  Cells outside list
==============  ===================  =========  ====================
synthesis       carrier_router.v     40,574     0
floorplan       2_floorplan.def      52,278     0
place           3_place.def          48,287     0
cts             4_cts.def            52,483     0
global_route    5_1_grt.def          53,205     0
route           5_route.v            150,701    0
final           6_final.v            53,205     0
handoff         carrier_router.v     53,205     0
==============  ===================  =========  ====================

6 IR drop and straps
====================

Sign-off fed each rail over its 138 TopMetal1 pin shapes, ideal at the
pins, so the figure is the block's own share from those pins down to the
cells. At the workload's 60.3 mW (50 mA at 1.2 V) the drop was the
following.

=====  ==========  ==========  ===============================  =========================
Rail   Drop        Share       Worst point                      Left to the chip of 3%
=====  ==========  ==========  ===============================  =========================
VDD    0.719 mV    0.060%      clkbuf_leaf_7_clk (3090, 530)    35.3 mV (2.94%)
VSS    0.719 mV    0.060%      _50580_ (980, 526)               35.3 mV (2.94%)
=====  ==========  ==========  ===============================  =========================

The chip must feed every strap, because the block's figure assumes each
one held at the supply. The straps run the full height of the die on
TopMetal1, 46 for each rail, 3.20 um wide at a pitch of 75.60 um. The
first VSS strap spans x = 22.08 to 25.28 um and the first VDD strap
x = 28.48 to 31.68 um from the die's lower left corner, and the last ones
x = 3424.08 to 3427.28 um and 3430.48 to 3433.68 um. TopMetal2 is free over
the whole block for the chip's straps and vias onto them.

7 What was not run
==================

The hand-off views were not rebuilt from a clean checkout in this run; the
release run does that. The retimed invariants of section 4 were read from
the RTL, not shown by a counterexample of the check.
