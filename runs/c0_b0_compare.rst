.. ==========================================================================
.. c0_b0_compare.rst : stepping B0's strip and stepping C0 compared
.. ==========================================================================
.. Written by scripts/compare_steppings.py. Do not edit, run it again.

============================
Steppings B0 and C0 compared
============================

1 Layouts and macros
====================

Each layout is read from its final DEF, the clock group report beside it,
the global-route log and congestion reports of the stock flow, and the two
sign-off runs of each grade. Each sign-off run must list the DEF of its own
layout among its inputs.

The layouts and the runs read are the following.

=======================  ================================  ======================================
Item                     B0                                C0
=======================  ================================  ======================================
Folder                   build                             build/c0
Final DEF sha256         847827898eed1788                  80d098fe2dbb173f
Sign-off run, 137.5 MHz  build/signoff/carrier_router      build/c0/signoff/carrier_router_c0
Verdict, 137.5 MHz       PASS                              PASS
Sign-off run, 160 MHz    build/signoff/carrier_router_160  build/c0/signoff/carrier_router_c0_160
Verdict, 160 MHz         PASS                              PASS
=======================  ================================  ======================================

Sign-off's size figures of the first grade's run are the following. Cell
area counts the standard cells without fill, decap and tap cells, and
utilization counts cells, taps and macros over the core. The macro count is
that of the final DEF, whose macro area from the LEF equals sign-off's
figure.

==============  =========  =========  ================
Item            B0         C0         C0 - B0
==============  =========  =========  ================
Die width um    3,457.92   3,356.16   -101.76 (-2.9 %)
Die height um   884.52     858.06     -26.46 (-3.0 %)
Die area um2    3,058,599  2,879,787  -178813 (-5.8 %)
Core width um   3,437.76   3,336.00   -101.76 (-3.0 %)
Core height um  861.84     835.38     -26.46 (-3.1 %)
Core area um2   2,962,799  2,786,828  -175971 (-5.9 %)
Placed cells    53,632     54,120     +488 (+0.9 %)
Cell area um2   1,143,745  1,151,509  +7764 (+0.7 %)
Macros          10         6          -4 (-40.0 %)
Macro area um2  520,302    450,338    -69964 (-13.4 %)
Utilization %   56.16      57.48      +1.31 (+2.3 %)
==============  =========  =========  ================

The macros of each layout by role are the following, with the areas in um2.

======  ==================  ===============================  =====  ======  =======
Layout  Role                Master                           Count  Each    Area
======  ==================  ===============================  =====  ======  =======
B0      Analysis lines      RM_IHPSG13_1P_256x32_c2_bm_bist  4      49,488  197,954
B0      Synthesis lines     RM_IHPSG13_1P_256x32_c2_bm_bist  4      49,488  197,954
B0      Routing buffer      RM_IHPSG13_2P_256x32_c2_bm_bist  1      96,267  96,267
B0      Coefficient memory  RM_IHPSG13_1P_256x16_c2_bm_bist  1      28,127  28,127
B0      All macros                                           10             520,302
C0      Analysis lines      RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C0      Synthesis lines     RM_IHPSG13_1P_256x64_c2_bm_bist  2      93,181  186,361
C0      Routing buffer      RM_IHPSG13_1P_256x32_c2_bm_bist  1      49,488  49,488
C0      Coefficient memory  RM_IHPSG13_1P_256x16_c2_bm_bist  1      28,127  28,127
C0      All macros                                           6              450,338
======  ==================  ===============================  =====  ======  =======

2 Wire length by layer
======================

The routed wire of every net in the final DEF, summed over its segments on
each layer, is the following in mm. Vias and pin patches are not counted.
Clock nets are those of use CLOCK, and they are included in the layer rows.
The clock group script of section 3 measures the wire shapes of the final
database, with their end extensions, so its clock wire is slightly longer
than this sum.

