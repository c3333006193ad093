.. ==========================================================================
.. w3_hold_paths.rst : fast-corner hold paths of run W3
.. ==========================================================================

W3: hold paths at the fast corner
=================================

Hold at the fast corner fell from +0.036 ns in run W2 (commit 9d270f1) to
+0.020 ns in run W3 (release 1.4, commit 48241de), while sign-off's clock
skew grew from 0.177 to 0.340 ns. This record names W3's worst hold paths
at the fast corner with their clock arrivals and finds their cause. Every
figure below comes from the sign-off parasitics and constraints as read
(``effective.sdc``) of W3 or W2, timed again on that run's final netlist
by ``make hold-paths`` (``scripts/hold_paths.mk``). No layout, constraint
or limit was changed.

Sign-off's own report was read first. The ``hold.rpt`` of W3's
``timing/func/fast_1p32V_m40C`` folder lists the five worst paths of each
path group with their clock paths, and its ``clk`` group holds the same
five endpoints and slacks as section 2. It gives no table of clock
arrivals and no cause, and since SRAM pins lead the list, it shows no
register endpoint.

1 Cause
=======

The five worst hold endpoints of W3 are SRAM inputs: four on the routing
buffer's port A (address bits 5, 1 and 2 and data bit 30) and one data
input of synthesis line 2. Their cause is a short data path against the
macro's own hold time of 0.31 to 0.37 ns at the fast corner. Clock spread
causes none of them, because the capture clock at ``A_CLK`` is at most
0.031 ns later than the launch.

The worst endpoint moved from synthesis line 2 in W2 to the routing
buffer in W3. In release 1.4 the routing buffer's write address and data
registers sit behind its new write gate (``u_write_gate``), placed beside
them. Their clock now arrives at 0.544 ns against 0.672 ns in W2, and the
buffer's ``A_CLK`` at 0.575 ns against 0.668 ns, so the skew into the
macro turned from -0.005 to +0.030 ns. The data path to ``A_ADDR[5]`` is
also 0.138 ns shorter (0.399 against 0.537 ns). Together these take the
endpoint from +0.206 to +0.020 ns. The ``A_DIN[18]`` endpoint that was
W2's worst has +0.0985 ns in W3.

The growth of the sign-off skew shows in the register endpoints. With the
SRAM pins left out, the five worst hold paths are scan stitches (``Q`` to
``SCD``) between the routing buffer's write or read data registers and the
analysis transform words. Launch and capture leave the root buffer on
different branches and pass different clock gates, and the capture clock
arrives 0.128 to 0.185 ns later. Their slack is +0.0545 to +0.0750 ns,
against +0.078 to +0.085 ns with 0.101 to 0.118 ns of skew in W2. This is
gated subtree spread, and it costs the register endpoints about 25 ps, but
it does not set the block's hold figure.

2 Worst endpoints
=================

The five worst hold endpoints of W3 in ``func`` at the fast corner are
given below, in ns. Launch and capture are the clock arrivals at the
launching register's ``CLK`` pin and at the endpoint's clock pin. Skew is
capture less launch, data is the data arrival less launch, and hold is the
endpoint's library hold time. Uncertainty is 0.050 ns, and clock
reconvergence pessimism gives back 0.009 ns (0.032 ns on the fifth path).
Register names leave out the cell suffix (``$_DFF_P_``).

=  =====================================================  ==========================  ======  ======  =======  =======  ======  ======  ===============
#  Launching register                                     Endpoint                    Slack   Launch  Capture  Skew     Data    Hold    Cause
=  =====================================================  ==========================  ======  ======  =======  =======  ======  ======  ===============
1  u_routing_stage.u_routing_buffer.write_address_pin[5]  routing buffer A_ADDR[5]    0.0199  0.5445  0.5749   0.0304   0.3994  0.3080  short data path
2  u_routing_stage.u_routing_buffer.write_data_pin[30]    routing buffer A_DIN[30]    0.0229  0.5596  0.5749   0.0153   0.4484  0.3695  short data path
3  u_routing_stage.u_routing_buffer.write_address_pin[1]  routing buffer A_ADDR[1]    0.0372  0.5435  0.5749   0.0314   0.4223  0.3126  short data path
4  u_routing_stage.u_routing_buffer.write_address_pin[2]  routing buffer A_ADDR[2]    0.0412  0.5439  0.5749   0.0310   0.4215  0.3083  short data path
5  u_synthesis_bank.u_synthesis_line2.write_data_pin[31]  synthesis line 2 A_DIN[31]  0.0420  0.6361  0.5974   -0.0387  0.3577  0.3361  short data path
=  =====================================================  ==========================  ======  ======  =======  =======  ======  ======  ===============

