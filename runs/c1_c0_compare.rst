.. ==========================================================================
.. c1_c0_compare.rst : stepping C1 against stepping C0
.. ==========================================================================
.. Written by scripts/compare_steppings.py. Do not edit, run it again.

============================
Steppings C0 and C1 compared
============================

1 Layouts and macros
====================

Each layout is read from its final DEF, the clock group report beside it,
the global-route log and congestion reports of the stock flow, and the
sign-off run of each grade. Each sign-off run must list the DEF of its own
layout among its inputs.

The layouts and the runs read are the following.

=======================  ======================================  ======================================
Item                     C0                                      C1
=======================  ======================================  ======================================
Folder                   build/c0                                build/c1
Final DEF sha256         80d098fe2dbb173f                        f6a18ea5f021d75c
Sign-off run, 137.5 MHz  build/c0/signoff/carrier_router_c0      build/c1/signoff/carrier_router_c1
Verdict, 137.5 MHz       PASS                                    PASS
Sign-off run, 160 MHz    build/c0/signoff/carrier_router_c0_160  build/c1/signoff/carrier_router_c1_160
Verdict, 160 MHz         PASS                                    PASS
=======================  ======================================  ======================================

Sign-off's size figures of the first grade's run are the following. Cell
area counts the standard cells without fill, decap and tap cells, and
utilization counts cells, taps and macros over the core. The macro count is
that of the final DEF, whose macro area from the LEF equals sign-off's
figure.

==============  =========  =========  ===============
Item            C0         C1         C1 - C0
==============  =========  =========  ===============
Die width um    3,356.16   3,356.16   +0.00 (+0.0 %)
Die height um   858.06     858.06     +0.00 (+0.0 %)
Die area um2    2,879,787  2,879,787  +0 (+0.0 %)
Core width um   3,336.00   3,336.00   +0.00 (+0.0 %)
Core height um  835.38     835.38     +0.00 (+0.0 %)
Core area um2   2,786,828  2,786,828  +0 (+0.0 %)
Placed cells    54,120     53,326     -794 (-1.5 %)
Cell area um2   1,151,509  1,141,339  -10170 (-0.9 %)
Macros          6          6          +0 (+0.0 %)
Macro area um2  450,338    450,338    +0 (+0.0 %)
Utilization %   57.48      57.11      -0.36 (-0.6 %)
==============  =========  =========  ===============

The macros of each layout by role are the following, with the areas in um2.

======  ==================  ===============================  =====  ======  =======
Layout  Role                Master                           Count  Each    Area
======  ==================  ===============================  =====  ======  =======
C0      Analysis lines      RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C0      Synthesis lines     RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C0      Routing buffer      RM_IHPSG13_1P_256x32_c2_bm_bist  1      49,488  49,488
C0      Coefficient memory  RM_IHPSG13_1P_256x16_c2_bm_bist  1      28,127  28,127
C0      All macros                                           6              450,338
C1      Analysis lines      RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C1      Synthesis lines     RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C1      Routing buffer      RM_IHPSG13_1P_256x32_c2_bm_bist  1      49,488  49,488
C1      Coefficient memory  RM_IHPSG13_1P_256x16_c2_bm_bist  1      28,127  28,127
C1      All macros                                           6              450,338
======  ==================  ===============================  =====  ======  =======

C1 is also signed off at a grade that C0 has no run at, on the same layout.

=======  ======================================  =======
Grade    Sign-off run                            Verdict
=======  ======================================  =======
175 MHz  build/c1/signoff/carrier_router_c1_175  PASS
=======  ======================================  =======

2 Worst slack by path class
===========================

Slack is read for every endpoint from sign-off's timing facts (sta.tsv of
each mode and corner), with its parasitics, derates and uncertainty. The
setup side includes output and recovery checks, the hold side output and
removal checks. A path takes the first class of the endpoint classes script
whose rule matches its endpoint and startpoint, and recovery and removal
paths form a class of their own. The worst slack of the classes equals the
worst slack that each timing file states.

In func mode at 137.5 MHz, the worst slack of each class in ns is the
following. A class with no path in either layout is left out.