==========  ========  ========  =================
Layer       B0 mm     C0 mm     C0 - B0 mm
==========  ========  ========  =================
Metal2      743.275   738.783   -4.493 (-0.6 %)
Metal3      1058.534  1025.088  -33.446 (-3.2 %)
Metal4      685.824   677.598   -8.226 (-1.2 %)
Metal5      959.023   901.499   -57.524 (-6.0 %)
All layers  3446.656  3342.968  -103.688 (-3.0 %)
Clock nets  375.517   383.572   +8.054 (+2.1 %)
==========  ========  ========  =================

3 Clock tree
============

The figures come from the clock group report of each final database. Tree
buffers are the buffers and inverters of the tree, on the ungated side and
behind the clock gates. The load is the input pin capacitance at the slow
corner that each side drives, and the wire is that of every net of the
clock.

The tree of clock clk is the following.

==========================  =========  =========  ================
Item                        B0         C0         C0 - B0
==========================  =========  =========  ================
Nets                        2,410      2,472      +62 (+2.6 %)
Tree buffers, ungated       296        335        +39 (+13.2 %)
Tree buffers, behind gates  1,702      1,741      +39 (+2.3 %)
Clock gates                 411        395        -16 (-3.9 %)
Leaf pins, ungated          940        920        -20 (-2.1 %)
Leaf pins, behind gates     10,314     10,270     -44 (-0.4 %)
Load of ungated tree fF     6,502.2    6,755.6    +253.4 (+3.9 %)
Load of root net fF         16.2       16.2       +0.0 (+0.0 %)
Load of gated trees fF      36,701.5   37,651.7   +950.2 (+2.6 %)
Load of clock gates fF      1,970.3    2,303.3    +333.0 (+16.9 %)
Total load fF               45,190.3   46,726.9   +1536.6 (+3.4 %)
Wire Metal2 um              39,556.3   41,485.3   +1929.0 (+4.9 %)
Wire Metal3 um              42,515.3   43,239.2   +723.9 (+1.7 %)
Wire Metal4 um              133,715.3  139,253.5  +5538.2 (+4.1 %)
Wire Metal5 um              163,881.3  163,444.1  -437.2 (-0.3 %)
Wire, all layers um         379,668.2  387,422.1  +7753.9 (+2.0 %)
Vias                        50,535     50,180     -355 (-0.7 %)
Gate check                  PASS       PASS
==========================  =========  =========  ================

The tree of clock pclk is the following.

==========================  =======  =======  ================
Item                        B0       C0       C0 - B0
==========================  =======  =======  ================
Nets                        18       15       -3 (-16.7 %)
Tree buffers, ungated       17       14       -3 (-17.6 %)
Tree buffers, behind gates  0        0        +0
Clock gates                 0        0        +0
Leaf pins, ungated          85       85       +0 (+0.0 %)
Leaf pins, behind gates     0        0        +0
Load of ungated tree fF     399.9    329.3    -70.6 (-17.7 %)
Load of root net fF         16.2     32.5     +16.3 (+100.6 %)
Load of gated trees fF      0.0      0.0      +0.0
Load of clock gates fF      0.0      0.0      +0.0
Total load fF               416.1    361.7    -54.4 (-13.1 %)
Wire Metal2 um              508.7    408.0    -100.7 (-19.8 %)
Wire Metal3 um              395.2    300.6    -94.6 (-23.9 %)
Wire Metal4 um              690.7    954.5    +263.8 (+38.2 %)
Wire Metal5 um              187.2    272.6    +85.4 (+45.6 %)
Wire, all layers um         1,781.8  1,935.7  +153.9 (+8.6 %)
Vias                        280      291      +11 (+3.9 %)
Gate check                  PASS     PASS
==========================  =======  =======  ================

Sign-off's clock figures of each grade are the following. Insertion is the
mean clk arrival at the registers at the slow corner (clock_latency_ns), and
skew is sign-off's clock_skew_ns. Port register skew is the largest distance
of a port register's clock arrival from the mean over modes and corners, and
the slew is the worst at a clock pin at the typical corner.

