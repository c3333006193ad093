.. ==========================================================================
.. c0_hold_paths.rst : fast-corner hold paths of stepping C0
.. ==========================================================================

C0: hold paths at the fast corner
=================================

Stepping C0's first layout (commit e9e1183, final DEF sha256 80d098fe)
holds at the fast corner with +0.0460 ns in both modes, against +0.0354 ns
for B0's strip in run W4. This record names C0's five worst hold paths at
the fast corner with their clock arrivals and finds their cause. Every
figure comes from the sign-off parasitics and constraints as read
(``effective.sdc``) of C0's sign-off runs, timed again on C0's final
netlist by ``make STEPPING=c0 hold-paths`` (``scripts/hold_paths.mk``).
No layout, constraint or limit was changed, and the make files needed no
change for C0, since the fast Liberty of each stepping's memories comes
from its own design description.

1 Cause
=======

The worst hold endpoint of C0 is the scan input of the first register of
scan chain 1, ``u_routing_stage.commit_period[6]``, from the port
``scan_in[1]`` (+0.0460 ns). It is timed in ``func`` too, because
``scan_en`` held at 0 does not cut the path into ``SCD``. The port's
minimum input delay is 0 ns after the early clock arrival at its reference
pin (0.6618 ns), the data path is the scan-in buffer alone (0.070 ns), and
the capturing register's clock arrives at 0.7321 ns on another leaf of the
same branch. The path has no hold cell. In W4 the scan ports' worst hold
at the fast corner was +0.091 ns. In C0 the head of chain 1, placed by the
stitching by location, is a routing stage register whose clock arrives
0.070 ns after the reference pin's, so the scan ports now set the block's
figure, 0.020 ns ahead of the SRAM inputs.

The next four are SRAM data inputs, as in W3 and W4, each a short data
path against the macro's own hold time. The 256x64's library hold time at
its data inputs is 0.3675 to 0.3846 ns here, against 0.27 to 0.36 ns at
B0's macros in W4. Clock spread causes none of them: the macro's clock
arrives 0.020 to 0.071 ns before the launching register's, which is the
early SRAM clock of the floorplan and helps hold. Hold repair in the flow
put three ``dlygate4sd1`` cells on the worst of them
(``hold22201`` to ``hold22203``), to a margin of 0.1 ns at the flow's
own corners, and 0.066 ns is left at sign-off.

With SRAM pins left out, the five worst endpoints are the scan input above,
the input port ``in0_tvalid`` into its pin register (+0.0779 ns), and
three scan stitches inside synthesis transform 3, from word 9 into words
10 and 6, whose capture clock arrives 0.120 to 0.125 ns later through
another word gate and another branch below ``clkbuf_1_1_0_clk``. That is
the gated subtree spread of W3 and W4 (0.10 to 0.12 ns there), and it does
not set the block's figure.

2 Worst endpoints
=================

The five worst hold endpoints of C0 in ``func`` at the fast corner are
given below, in ns. Launch and capture are the clock arrivals at the
launching register's ``CLK`` pin and at the endpoint's clock pin. Skew is
capture less launch, data is the data arrival less launch, and hold is the
endpoint's library hold time. Uncertainty is 0.050 ns, and clock
reconvergence pessimism gives back 0.037 to 0.043 ns on the SRAM paths and
nothing on the port path. Register names leave out the cell suffix
(``$_DFF_P_``).

=  =====================================================  ====================================  ======  ======  =======  =======  ======  =======  ===============
#  Start                                                  Endpoint                              Slack   Launch  Capture  Skew     Data    Hold     Cause
=  =====================================================  ====================================  ======  ======  =======  =======  ======  =======  ===============
1  port scan_in[1]                                        u_routing_stage.commit_period[6] SCD  0.0460  -       0.7321   -        -       -0.0960  input port
2  u_synthesis_bank.u_synthesis_pair0.write_data_pin[61]  synthesis pair 0 A_DIN[61]            0.0656  0.6709  0.6499   -0.0210  0.4191  0.3675   short data path
3  u_synthesis_bank.u_synthesis_pair1.write_data_pin[9]   synthesis pair 1 A_DIN[9]             0.0729  0.6668  0.6272   -0.0396  0.4272  0.3844   short data path
4  u_analysis_bank.u_analysis_pair0.write_data_pin[4]     analysis pair 0 A_DIN[4]              0.0734  0.6794  0.6089   -0.0705  0.3996  0.3840   short data path
5  u_synthesis_bank.u_synthesis_pair0.write_data_pin[43]  synthesis pair 0 A_DIN[43]            0.0751  0.6696  0.6499   -0.0197  0.4464  0.3846   short data path
=  =====================================================  ====================================  ======  ======  =======  =======  ======  =======  ===============

The clock gates and tree branches of the same paths are the following.
Shared is the last clock buffer that both sides pass, and each branch is
the first cell below it on that side. A port start has no clock path.

=  ====================================================  ==================  =================  =================  ==================
#  Launch clock gate                                     Capture clock gate  Shared             Launch branch      Capture branch
=  ====================================================  ==================  =================  =================  ==================
1  -                                                     ungated             -                  -                  -
2  u_synthesis_bank.u_synthesis_pair0.u_write_data_gate  ungated             clkbuf_leaf_9_clk  the gate           clkbuf_leaf_52_clk
3  u_synthesis_bank.u_synthesis_pair1.u_write_data_gate  ungated             clkbuf_leaf_4_clk  the gate           clkbuf_leaf_38_clk
4  u_analysis_bank.u_analysis_pair0.u_write_data_gate    ungated             clkbuf_4_1__f_clk  clkbuf_leaf_8_clk  clkbuf_leaf_10_clk
5  u_synthesis_bank.u_synthesis_pair0.u_write_data_gate  ungated             clkbuf_leaf_9_clk  the gate           clkbuf_leaf_52_clk
=  ====================================================  ==================  =================  =================  ==================