==========================================  =============  =============  ============  ============  ============  ============
Class (func)                                setup slow C0  setup slow C1  hold slow C0  hold slow C1  hold fast C0  hold fast C1
==========================================  =============  =============  ============  ============  ============  ============
SRAM read                                   +1.426         +1.719         +4.614        +4.278        +1.649        +1.531
scan ports in func                          +2.513         +2.665         +0.218        +0.308        +0.046        +0.093
port paths                                  +1.756         +2.023         +0.315        +0.284        +0.078        +0.080
operand crossbar and coefficient broadcast  +1.354         +2.346         +0.392        +0.353        +0.120        +0.112
lane accumulate and multiply                +1.915         +2.166         +0.361        +0.277        +0.104        +0.084
lane result                                 +2.685         +2.608         +0.417        +0.360        +0.131        +0.101
result return                               +4.540         +4.656         +0.336        +0.338        +0.094        +0.093
sequencer broadcast                         +1.582         +2.160         +0.414        +0.333        +0.137        +0.108
butterfly sums                              +1.538         +1.874         +0.361        +0.324        +0.105        +0.092
butterfly to transform register             +2.024         +2.234         +0.358        +0.357        +0.095        +0.110
other register paths                        +2.026         +1.902         +0.219        +0.189        +0.066        +0.055
asynchronous reset (recovery, removal)      +3.035         +3.857         +1.013        +0.684        +0.372        +0.242
==========================================  =============  =============  ============  ============  ============  ============

In func mode at 160 MHz, the worst slack of each class in ns is the
following. A class with no path in either layout is left out.

==========================================  =============  =============  ============  ============  ============  ============
Class (func)                                setup slow C0  setup slow C1  hold slow C0  hold slow C1  hold fast C0  hold fast C1
==========================================  =============  =============  ============  ============  ============  ============
SRAM read                                   +0.403         +0.696         +4.614        +4.278        +1.649        +1.531
scan ports in func                          +1.798         +1.949         +0.218        +0.308        +0.046        +0.093
port paths                                  +0.733         +1.000         +0.315        +0.284        +0.078        +0.080
operand crossbar and coefficient broadcast  +0.331         +1.323         +0.392        +0.353        +0.120        +0.112
lane accumulate and multiply                +0.892         +1.143         +0.361        +0.277        +0.104        +0.084
lane result                                 +1.662         +1.585         +0.417        +0.360        +0.131        +0.101
result return                               +3.517         +3.633         +0.336        +0.338        +0.094        +0.093
sequencer broadcast                         +0.560         +1.138         +0.414        +0.333        +0.137        +0.108
butterfly sums                              +0.515         +0.852         +0.361        +0.324        +0.105        +0.092
butterfly to transform register             +1.001         +1.212         +0.358        +0.357        +0.095        +0.110
other register paths                        +1.003         +0.879         +0.219        +0.189        +0.066        +0.055
asynchronous reset (recovery, removal)      +2.013         +2.834         +1.013        +0.684        +0.372        +0.242
==========================================  =============  =============  ============  ============  ============  ============

The worst slack of every mode in ns is the following. In shift mode the scan
chains join registers of every class, so its paths are not split by class.

================  =============  =============  ============  ============  ============  ============
Grade, mode       setup slow C0  setup slow C1  hold slow C0  hold slow C1  hold fast C0  hold fast C1
================  =============  =============  ============  ============  ============  ============
137.5 MHz, func   +1.354         +1.719         +0.218        +0.189        +0.046        +0.055
137.5 MHz, shift  +19.209        +19.303        +0.218        +0.189        +0.046        +0.055
160 MHz, func     +0.331         +0.696         +0.218        +0.189        +0.046        +0.055
160 MHz, shift    +19.209        +19.303        +0.218        +0.189        +0.046        +0.055
================  =============  =============  ============  ============  ============  ============

The worst setup path of each layout in func mode at the slow corner is the
following.

=========  ======  ========  ==================================================  ========================================================
Grade      Layout  Slack ns  Startpoint                                          Endpoint
=========  ======  ========  ==================================================  ========================================================
137.5 MHz  C0      +1.354    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[7]$_DFF_P_/D
137.5 MHz  C1      +1.719    u_analysis_bank.u_analysis_pair0.u_sram/A_DOUT[27]  u_analysis_bank.u_analysis_pair0.read_data[27]$_DFF_P_/D
160 MHz    C0      +0.331    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[7]$_DFF_P_/D
160 MHz    C1      +0.696    u_analysis_bank.u_analysis_pair0.u_sram/A_DOUT[27]  u_analysis_bank.u_analysis_pair0.read_data[27]$_DFF_P_/D
=========  ======  ========  ==================================================  ========================================================

At 175 MHz C0 has no sign-off run, so both layouts are timed at that grade's
5.714 ns by the grade timing script (make grade-timing) on a sign-off run's
netlist and slow-corner parasitics: C0 on build/c1/compare/c1_c0/timing_C0
and C1 on build/c1/compare/c1_c0/timing_C1. It lists every setup endpoint
below its margin with the sign-off uncertainty, sorted into the classes of
the endpoint classes script.