===================================  =====  =====  ================
Grade, figure                        B0     C0     C0 - B0
===================================  =====  =====  ================
137.5 MHz, insertion delay, mean ns  1.610  1.576  -0.034 (-2.1 %)
137.5 MHz, skew ns                   0.307  0.275  -0.032 (-10.3 %)
137.5 MHz, port register skew ns     0.221  0.150  -0.071 (-32.2 %)
137.5 MHz, clock pin slew ps         63.5   63.6   +0.1 (+0.1 %)
160 MHz, insertion delay, mean ns    1.610  1.576  -0.034 (-2.1 %)
160 MHz, skew ns                     0.307  0.275  -0.032 (-10.3 %)
160 MHz, port register skew ns       0.221  0.150  -0.071 (-32.2 %)
160 MHz, clock pin slew ps           63.5   63.6   +0.1 (+0.1 %)
===================================  =====  =====  ================

4 Power by group and unit
=========================

Power is sign-off's instance power of each run, at its own workload window,
corner (typ_1p20V_25C) and activity, grouped and attributed to units by the
power analysis script. Clock tree cells are shared among the units of the
sinks that they reach. The groups hold the dynamic power, and leakage is
summed apart.

The power by group at each grade is the following.

===================  ===============  ======  =========  =============  ======  =========
Group                137.5 MHz B0 mW  C0 mW   Change mW  160 MHz B0 mW  C0 mW   Change mW
===================  ===============  ======  =========  =============  ======  =========
Clock network        10.761           11.325  +0.564     12.501         13.162  +0.661
Registers            25.853           25.484  -0.369     30.055         29.626  -0.429
Combinational logic  11.218           10.987  -0.231     13.053         12.784  -0.269
Macros               7.283            7.316   +0.034     8.473          8.513   +0.040
Leakage              0.015            0.016   +0.000     0.015          0.016   +0.000
Total (power_mw)     55.130           55.128  -0.002     64.098         64.100  +0.003
===================  ===============  ======  =========  =============  ======  =========

The power by unit, all groups and leakage together, is the following.

===========================  ===============  ======  =========  =============  ======  =========
Unit                         137.5 MHz B0 mW  C0 mW   Change mW  160 MHz B0 mW  C0 mW   Change mW
===========================  ===============  ======  =========  =============  ======  =========
Lanes (multiply-accumulate)  17.762           17.908  +0.146     20.667         20.837  +0.170
Lane operands and broadcast  3.098            3.100   +0.001     3.605          3.607   +0.002
Transform registers          7.848            7.969   +0.121     9.131          9.271   +0.141
Butterflies and drain        9.007            8.964   -0.043     10.480         10.430  -0.050
Delay lines                  8.188            7.389   -0.799     9.526          8.597   -0.929
Routing stage                2.562            2.916   +0.354     2.981          3.392   +0.412
Coefficient memory           1.596            1.613   +0.018     1.857          1.877   +0.020
Stream interfaces            1.820            2.033   +0.213     2.117          2.365   +0.247
Sequencer and register file  2.451            2.529   +0.078     2.852          2.942   +0.091
APB slave                    0.288            0.262   -0.026     0.289          0.263   -0.026
Spare cells                  0.475            0.429   -0.045     0.552          0.499   -0.053
Scan ports and lockup        0.036            0.017   -0.019     0.041          0.019   -0.022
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

