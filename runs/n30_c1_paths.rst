.. ==========================================================================
.. n30_c1_paths.rst : C1's worst paths by class, run N30
.. ==========================================================================

N30: C1's worst setup and hold paths
====================================

C1's layout was timed at 5.714 ns on the slow-corner parasitics of its
175 MHz sign-off run N30 (``make STEPPING=c1 grade-timing`` with that run,
a margin of 0.80 ns), and its fast-corner hold paths were read from the
same run (``make STEPPING=c1 hold-paths``, which agrees with sign-off's
hold figure within 1 ps).

1 Setup by class at 175 MHz
===========================

The table sets each class's worst slack against C0's released layout
timed at the same period (record T3). No endpoint is below zero, and only
the SRAM read class has endpoints under the 0.20 ns margin that repair
keeps (128, against 352 endpoints of five classes in C0).

============================================  ==========  ==========
Class                                         C0 (T3)     C1 (N30)
============================================  ==========  ==========
SRAM read                                     -0.133 ns   +0.160 ns
Butterfly sums                                -0.021 ns   +0.316 ns
Other register paths                          > +0.20     +0.343 ns
Port paths                                    +0.197 ns   +0.465 ns
Sequencer broadcast                           +0.024 ns   +0.602 ns
Lane accumulate and multiply                  > +0.20     +0.607 ns
Butterfly to transform register               > +0.20     +0.676 ns
Operand crossbar and coefficient broadcast    -0.205 ns   +0.787 ns
============================================  ==========  ==========

The operand crossbar, C0's worst class, is now the best: each slice's
copy of the kind register drives only its own two lanes, and the worst
endpoint of the class is slice 3's coefficient register from the
sequencer's swap flag at the strip's middle. The SRAM read class closed
through the larger clock offsets that the layout at 5.714 ns takes (0.50
to 0.56 ns ahead of the wrapper registers at the slow corner). The other
classes were repaired by the flow at 5.714 ns, as C0's were at 6.25 ns.

2 Five worst setup paths at 175 MHz
===================================

All five are reads of analysis pair 0 into its read-data registers, the
SRAM read class.

===  ==========  =========================================================  ======================================
#    Slack ns    Endpoint                                                   Startpoint
===  ==========  =========================================================  ======================================
1    +0.160      ``u_analysis_bank.u_analysis_pair0.read_data[27]``         ``u_analysis_pair0.u_sram/A_DOUT[27]``
2    +0.161      ``u_analysis_bank.u_analysis_pair0.read_data[29]``         ``u_analysis_pair0.u_sram/A_DOUT[29]``
3    +0.162      ``u_analysis_bank.u_analysis_pair0.read_data[39]``         ``u_analysis_pair0.u_sram/A_DOUT[39]``
4    +0.162      ``u_analysis_bank.u_analysis_pair0.read_data[31]``         ``u_analysis_pair0.u_sram/A_DOUT[31]``
5    +0.162      ``u_analysis_bank.u_analysis_pair0.read_data[25]``         ``u_analysis_pair0.u_sram/A_DOUT[25]``
===  ==========  =========================================================  ======================================

The macro's clock to read data is 5.46 ns at the slow corner on these
bits, and its clock pin is 0.53 ns ahead of the registers, within the
specification's 0.6 ns. What is left to this class is the 0.04 to
0.10 ns of offset that the 0.6 ns limit still allows and the register's
place, 49.8 um at most from its pin.

3 Five worst hold paths, fast corner
====================================

The five worst hold endpoints in ``func`` are SRAM data inputs, fed from
the write-data registers of their wrappers, with the clock arrivals at
the launching register and at the macro's clock pin.

===  =========  ========  =========  =======  ======  ======  ======================================================
#    Slack ns   Launch    Capture    Skew     Data    Hold    Path
===  =========  ========  =========  =======  ======  ======  ======================================================
1    +0.0549    0.6416    0.4931     -0.149   0.325   0.387   synthesis pair 0, ``write_data_pin[15]`` to ``A_DIN[15]``
2    +0.0596    0.6283    0.4931     -0.135   0.343   0.387   synthesis pair 0, ``write_data_pin[23]`` to ``A_DIN[23]``
3    +0.0630    0.6477    0.4954     -0.152   0.271   0.328   routing buffer, ``write_data_pin[29]`` to ``A_DIN[29]``
4    +0.0643    0.6147    0.4561     -0.159   0.294   0.374   analysis pair 1, ``write_data_pin[40]`` to ``A_DIN[40]``
5    +0.0643    0.6426    0.4931     -0.150   0.334   0.387   synthesis pair 0, ``write_data_pin[17]`` to ``A_DIN[17]``
===  =========  ========  =========  =======  ======  ======  ======================================================

Each macro is clocked ahead of its wrapper's registers by design, which
gives its inputs 0.13 to 0.16 ns of hold skew to cover with data delay, on
top of the macro's 0.33 to 0.39 ns hold time. The report names the cause
as a short data path in every case: hold repair fills each input toward
the 0.1 ns margin that the flow keeps at global routing, and no path is
set by clock spread. The
``shift`` list is the same five paths.