In func mode at 175 MHz, the endpoints below 0.20 ns and the worst setup
slack of each class are the following, in ns, with the worst slack of each
class in C1's own sign-off run beside them.

==========================================  ========  ========  ========  ========  ===========
Class (func)                                C0 below  C0 worst  C1 below  C1 worst  C1 sign-off
==========================================  ========  ========  ========  ========  ===========
SRAM read                                   304       -0.133    128       +0.160    +0.160
scan ports in func                          0         -         0         -         +1.574
port paths                                  1         +0.197    0         -         +0.464
operand crossbar and coefficient broadcast  19        -0.205    0         -         +0.787
lane accumulate and multiply                0         -         0         -         +0.607
lane result                                 0         -         0         -         +1.049
result return                               0         -         0         -         +3.097
sequencer broadcast                         5         +0.024    0         -         +0.602
butterfly sums                              23        -0.021    0         -         +0.316
butterfly to transform register             0         -         0         -         +0.676
other register paths                        0         -         0         -         +0.343
All classes                                 352       -0.205    128       +0.160    +0.160
==========================================  ========  ========  ========  ========  ===========

The three worst endpoints of each layout at 175 MHz are the following.

======  ========  ==================================================  ========================================================
Layout  Slack ns  Startpoint                                          Endpoint
======  ========  ==================================================  ========================================================
C0      -0.205    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[7]$_DFF_P_/D
C0      -0.202    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[1].operand[9]$_DFF_P_/D
C0      -0.185    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[9]$_DFF_P_/D
C1      +0.160    u_analysis_bank.u_analysis_pair0.u_sram/A_DOUT[27]  u_analysis_bank.u_analysis_pair0.read_data[27]$_DFF_P_/D
C1      +0.161    u_analysis_bank.u_analysis_pair0.u_sram/A_DOUT[29]  u_analysis_bank.u_analysis_pair0.read_data[29]$_DFF_P_/D
C1      +0.162    u_analysis_bank.u_analysis_pair0.u_sram/A_DOUT[39]  u_analysis_bank.u_analysis_pair0.read_data[39]$_DFF_P_/D
======  ========  ==================================================  ========================================================

3 Places of the control units
=============================

Each unit's cells are found on the final DEF by the unit placement script's
rules, with unnamed cells taken by the cone rule, and the strip is cut into
its five columns at the macros. A unit's place is the mean of its cell
centres, and its home share the share of its cells in the column where the
floorplan puts it.

The control units and the lanes of each slice are placed as follows. Places
are in um from the die origin along the strip, and the move is that of the
mean place.

===================  =======  ========  =====  =============  ======  ========  =====  =============  ======  =======
Unit                 Home     C0 cells  x um   Most in        Home %  C1 cells  x um   Most in        Home %  Move um
===================  =======  ========  =====  =============  ======  ========  =====  =============  ======  =======
Routing stage, map   centre   1,215     184    slice 0 100 %  0.0     1,509     1,657  centre 69 %    69.4    +1,473
Routing stage, rest  centre   1,535     1,113  centre 47 %    46.5    1,461     1,697  centre 73 %    72.6    +584
Frame sequencer      centre   1,051     795    slice 0 67 %   5.1     1,095     1,726  centre 94 %    94.3    +931
Register file        centre   1,556     219    slice 0 98 %   0.4     1,683     1,175  centre 62 %    61.7    +956
APB slave            centre   297       32     slice 0 100 %  0.0     292       53     slice 0 100 %  0.0     +22
Coefficient memory   centre   358       1,344  centre 55 %    55.3    328       1,360  centre 69 %    68.6    +16
Core reset           centre   261       1,454  slice 0 28 %   13.4    207       1,640  centre 24 %    24.2    +186
Lanes 0, 1           slice 0  3,890     492    slice 0 94 %   94.4    3,896     304    slice 0 100 %  99.8    -187
Lanes 2, 3           slice 1  3,949     881    slice 1 79 %   78.6    3,901     983    slice 1 100 %  99.9    +102
Lanes 4, 5           slice 2  3,873     2,911  slice 3 93 %   6.1     3,901     2,288  slice 2 100 %  99.9    -623
Lanes 6, 7           slice 3  3,875     3,238  slice 3 99 %   99.2    3,923     3,098  slice 3 100 %  99.6    -139
===================  =======  ========  =====  =============  ======  ========  =====  =============  ======  =======