======  ==================  ======  =====  ======  ======  =======  ========  ============
Layout  Role                Macros  Ports  Reads   Writes  Read pJ  Write pJ  nJ per frame
======  ==================  ======  =====  ======  ======  =======  ========  ============
B0      Analysis lines      4       4      512.0   32.0    26.01    33.45     14.39
B0      Synthesis lines     4       4      512.0   64.0    26.01    33.45     15.45
B0      Routing buffer      1       2      64.0    64.0    26.01    33.45     3.80
B0      Coefficient memory  1       1      256.0   0.0     14.19    18.46     3.63
B0      All macros          10      11     1344.0  160.0                      37.28
C0      Analysis lines      2       2      256.0   16.0    49.63    63.44     13.72
C0      Synthesis lines     2       2      256.0   32.0    49.63    63.44     14.73
C0      Routing buffer      1       1      64.0    64.0    26.01    33.45     3.80
C0      Coefficient memory  1       1      256.0   0.0     14.19    18.46     3.63
C0      All macros          6       6      832.0   112.0                      35.90
======  ==================  ======  =====  ======  ======  =======  ========  ============

The macros' power by role, priced from their accesses and as sign-off gives
it (internal, switching and leakage), and the block's power with either
pricing of the macros, are the following.

=================================  ===============  ======  =========  =============  ======  =========
Role                               137.5 MHz B0 mW  C0 mW   Change mW  160 MHz B0 mW  C0 mW   Change mW
=================================  ===============  ======  =========  =============  ======  =========
Analysis lines, from accesses      6.182            5.897   -0.285     7.193          6.861   -0.332
Synthesis lines, from accesses     6.641            6.331   -0.309     7.728          7.368   -0.360
Routing buffer, from accesses      1.635            1.635   -0.000     1.903          1.903   -0.000
Coefficient memory, from accesses  1.561            1.561   +0.000     1.817          1.817   +0.000
All macros, from accesses          16.019           15.424  -0.595     18.640         17.948  -0.692
Analysis lines, sign-off           2.656            2.533   -0.123     3.089          2.946   -0.143
Synthesis lines, sign-off          2.980            2.861   -0.119     3.468          3.330   -0.138
Routing buffer, sign-off           0.385            0.660   +0.276     0.448          0.768   +0.321
Coefficient memory, sign-off       1.263            1.263   +0.000     1.470          1.470   +0.000
All macros, sign-off               7.284            7.317   +0.034     8.474          8.514   +0.039
Block, macros from accesses        63.865           63.235  -0.630     74.263         73.534  -0.729
Block, sign-off (power_mw)         55.130           55.128  -0.002     64.098         64.100  +0.003
=================================  ===============  ======  =========  =============  ======  =========

5 Worst slack by path class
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
Class (func)                                setup slow B0  setup slow C0  hold slow B0  hold slow C0  hold fast B0  hold fast C0
==========================================  =============  =============  ============  ============  ============  ============
SRAM read                                   +1.456         +1.426         +4.539        +4.614        +1.638        +1.649
scan ports in func                          +2.578         +2.513         +0.303        +0.218        +0.091        +0.046
port paths                                  +1.696         +1.756         +0.259        +0.315        +0.093        +0.078
operand crossbar and coefficient broadcast  +1.725         +1.354         +0.398        +0.392        +0.127        +0.120
lane accumulate and multiply                +1.964         +1.915         +0.320        +0.361        +0.102        +0.104
lane result                                 +2.719         +2.685         +0.378        +0.417        +0.123        +0.131
result return                               +4.494         +4.540         +0.338        +0.336        +0.095        +0.094
sequencer broadcast                         +1.669         +1.582         +0.333        +0.414        +0.103        +0.137
butterfly sums                              +1.633         +1.538         +0.319        +0.361        +0.097        +0.105
butterfly to transform register             +2.018         +2.024         +0.377        +0.358        +0.110        +0.095
other register paths                        +1.785         +2.026         +0.225        +0.219        +0.035        +0.066
asynchronous reset (recovery, removal)      +4.327         +3.035         +0.841        +1.013        +0.296        +0.372
==========================================  =============  =============  ============  ============  ============  ============

In func mode at 160 MHz, the worst slack of each class in ns is the
following. A class with no path in either layout is left out.

