.. ==========================================================================
.. w3_power_signoff.rst : release 1.4 layout and sign-off, run W3
.. ==========================================================================

W3: release 1.4 at both grades
==============================

Run W3 is the whole sign-off of release 1.4's layout at both grades with
``--record``, in a fresh clone of commit 48241de with an empty build
folder and HOME. It ran ``make final eco figures check-floorplan`` (408 s
at 8 layout threads) and then sign-off at 137.5 MHz and at 160 MHz, 1,903 s
in all. Both grades gave SIGNOFF PASS with 29 checks passed, and the
record check wrote the figures to ``runs/signoff.csv``. Its DEF is that of
trial U3 (record U1).

1 Figures
=========

The table compares W3 with run W2 of release 1.3. Timing is sign-off's,
with hold at the fast corner and skew as sign-off measures it.

====================================  ==============  ==============
Figure                                W2              W3
====================================  ==============  ==============
power_mw, 137.5 MHz                   63.962          54.976
power_mw, 160 MHz                     74.377          63.920
Clock network, 137.5 MHz, mW          13.042          10.586
Registers, 137.5 MHz, mW              31.700          25.867
Combinational, 137.5 MHz, mW          11.717          11.240
Macros, 137.5 MHz, mW                 7.503           7.283
Setup, slow corner, 137.5 MHz, ns     +1.374          +1.431
Setup, slow corner, 160 MHz, ns       +0.351          +0.409
Setup, shift, ns                      +19.272         +19.265
Hold, slow and fast, ns               +0.204, +0.036  +0.171, +0.020
Clock skew (sign-off), ns             0.177           0.340
IR drop VSS, 137.5 and 160 MHz        0.053%, 0.062%  0.063%, 0.073%
Cells at synthesis                    39,363          38,948
Registers behind a clock gate         78.3%           91.0%
Mutants caught                        28/30, 19/20    29/30, 19/20
Lines and branches covered            100%, 99.1%     100%, 99.1%
====================================  ==============  ==============

The goals pass at 54.976 mW (at most 57.5) and 63.920 mW (at most 66.9),
14.0% under W2 at both grades. The power analysis of W3
(``w3_power_analysis.rst``) finds each saving in the unit and group of its
change. The macros priced from their accesses are unchanged at 16.019 and
18.640 mW, and every SRAM port makes only the accesses that the schedule
needs. The IR drop rose at a lower power because the worst VSS point moved
(0.757 mV at a combinational cell at x = 2914 um), and it stays within
the 3% limit by a wide margin.

The project's own checks on W3's layout gave the following.

==========================================  ============================
Check                                       W3
==========================================  ============================
Skew at the registers, slow and fast        0.312 ns, 0.139 ns (limit 0.6)
SRAM clock offsets, slow corner             0.19 to 0.31 ns ahead
Starting utilization, frozen outline        51.29% (limit 52%)
Final utilization, spares included          56.07%
Hold buffers                                1.88% of cell area
Spares                                      1,020 cells in 60 clusters, all free
Read-data register to its data pin          50.5 um at most (reach 75 um)
Clock gate enables timed                    393 of 393 in every scene
ECO stage edits                             none
==========================================  ============================

The skew grew by 125 ps at the slow corner against W2 (0.187 ns), as in
record H1, where gates placed beside their registers gave 0.252 ns on B0's
RTL. The earliest register is a lane result register and the latest a
transform register word of the synthesis bank. It is within the limit, and
setup and hold passed at every corner. The ECO stage found nothing to mend,
so the ``turn[0]`` trees keep the drive that the base flow gave them.

2 Clock group
=============

The table gives the ``clk`` tree on each final layout from
``make clock-group``: tree buffers on the ungated side (driven from
``clk`` before any gate) and behind the gates, the input pin load that
they drive from the slow Liberty, and the routed clock wire by layer.

=========================================  ================  ================
Figure                                     W2                W3
=========================================  ================  ================
Clock gates                                281               393
Leaf pins, ungated and behind gates        2,372, 8,824      940, 10,296
Ungated tree buffers, load fF              644, 11,105       275, 6,402
Gated tree buffers, load fF                1,484, 32,571     1,704, 36,719
Load of the gates, fF                      1,809             2,083
All tree cells, load with the root, fF     2,409, 45,501     2,372, 45,221
Buffers serving one gate alone             34                0
Wire on Metal2, um                         43,658            38,496
Wire on Metal3, um                         41,642            41,420
Wire on Metal4, um                         126,246           132,615
Wire on Metal5, um                         143,255           162,286
Wire, ungated and gated, um                95,411, 259,390   70,850, 303,966
=========================================  ================  ================

The ungated side lost 369 buffers and 42% of its load, since the gates now
sit beside their registers and the new gates took 1,472 leaf pins behind
them. The gated side grew by the same subtrees, whose buffers switch only
in the cycles their gates pass. The clock wire grew by 5.6%, most of it on
Metal5 behind the gates. Sign-off's clock group fell from 13.04 to
10.59 mW at 137.5 MHz.

3 Not checked
=============

W3 did not run the kit's extra DRC rules, the views, the proofs or the
drill, which the release run R6 runs on the same DEF.