The clock gates and tree branches of the same paths are the following.
Shared is the last clock buffer that both sides pass, and each branch is
the first cell below it on that side.

=  ====================================================  ==================  =================  =================  ==================
#  Launch clock gate                                     Capture clock gate  Shared             Launch branch      Capture branch
=  ====================================================  ==================  =================  =================  ==================
1  u_routing_stage.u_routing_buffer.u_write_gate         ungated             clkbuf_0_clk       clkbuf_2_0_0_clk   clkbuf_2_2_0_clk
2  u_routing_stage.u_routing_buffer.u_write_gate         ungated             clkbuf_0_clk       clkbuf_2_0_0_clk   clkbuf_2_2_0_clk
3  u_routing_stage.u_routing_buffer.u_write_gate         ungated             clkbuf_0_clk       clkbuf_2_0_0_clk   clkbuf_2_2_0_clk
4  u_routing_stage.u_routing_buffer.u_write_gate         ungated             clkbuf_0_clk       clkbuf_2_0_0_clk   clkbuf_2_2_0_clk
5  u_synthesis_bank.u_synthesis_line2.u_write_data_gate  ungated             clkbuf_4_6__f_clk  clkbuf_5_2__f_clk  clkbuf_leaf_32_clk
=  ====================================================  ==================  =================  =================  ==================

Sign-off's own report gives the capture side of the worst path as follows.

.. code-block:: text

     8  118.5039    0.0247    0.0979    0.4193 ^ clkbuf_4_9__f_clk/X (sg13g2_buf_16)
     1    4.2427    0.0173    0.0983    0.5176 ^ sram_clock_lead_5/X (sg13g2_buf_4)
     1    7.8433    0.0174    0.0568    0.5745 ^ sram_clock_buffer_5/X (sg13g2_buf_4)
                    0.0232    0.0004    0.5749 ^ u_routing_stage.u_routing_buffer.u_sram/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                              0.0500    0.6249   clock uncertainty
                             -0.0090    0.6159   clock reconvergence pessimism
                              0.3080    0.9240   library hold time
                                        0.9240   data required time

3 Worst register endpoints
==========================

The five worst hold endpoints of W3 with the SRAM pins left out are the
following. Each is the scan input (``SCD``) of the capturing register.

=  =======================================================================  =======================================================================
#  Launching register                                                       Capturing register (SCD pin)
=  =======================================================================  =======================================================================
1  u_routing_stage.u_routing_buffer.write_data_pin[21]                      u_analysis_bank.g_stream[1].u_transform.u_register.g_word[6].stored[17]
2  u_routing_stage.u_routing_buffer.write_data_pin[3]                       u_analysis_bank.g_stream[0].u_transform.u_register.g_word[9].stored[21]
3  u_analysis_bank.g_stream[0].u_transform.u_register.g_word[3].stored[24]  u_routing_stage.u_routing_buffer.read_data[7]
4  u_analysis_bank.g_stream[0].u_transform.u_register.g_word[6].stored[22]  u_routing_stage.u_routing_buffer.read_data[12]
5  u_routing_stage.u_routing_buffer.write_data_pin[27]                      u_analysis_bank.g_stream[1].u_transform.u_register.g_word[0].stored[15]
=  =======================================================================  =======================================================================

Their timing is the following, in ns.

=  ======  ======  =======  ======  ======  =======  ==========================
#  Slack   Launch  Capture  Skew    Data    Hold     Cause
=  ======  ======  =======  ======  ======  =======  ==========================
1  0.0545  0.5581  0.7423   0.1842  0.1775  -0.1022  clock spread, gated branch
2  0.0653  0.5540  0.7357   0.1817  0.1838  -0.1042  clock spread, gated branch
3  0.0722  0.6247  0.7595   0.1348  0.1522  -0.0959  clock spread, gated branch
4  0.0730  0.6304  0.7581   0.1277  0.1471  -0.0946  clock spread, gated branch
5  0.0750  0.5595  0.7441   0.1846  0.2093  -0.0913  clock spread, gated branch
=  ======  ======  =======  ======  ======  =======  ==========================