The distances that the control-unit placement rules measure are the
following, with the registers that select the lanes' operands (C0's
operand-stage kind register in the sequencer, C1's copy in each slice).

=============================================================  ============  ===================================================================
Figure                                                         C0            C1
=============================================================  ============  ===================================================================
Routing map to the routing buffer's centre um                  1,547         252
Frame sequencer to the middle of the core, along the strip um  883           48
Operand kind registers                                         2             10
Their columns                                                  2 in slice 1  2 in centre, 2 in slice 0, 2 in slice 1, 2 in slice 2, 2 in slice 3
=============================================================  ============  ===================================================================

4 Global-route congestion
=========================

The figures are those of the stock flow's global-route stage, before
detailed routing and the ECO stage, from its log and from the congestion
reports that it wrote. Usage is demand over the derated resource of each
layer. Overflow counts the tracks by which gcell edges exceed their capacity
after the router's extra iterations.

The resources, usage and overflow of each routing layer at the end of the
first global route are the following. Layers without resources are left out.

======  ==========  =========  =======  ====================  =========  =======  ====================
Layer   Direction   C0 tracks  Usage %  Overflow H / V / all  C1 tracks  Usage %  Overflow H / V / all
======  ==========  =========  =======  ====================  =========  =======  ====================
Metal2  Vertical    207,041    36.30    0 / 1 / 1             207,041    37.30    0 / 0 / 0
Metal3  Horizontal  374,381    30.30    0 / 0 / 0             374,381    30.76    1 / 0 / 1
Metal4  Vertical    499,387    22.74    0 / 0 / 0             499,387    24.51    0 / 1 / 1
Metal5  Horizontal  703,389    22.25    0 / 0 / 0             703,389    24.26    0 / 0 / 0
Total               1,784,198  25.71    0 / 1 / 1             1,784,198  27.21    1 / 1 / 2
======  ==========  =========  =======  ====================  =========  =======  ====================

The router's own account of the global route is the following.

==================================  ===============================================  ===============================================
Item                                C0                                               C1
==================================  ===============================================  ===============================================
Overflow of the first routes        2549 tracks on 1666 edges                        2407 tracks on 1579 edges
Extra iterations                    6                                                6
Global-route wire mm                4370.724                                         4570.315
Routed nets                         52,178                                           52,292
Tightest area um                    (259.2, 460.8) (288.0, 489.6)                    (1036.8, 504.0) (1065.6, 532.8)
Tightest area, share of fill        94 %                                             84 %
Die above 100 %                     0.0 %                                            0.0 %
Gcells over capacity, first report  1, 1 tracks (congestion.rpt)                     2, 2 tracks (congestion.rpt)
Gcells over capacity, last report   1, 1 tracks (congestion_post_recover_power.rpt)  1, 1 tracks (congestion_post_recover_power.rpt)
==================================  ===============================================  ===============================================

The most used gcells over capacity in the last congestion report of each
layout, at most 5 a layout, are the following.

======  ==========  ===============================  ========  =====  ====
Layout  Edge        Gcell um                         Capacity  Usage  Nets
======  ==========  ===============================  ========  =====  ====
C0      Vertical    (244.8, 482.4) (252.0, 489.6)    8         9      9
C1      Horizontal  (1000.8, 482.4) (1008.0, 489.6)  18        19     19
======  ==========  ===============================  ========  =====  ====

5 Wire length by layer
======================

The routed wire of every net in the final DEF, summed over its segments on
each layer, is the following in mm. Vias and pin patches are not counted.
Clock nets are those of use CLOCK, and they are included in the layer rows.
The clock group script of section 3 measures the wire shapes of the final
database, with their end extensions, so its clock wire is slightly longer
than this sum.

==========  ========  ========  ==================
Layer       C0 mm     C1 mm     C1 - C0 mm
==========  ========  ========  ==================
Metal2      738.783   753.818   +15.036 (+2.0 %)
Metal3      1025.088  1030.763  +5.675 (+0.6 %)
Metal4      677.598   735.992   +58.394 (+8.6 %)
Metal5      901.499   1005.970  +104.471 (+11.6 %)
All layers  3342.968  3526.543  +183.575 (+5.5 %)
Clock nets  383.572   373.630   -9.941 (-2.6 %)
==========  ========  ========  ==================

6 Clock tree
============

The figures come from the clock group report of each final database. Tree
buffers are the buffers and inverters of the tree, on the ungated side and
behind the clock gates. The load is the input pin capacitance at the slow
corner that each side drives, and the wire is that of every net of the
clock.

The tree of clock clk is the following.