==========================================  =============  =============  ============  ============  ============  ============
Class (func)                                setup slow B0  setup slow C0  hold slow B0  hold slow C0  hold fast B0  hold fast C0
==========================================  =============  =============  ============  ============  ============  ============
SRAM read                                   +0.433         +0.403         +4.539        +4.614        +1.638        +1.649
scan ports in func                          +1.862         +1.798         +0.303        +0.218        +0.091        +0.046
port paths                                  +0.674         +0.733         +0.259        +0.315        +0.093        +0.078
operand crossbar and coefficient broadcast  +0.702         +0.331         +0.398        +0.392        +0.127        +0.120
lane accumulate and multiply                +0.941         +0.892         +0.320        +0.361        +0.102        +0.104
lane result                                 +1.697         +1.662         +0.378        +0.417        +0.123        +0.131
result return                               +3.471         +3.517         +0.338        +0.336        +0.095        +0.094
sequencer broadcast                         +0.647         +0.560         +0.333        +0.414        +0.103        +0.137
butterfly sums                              +0.610         +0.515         +0.319        +0.361        +0.097        +0.105
butterfly to transform register             +0.996         +1.001         +0.377        +0.358        +0.110        +0.095
other register paths                        +0.762         +1.003         +0.225        +0.219        +0.035        +0.066
asynchronous reset (recovery, removal)      +3.304         +2.013         +0.841        +1.013        +0.296        +0.372
==========================================  =============  =============  ============  ============  ============  ============

The worst slack of every mode in ns is the following. In shift mode the scan
chains join registers of every class, so its paths are not split by class.

================  =============  =============  ============  ============  ============  ============
Grade, mode       setup slow B0  setup slow C0  hold slow B0  hold slow C0  hold fast B0  hold fast C0
================  =============  =============  ============  ============  ============  ============
137.5 MHz, func   +1.456         +1.354         +0.225        +0.218        +0.035        +0.046
137.5 MHz, shift  +19.276        +19.209        +0.225        +0.218        +0.035        +0.046
160 MHz, func     +0.433         +0.331         +0.225        +0.218        +0.035        +0.046
160 MHz, shift    +19.276        +19.209        +0.225        +0.218        +0.035        +0.046
================  =============  =============  ============  ============  ============  ============

The worst setup path of each layout in func mode at the slow corner is the
following.

=========  ======  ========  ==================================================  ========================================================
Grade      Layout  Slack ns  Startpoint                                          Endpoint
=========  ======  ========  ==================================================  ========================================================
137.5 MHz  B0      +1.456    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]  u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
137.5 MHz  C0      +1.354    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[7]$_DFF_P_/D
160 MHz    B0      +0.433    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]  u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
160 MHz    C0      +0.331    u_frame_sequencer.stage_kind[3][0]$_DFF_PP0_/Q      u_mac_array.g_slice[3].g_lane[0].operand[7]$_DFF_P_/D
=========  ======  ========  ==================================================  ========================================================

6 Global-route congestion
=========================

The figures are those of the stock flow's global-route stage, before
detailed routing and the ECO stage, from its log and from the congestion
reports that it wrote. Usage is demand over the derated resource of each
layer. Overflow counts the tracks by which gcell edges exceed their capacity
after the router's extra iterations.

The resources, usage and overflow of each routing layer at the end of the
first global route are the following. Layers without resources are left out.

======  ==========  =========  =======  ====================  =========  =======  ====================
Layer   Direction   B0 tracks  Usage %  Overflow H / V / all  C0 tracks  Usage %  Overflow H / V / all
======  ==========  =========  =======  ====================  =========  =======  ====================
Metal2  Vertical    214,194    34.89    0 / 0 / 0             207,041    36.30    0 / 1 / 1
Metal3  Horizontal  390,587    29.95    0 / 0 / 0             374,381    30.30    0 / 0 / 0
Metal4  Vertical    516,078    22.25    0 / 0 / 0             499,387    22.74    0 / 0 / 0
Metal5  Horizontal  742,050    22.19    0 / 0 / 0             703,389    22.25    0 / 0 / 0
Total               1,862,909  25.29    0 / 0 / 0             1,784,198  25.71    0 / 1 / 1
======  ==========  =========  =======  ====================  =========  =======  ====================