Sign-off's own report (``hold.rpt`` of ``timing/func/fast_1p32V_m40C``)
gives the data side and the capture side of the worst path as follows.

.. code-block:: text

     7   29.6792    0.0304    0.0739    0.6603 ^ clkbuf_leaf_163_clk/X (sg13g2_buf_4)
                    0.0306    0.0015    0.6618 ^ u_routing_stage.lookup_negate[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    0.6618 v input external delay
     1    6.1082    0.0126    0.0029    0.6647 v scan_in[1] (in)
     1   53.6048    0.0386    0.0565    0.7212 v scan_in_buffer_1/X (sg13g2_buf_4)
                    0.0445    0.0109    0.7321 v u_routing_stage.commit_period[6]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                                        0.7321   data arrival time
    ...
     7   29.4224    0.0303    0.0823    0.7304 ^ clkbuf_leaf_160_clk/X (sg13g2_buf_4)
                    0.0305    0.0017    0.7321 ^ u_routing_stage.commit_period[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    0.7821   clock uncertainty
                              0.0000    0.7821   clock reconvergence pessimism
                             -0.0960    0.6861   library hold time
                                        0.6861   data required time

3 Worst register endpoints
==========================

The five worst hold endpoints of C0 with the SRAM pins left out are the
following, in ns. The scan stitches run inside
``u_synthesis_bank.g_stream[3].u_transform.u_register``, from the word
gate of word 9 to those of words 10 and 6.

=  ====================================  ====================================  ======  ======  =======  =======  ======  ==========================
#  Start                                 Endpoint                              Slack   Launch  Capture  Skew     Data    Cause
=  ====================================  ====================================  ======  ======  =======  =======  ======  ==========================
1  port scan_in[1]                       u_routing_stage.commit_period[6] SCD  0.0460  -       0.7321   -        -       input port
2  port in0_tvalid                       g_stream[0].u_stream_in.pin_valid D   0.0779  -       0.7243   -        -       input port
3  synthesis transform 3, word 9 bit 28  word 10 bit 28 SCD                    0.0813  0.6200  0.7431   +0.1231  0.1380  clock spread, gated branch
4  synthesis transform 3, word 9 bit 5   word 10 bit 5 SCD                     0.0820  0.6186  0.7434   +0.1248  0.1399  clock spread, gated branch
5  synthesis transform 3, word 9 bit 3   word 6 bit 3 SCD                      0.0833  0.6203  0.7399   +0.1196  0.1371  clock spread, gated branch
=  ====================================  ====================================  ======  ======  =======  =======  ======  ==========================

4 Against B0
============

The table compares C0 with B0's strip in run W4 and the compact outline
in run X1, whose figures are those of the W4 and X1 record.

=====================================  =========================  ==========================  ===================================
Figure                                 B0 strip, W4               B0 compact, X1              C0
=====================================  =========================  ==========================  ===================================
Hold at the fast corner, sign-off, ns  +0.0354                    +0.0284                     +0.0460
Worst hold endpoint                    analysis line 0 A_ADDR[1]  synthesis line 2 A_DIN[22]  commit_period[6] SCD
Worst SRAM endpoint, slack             the above, +0.0354         the above, +0.0284          synthesis pair 0 A_DIN[61], +0.0656
  launch, capture                      0.6334, 0.6444             0.6182, 0.6335              0.6709, 0.6499
Five worst at registers                scan stitches, +0.083      input ports, +0.064         ports and scan stitches, +0.046
=====================================  =========================  ==========================  ===================================

5 Sign-off's figure
===================

Sign-off's hold slack is the figure of record. The script fails where its
worst slack differs from the run's ``hold_slack_<mode>_fast_1p32V_m40C_ns``
by more than 1 ps. On C0 it found +0.0460 ns against 0.045956 ns in
``report.json`` in both modes. ``make STEPPING=c0 hold-paths-fault`` made
the figure 10 ps worse in a copy of the run's ``report.json`` and saw the
script fail with a difference of +10.00 ps.

The 160 MHz run gives the same lists as the 137.5 MHz run, since a hold
check does not depend on the period, and the ``shift`` mode gives the same
endpoints and figures as ``func``.

The script also caught a sign-off run that had read an earlier layout. C0's
first 160 MHz trial run exported its layout before the final DEF was
written again, and still listed the new DEF's digest among its inputs,
because the digest is taken as the run ends. On the new netlist with that
run's parasitics the script found -0.1692 ns against the run's +0.0352 ns
and failed, so that run was not used.

6 What was run
==============

The reports are ``build/c0/paths/hold_fast_func.rpt`` and
``build/c0/paths/hold_fast_shift.rpt``, with ``build/c0/paths_160`` for the
160 MHz run. Both sign-off runs (``build/c0/signoff/carrier_router_c0`` and
``carrier_router_c0_160``, each SIGNOFF PASS) and C0's final netlist were
copied from the integration build, and make ran with the final
netlist marked as old (``-o``), so that nothing was rebuilt. Each timing
session took about 16 s.

The following was not done or not checked:

* The timer writes its JSON with four significant digits, so a derived
  figure can be off by 0.1 ps.
* The cause rule compares numbers only. It names clock spread where the
  skew is at least the rest of what the data path must cover (hold time,
  uncertainty and pessimism), and a short data path otherwise.
* Only the fast corner was listed, and no fix was tried. Hold passes at
  both corners, so no target is missed.