==========================  =========  =========  ================
Item                        C0         C1         C1 - C0
==========================  =========  =========  ================
Nets                        2,472      2,380      -92 (-3.7 %)
Tree buffers, ungated       335        253        -82 (-24.5 %)
Tree buffers, behind gates  1,741      1,731      -10 (-0.6 %)
Clock gates                 395        395        +0 (+0.0 %)
Leaf pins, ungated          920        928        +8 (+0.9 %)
Leaf pins, behind gates     10,270     10,270     +0 (+0.0 %)
Load of ungated tree fF     6,755.6    6,350.7    -404.9 (-6.0 %)
Load of root net fF         16.2       8.2        -8.0 (-49.4 %)
Load of gated trees fF      37,651.7   36,832.0   -819.7 (-2.2 %)
Load of clock gates fF      2,303.3    2,269.5    -33.8 (-1.5 %)
Total load fF               46,726.9   45,460.3   -1266.6 (-2.7 %)
Wire Metal2 um              41,485.3   40,456.6   -1028.7 (-2.5 %)
Wire Metal3 um              43,239.2   38,953.0   -4286.2 (-9.9 %)
Wire Metal4 um              139,253.5  130,676.2  -8577.3 (-6.2 %)
Wire Metal5 um              163,444.1  167,589.2  +4145.1 (+2.5 %)
Wire, all layers um         387,422.1  377,675.0  -9747.1 (-2.5 %)
Vias                        50,180     49,509     -671 (-1.3 %)
Gate check                  PASS       PASS
==========================  =========  =========  ================

The tree of clock pclk is the following.

==========================  =======  =======  ================
Item                        C0       C1       C1 - C0
==========================  =======  =======  ================
Nets                        15       15       +0 (+0.0 %)
Tree buffers, ungated       14       14       +0 (+0.0 %)
Tree buffers, behind gates  0        0        +0
Clock gates                 0        0        +0
Leaf pins, ungated          85       85       +0 (+0.0 %)
Leaf pins, behind gates     0        0        +0
Load of ungated tree fF     329.3    330.4    +1.1 (+0.3 %)
Load of root net fF         32.5     32.5     +0.0 (+0.0 %)
Load of gated trees fF      0.0      0.0      +0.0
Load of clock gates fF      0.0      0.0      +0.0
Total load fF               361.7    362.9    +1.2 (+0.3 %)
Wire Metal2 um              408.0    427.1    +19.1 (+4.7 %)
Wire Metal3 um              300.6    442.8    +142.2 (+47.3 %)
Wire Metal4 um              954.5    663.8    -290.7 (-30.5 %)
Wire Metal5 um              272.6    226.6    -46.0 (-16.9 %)
Wire, all layers um         1,935.7  1,760.3  -175.4 (-9.1 %)
Vias                        291      265      -26 (-8.9 %)
Gate check                  PASS     PASS
==========================  =======  =======  ================

Sign-off's clock figures of each grade are the following. Insertion is the
mean clk arrival at the registers at the slow corner (clock_latency_ns), and
skew is sign-off's clock_skew_ns. Port register skew is the largest distance
of a port register's clock arrival from the mean over modes and corners, and
the slew is the worst at a clock pin at the typical corner.

===================================  =====  =====  ================
Grade, figure                        C0     C1     C1 - C0
===================================  =====  =====  ================
137.5 MHz, insertion delay, mean ns  1.576  1.548  -0.028 (-1.8 %)
137.5 MHz, skew ns                   0.275  0.324  +0.048 (+17.6 %)
137.5 MHz, port register skew ns     0.150  0.226  +0.076 (+50.5 %)
137.5 MHz, clock pin slew ps         63.6   63.0   -0.5 (-0.8 %)
160 MHz, insertion delay, mean ns    1.576  1.548  -0.028 (-1.8 %)
160 MHz, skew ns                     0.275  0.324  +0.048 (+17.6 %)
160 MHz, port register skew ns       0.150  0.226  +0.076 (+50.5 %)
160 MHz, clock pin slew ps           63.6   63.0   -0.5 (-0.8 %)
===================================  =====  =====  ================

Sign-off's clock figures of C1 at the grades that C0 has no run at are the
following.

=================================  =====
Grade, figure                      C1
=================================  =====
175 MHz, insertion delay, mean ns  1.548
175 MHz, skew ns                   0.324
175 MHz, port register skew ns     0.226
175 MHz, clock pin slew ps         63.0
=================================  =====

7 Power by group and unit
=========================

Power is sign-off's instance power of each run, at its own workload window,
corner (typ_1p20V_25C) and activity, grouped and attributed to units by the
power analysis script. Clock tree cells are shared among the units of the
sinks that they reach. The groups hold the dynamic power, and leakage is
summed apart.