The router's own account of the global route is the following.

==================================  ================================  ===============================================
Item                                B0                                C0
==================================  ================================  ===============================================
Overflow of the first routes        1716 tracks on 1324 edges         2549 tracks on 1666 edges
Extra iterations                    5                                 6
Global-route wire mm                4465.241                          4370.724
Routed nets                         52,356                            52,178
Tightest area um                    (1209.6, 417.6) (1238.4, 446.4)   (259.2, 460.8) (288.0, 489.6)
Tightest area, share of fill        88 %                              94 %
Die above 100 %                     0.0 %                             0.0 %
Gcells over capacity, first report  none (none written, no overflow)  1, 1 tracks (congestion.rpt)
Gcells over capacity, last report   none (none written, no overflow)  1, 1 tracks (congestion_post_recover_power.rpt)
==================================  ================================  ===============================================

The most used gcells over capacity in the last congestion report of each
layout, at most 5 a layout, are the following.

======  ========  =============================  ========  =====  ====
Layout  Edge      Gcell um                       Capacity  Usage  Nets
======  ========  =============================  ========  =====  ====
C0      Vertical  (244.8, 482.4) (252.0, 489.6)  8         9      9
======  ========  =============================  ========  =====  ====

7 Long nets by unit pair
========================

A long net is a signal net whose pins, cell centres and ports span more than
500 um in half-perimeter on the final DEF. Each is counted under the unit of
its driver and the units of its loads, as the long nets script attributes
them.

The totals are the following.

===========================  ======  ======  ================
Item                         B0      C0      C0 - B0
===========================  ======  ======  ================
All nets, half-perimeter mm  3289.0  3245.1  -43.8 (-1.3 %)
Nets over 500 um             911     726     -185 (-20.3 %)
Their half-perimeter mm      583.1   464.8   -118.3 (-20.3 %)
===========================  ======  ======  ================

The 15 unit pairs with the most long wire in either layout are the
following.

===================  =================================  =======  =====  =======  =====
Driver unit          Far units                          B0 nets  mm     C0 nets  mm
===================  =================================  =======  =====  =======  =====
synthesis transform  own unit                           118      72.9   61       38.1
lanes                own unit                           104      63.4   45       26.7
analysis transform   own unit                           67       42.7   37       25.1
frame sequencer      own unit                           72       42.4   15       8.7
coefficient memory   own unit                           40       27.6   58       38.1
synthesis transform  synthesis transform, other stream  19       11.9   54       37.6
analysis transform   lanes, routing stage               48       28.6   13       8.2
routing stage        own unit                           41       26.2   32       20.0
routing stage        synthesis transform                18       15.8   37       23.9
synthesis line       own unit                           40       23.8   0        0.0
analysis pair        own unit                           0        0.0    39       22.3
synthesis pair       own unit                           0        0.0    36       21.7
unattributed         own unit                           25       15.9   29       17.5
frame sequencer      synthesis line                     22       16.5   0        0.0
stream out           analysis transform                 0        0.0    28       16.4
104 other pairs                                         297      195.3  242      160.5
===================  =================================  =======  =====  =======  =====

8 Command
=========

The script took 63 s. The command was:

.. code-block:: bash

   $PYTHON scripts/compare_steppings.py \
     --layout B0 build build/signoff/carrier_router build/signoff/carrier_router_160 \
     --layout C0 build/c0 build/c0/signoff/carrier_router_c0 build/c0/signoff/carrier_router_c0_160 \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --design carrier_router --stage ihp-sg13g2/carrier_router/base \
     --record runs/c0_b0_compare.rst