In all five, launch leaves ``clkbuf_0_clk`` through ``clkbuf_2_0_0_clk``
and capture through ``clkbuf_2_2_0_clk``. Paths 1, 2 and 5 launch behind
the routing buffer's ``u_write_gate`` and capture behind the word gate
(``u_word_gate``) of an analysis transform word. Paths 3 and 4 launch
behind an analysis word gate and capture behind the routing buffer's
``u_read_data_gate``.

4 Against W2
============

The table compares the same figures on W2's and W3's sign-off runs, in
ns. W2's five worst endpoints are four data inputs of synthesis line 2 and
one of the coefficient memory, each a short data path.

=====================================  ==========================  ========================
Figure                                 W2                          W3
=====================================  ==========================  ========================
Hold at the fast corner, sign-off, ns  +0.0363                     +0.0199
Clock skew, sign-off, ns               0.177                       0.340
Worst hold endpoint                    synthesis line 2 A_DIN[18]  routing buffer A_ADDR[5]
Routing buffer A_ADDR[5], slack        +0.2061                     +0.0199
  launch, capture                      0.6720, 0.6675              0.5445, 0.5749
  skew, data                           -0.0045, 0.5370             +0.0304, 0.3994
Synthesis line 2 A_DIN[18], slack      +0.0363                     +0.0985
  launch, capture                      0.6630, 0.6246              0.6384, 0.5974
  skew, data                           -0.0384, 0.3410             -0.0410, 0.4006
Five worst at registers, slack         +0.0784 to +0.0849          +0.0545 to +0.0750
  skew                                 0.1010 to 0.1178            0.1277 to 0.1846
=====================================  ==========================  ========================

5 Sign-off's figure
===================

Sign-off's hold slack is the figure of record. The script fails where its
worst slack differs from the run's ``hold_slack_<mode>_fast_1p32V_m40C_ns``
by more than 1 ps. On W3 it found +0.0199 ns against 0.019938 ns in
``report.json`` in both modes and at both grades, and on W2 +0.0363 ns
against 0.036304 ns, so the figures agree. ``make hold-paths-fault`` made
W3's figure 10 ps worse in a copy of its ``report.json`` and saw the
script fail with a difference of +10.00 ps.

The 160 MHz run gives the same lists as the 137.5 MHz run, since a hold
check does not depend on the period. The ``shift`` mode gives the same
endpoints and figures as ``func``, except register path 2 at +0.0652 ns
against +0.0653 ns.

6 What was run
==============

The reports are ``build/paths/hold_fast_func.rpt`` and
``build/paths/hold_fast_shift.rpt``, with ``build/paths_160`` for the
160 MHz run. ``build/final`` and ``build/signoff`` pointed at W3's own
folders, and ``make -f Makefile -f scripts/hold_paths.mk hold-paths`` ran
with the final netlist and both ``report.json`` files marked as old
(``-o``), so that nothing was rebuilt. W2 ran the same way with
``LAYOUT_BUILD``, ``FINAL_DIR``, ``SIGNOFF_RUN`` and ``SIGNOFF_RUN_160``
set to the matching folders under ``build/w2``, whose ``final`` and
``signoff`` pointed at W2's own. Each timing session took about 18 s.

The following was not done or not checked:

* The timer writes its JSON with four significant digits, so the
  uncertainty reads 0.0499 to 0.0501 ns and a derived figure can be off by
  0.1 ps.
* The cause rule compares numbers only. It names clock spread where the
  skew is at least the rest of what the data path must cover (hold time,
  uncertainty and pessimism), and a short data path otherwise.
* Only the fast corner was listed. Removal checks are listed with the
  other path groups by the script, and their worst is +0.303 ns.
* No fix was tried, and no flow or sign-off ran. Hold at the fast corner
  passes, so no target is missed.
* The compact layout has no sign-off run yet. Its record will give the
  same lists by the same make target, with ``LAYOUT_BUILD`` set to its own
  folder.