The power by group at each grade is the following.

===================  ===============  ======  =========  =============  ======  =========
Group                137.5 MHz C0 mW  C1 mW   Change mW  160 MHz C0 mW  C1 mW   Change mW
===================  ===============  ======  =========  =============  ======  =========
Clock network        11.325           10.117  -1.208     13.162         11.757  -1.405
Registers            25.484           25.681  +0.197     29.626         29.855  +0.229
Combinational logic  10.987           11.712  +0.725     12.784         13.627  +0.844
Macros               7.316            7.317   +0.001     8.513          8.514   +0.001
Leakage              0.016            0.015   -0.000     0.016          0.015   -0.000
Total (power_mw)     55.128           54.843  -0.285     64.100         63.768  -0.332
===================  ===============  ======  =========  =============  ======  =========

The power by unit, all groups and leakage together, is the following.

===========================  ===============  ======  =========  =============  ======  =========
Unit                         137.5 MHz C0 mW  C1 mW   Change mW  160 MHz C0 mW  C1 mW   Change mW
===========================  ===============  ======  =========  =============  ======  =========
Lanes (multiply-accumulate)  17.908           18.017  +0.109     20.837         20.964  +0.127
Lane operands and broadcast  3.100            3.043   -0.057     3.607          3.541   -0.066
Transform registers          7.969            7.723   -0.246     9.271          8.985   -0.287
Butterflies and drain        8.964            9.235   +0.270     10.430         10.744  +0.315
Delay lines                  7.389            7.231   -0.158     8.597          8.414   -0.184
Routing stage                2.916            3.005   +0.089     3.392          3.496   +0.104
Coefficient memory           1.613            1.589   -0.024     1.877          1.849   -0.028
Stream interfaces            2.033            1.902   -0.130     2.365          2.213   -0.152
Sequencer and register file  2.529            2.418   -0.110     2.942          2.814   -0.128
APB slave                    0.262            0.262   -0.001     0.263          0.262   -0.001
Spare cells                  0.429            0.394   -0.035     0.499          0.458   -0.041
Scan ports and lockup        0.017            0.025   +0.008     0.019          0.028   +0.009
Unattributed                 0.000            0.000   +0.000     0.000          0.000   +0.000
Fill and decap cells         0.000            0.000   +0.000     0.000          0.000   +0.000
===========================  ===============  ======  =========  =============  ======  =========

The macros are also priced from their accesses, as the hand-off notes price
them. Each port's reads and writes per frame are read from the share of
cycles in which its read and write enables are high in the power check's
activity, and each access costs the energy that the macro's Liberty at the
power check's corner gives a read or a write at its clock pin. Every port
must make the accesses that the schedule needs, within half an access per
frame, or the comparison fails.

The macro accesses per frame of the 137.5 MHz runs are the following, summed
over the macros of each role, with the energy of one access and the access
energy of a frame.

======  ==================  ======  =====  =====  ======  =======  ========  ============
Layout  Role                Macros  Ports  Reads  Writes  Read pJ  Write pJ  nJ per frame
======  ==================  ======  =====  =====  ======  =======  ========  ============
C0      Analysis lines      2       2      256.0  16.0    49.63    63.44     13.72
C0      Synthesis lines     2       2      256.0  32.0    49.63    63.44     14.73
C0      Routing buffer      1       1      64.0   64.0    26.01    33.45     3.80
C0      Coefficient memory  1       1      256.0  0.0     14.19    18.46     3.63
C0      All macros          6       6      832.0  112.0                      35.90
C1      Analysis lines      2       2      256.0  16.0    49.63    63.44     13.72
C1      Synthesis lines     2       2      256.0  32.0    49.63    63.44     14.73
C1      Routing buffer      1       1      64.0   64.0    26.01    33.45     3.80
C1      Coefficient memory  1       1      256.0  0.0     14.19    18.46     3.63
C1      All macros          6       6      832.0  112.0                      35.90
======  ==================  ======  =====  =====  ======  =======  ========  ============

The macros' power by role, priced from their accesses and as sign-off gives
it (internal, switching and leakage), and the block's power with either
pricing of the macros, are the following.

=================================  ===============  ======  =========  =============  ======  =========
Role                               137.5 MHz C0 mW  C1 mW   Change mW  160 MHz C0 mW  C1 mW   Change mW
=================================  ===============  ======  =========  =============  ======  =========
Analysis lines, from accesses      5.897            5.897   +0.000     6.861          6.861   +0.000
Synthesis lines, from accesses     6.331            6.331   +0.000     7.368          7.368   +0.000
Routing buffer, from accesses      1.635            1.635   +0.000     1.903          1.903   +0.000
Coefficient memory, from accesses  1.561            1.561   +0.000     1.817          1.817   +0.000
All macros, from accesses          15.424           15.424  +0.000     17.948         17.948  +0.000
Analysis lines, sign-off           2.533            2.533   +0.001     2.946          2.947   +0.001
Synthesis lines, sign-off          2.861            2.862   +0.000     3.330          3.330   +0.000
Routing buffer, sign-off           0.660            0.660   -0.000     0.768          0.768   -0.000
Coefficient memory, sign-off       1.263            1.263   -0.000     1.470          1.470   -0.000
All macros, sign-off               7.317            7.318   +0.001     8.514          8.515   +0.001
Block, macros from accesses        63.235           62.949  -0.286     73.534         73.201  -0.333
Block, sign-off (power_mw)         55.128           54.843  -0.285     64.100         63.768  -0.332
=================================  ===============  ======  =========  =============  ======  =========

C0 has no run at 175 MHz, so its 160 MHz figures are carried there by the
ratio of the clk periods (1.0938), as the power goal of that grade is, with
leakage left as it is. The APB slave runs on pclk, whose period is the same
at every grade, so its carried figure lies above what a run would give.

The power by group at 175 MHz is the following.

===========================  ========================  ======  =========
Group                        C0 160 MHz at 175 MHz mW  C1 mW   Change mW
===========================  ========================  ======  =========
Clock network                14.397                    12.851  -1.546
Registers                    32.405                    32.638  +0.234
Combinational logic          13.983                    14.906  +0.923
Macros                       9.312                     9.312   +0.001
Leakage                      0.016                     0.015   -0.000
Macros from accesses         19.632                    19.631  -0.000
Total (power_mw)             70.112                    69.722  -0.389
Block, macros from accesses  80.431                    80.040  -0.390
===========================  ========================  ======  =========

The power by unit at 175 MHz, all groups and leakage together and carried
whole, is the following.

===========================  ========================  ======  =========
Unit                         C0 160 MHz at 175 MHz mW  C1 mW   Change mW
===========================  ========================  ======  =========
Lanes (multiply-accumulate)  22.792                    22.930  +0.138
Lane operands and broadcast  3.945                     3.873   -0.072
Transform registers          10.141                    9.827   -0.314
Butterflies and drain        11.408                    11.752  +0.344
Delay lines                  9.404                     9.202   -0.201
Routing stage                3.711                     3.824   +0.113
Coefficient memory           2.053                     2.023   -0.030
Stream interfaces            2.587                     2.421   -0.166
Sequencer and register file  3.218                     3.077   -0.141
APB slave                    0.287                     0.262   -0.025
Spare cells                  0.546                     0.501   -0.045
Scan ports and lockup        0.021                     0.030   +0.009
Unattributed                 0.000                     0.000   +0.000
Fill and decap cells         0.000                     0.000   +0.000
===========================  ========================  ======  =========

8 Hold cells by unit
====================

The hold cells of each final DEF are counted by unit by the hold cell script
(build/c1/compare/c1_c0/hold_cells.rpt). Its report is the following.

::

   B0       build/final/carrier_router.def
   C0       build/c0/final/carrier_router.def
   C1       build/c1/final/carrier_router.def

                           B0                              C0                              C1                              
   unit                        scan    func  shared   total    scan    func  shared   total    scan    func  shared   total
   analysis transform 0           1       0       0       1     122       0       0     122       4       0       0       4
   analysis transform 1           0       0       0       0     171       0       7     178      15       0       0      15
   analysis transform 2           3       0       0       3       7       0       0       7      19       0       0      19
   analysis transform 3           6       0       0       6     112       0       0     112      24       0       0      24
   analysis delay lines           0     841       0     841      17     829       0     846       3     434       0     437
   synthesis transform 0         38       0       0      38     187       0       2     189      20       0       0      20
   synthesis transform 1          1       0       0       1      15       0       0      15       2       0       0       2
   synthesis transform 2         24       0       0      24     111       0       1     112       6       0       0       6
   synthesis transform 3         36       0       0      36       2       0       0       2       4       0       0       4
   synthesis delay lines          3     678       5     686       0     993       0     993       0     538       0     538
   multiply array                 5       1       1       7      16       3       0      19      74       2       8      84
   routing stage                  5      96       1     102       5     163       1     169      11       3       0      14
   stream input 0                 0      64       0      64       0      68       0      68       1      72       0      73
   stream input 1                 4      76       0      80       3      87       0      90       0      89       0      89
   stream input 2                 0      95       0      95       1      54       0      55       0      63       0      63
   stream input 3                 0      79       0      79       0      72       0      72       0      44       0      44
   stream output 0                8       0       0       8       0       0       0       0       2       0       0       2
   stream output 1                0       0       0       0      11       0       0      11       0       0       0       0
   stream output 2                8       0       0       8       0       0       0       0       2       0       0       2
   coefficient memory             0      21       0      21       9      54       0      63       0      33       0      33
   register file                  0     328       0     328       0     414       0     414       2     328       0     330
   APB slave                      0       1       0       1       0       0       0       0       0       1       0       1
   resets and lockup              0       0       0       0       0       0       0       0       0       1       0       1
   spare cells                    2       0       0       2       4       0       0       4       2       0       0       2
   ports                          0      31       0      31       0     121       0     121       0       0       0       0
   other                          0      23       0      23       0      19       0      19       0       0       0       0
   transforms                   109       0       0     109     727       0      10     737      94       0       0      94
   total                        144    2334       7    2485     793    2877      11    3681     191    1608       8    1807
   hold cell area um2                               21197.6                         30792.2                         16148.2

   verdict  PASS

Sign-off prices the hold cells (instances named hold by the repair) at each
grade as follows, in mW, with their internal, switching and leakage power.
The switching of their input pins is charged to the cells that drive them
and is not in these figures.

=========  ========  =====  ========  =====  =========
Grade      C0 cells  C0 mW  C1 cells  C1 mW  Change mW
=========  ========  =====  ========  =====  =========
137.5 MHz  3681      0.133  1807      0.072  -0.061
160 MHz    3681      0.155  1807      0.084  -0.071
175 MHz    -         -      1807      0.092  -
=========  ========  =====  ========  =====  =========

9 Long nets by unit pair
========================

A long net is a signal net whose pins, cell centres and ports span more than
500 um in half-perimeter on the final DEF. Each is counted under the unit of
its driver and the units of its loads, as the long nets script attributes
them.

The totals are the following.

===========================  ======  ======  ================
Item                         C0      C1      C1 - C0
===========================  ======  ======  ================
All nets, half-perimeter mm  3245.1  3426.6  +181.5 (+5.6 %)
Nets over 500 um             726     815     +89 (+12.3 %)
Their half-perimeter mm      464.8   587.4   +122.6 (+26.4 %)
===========================  ======  ======  ================

The 15 unit pairs with the most long wire in either layout are the
following.

===================  =================================  =======  =====  =======  =====
Driver unit          Far units                          C0 nets  mm     C1 nets  mm
===================  =================================  =======  =====  =======  =====
synthesis transform  own unit                           61       38.1   94       66.7
register file        own unit                           18       10.5   79       55.0
synthesis transform  synthesis transform, other stream  54       37.6   72       53.7
analysis transform   own unit                           37       25.1   60       41.7
coefficient memory   own unit                           58       38.1   35       27.0
analysis transform   lanes, routing stage               13       8.2    39       37.6
analysis transform   analysis transform, other stream   21       13.9   49       35.6
routing stage        synthesis transform                37       23.9   41       31.0
routing stage        own unit                           32       20.0   46       30.2
synthesis pair       own unit                           36       21.7   42       27.2
lanes                own unit                           45       26.7   14       8.0
analysis pair        own unit                           39       22.3   32       21.1
unattributed         own unit                           29       17.5   17       10.9
coefficient memory   lanes                              11       7.4    19       16.5
stream out           analysis transform                 28       16.4   1        0.6
91 other pairs                                          207      137.4  175      124.6
===================  =================================  =======  =====  =======  =====

10 Command
==========

The script took 107 s. The command was:

.. code-block:: bash

   $PYTHON scripts/compare_steppings.py \
     --layout C0 build/c0 build/c0/signoff/carrier_router_c0 build/c0/signoff/carrier_router_c0_160 \
     --layout C1 build/c1 build/c1/signoff/carrier_router_c1 build/c1/signoff/carrier_router_c1_160 build/c1/signoff/carrier_router_c1_175 \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --design carrier_router --stage ihp-sg13g2/carrier_router/base \
     --record runs/c1_c0_compare.rst \
     --grade-timing C0=build/c1/compare/c1_c0/timing_C0 \
     --grade-timing C1=build/c1/compare/c1_c0/timing_C1 \
     --hold-cells build/c1/compare/c1_c0/hold_cells.rpt
