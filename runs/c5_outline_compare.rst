.. ==========================================================================
.. c5_outline_compare.rst : strip of run W4 and compact outline of run X1 compared
.. ==========================================================================
.. Written by scripts/compare_outlines.py. Do not edit, run it again.

==================================
Layouts strip and compact compared
==================================

1 Layouts
=========

Both layouts are read from their final DEF, the clock group report beside
it, the global-route log and congestion reports of the stock flow, and the
two sign-off runs of each grade. Each sign-off run must list the DEF of its
own layout among its inputs.

The layouts and the runs read are the following. Die, core, cells and
utilization are sign-off's figures of the first grade's run.

=======================  ================================  ================================================
Item                     strip                             compact
=======================  ================================  ================================================
Folder                   build                             build/compact
Final DEF sha256         847827898eed1788                  ac3e18a225e8c3fc
Sign-off run, 137.5 MHz  build/signoff/carrier_router      build/compact/signoff/carrier_router_compact
Verdict, 137.5 MHz       PASS                              PASS
Sign-off run, 160 MHz    build/signoff/carrier_router_160  build/compact/signoff/carrier_router_compact_160
Verdict, 160 MHz         PASS                              PASS
Die width um             3,457.92                          2,437.92
Die height um            884.52                            1,232.28
Core area um2            2,962,799                         2,924,522
Placed cells             53,632                            53,784
Utilization %            56.16                             57.00
=======================  ================================  ================================================

2 Wire length by layer
======================

The routed wire of every net in the final DEF, summed over its segments on
each layer, is the following in mm. Vias and pin patches are not counted.
Clock nets are those of use CLOCK, and they are included in the layer rows.
The clock group script of section 3 measures the wire shapes of the final
database, with their end extensions, so its clock wire is slightly longer
than this sum.

==========  ========  ==========  ==================
Layer       strip mm  compact mm  compact - strip mm
==========  ========  ==========  ==================
Metal2      743.275   775.473     +32.198 (+4.3 %)
Metal3      1058.534  989.905     -68.629 (-6.5 %)
Metal4      685.824   833.606     +147.783 (+21.5 %)
Metal5      959.023   733.645     -225.378 (-23.5 %)
All layers  3446.656  3332.630    -114.026 (-3.3 %)
Clock nets  375.517   374.770     -0.748 (-0.2 %)
==========  ========  ==========  ==================

3 Clock tree
============

The figures come from the clock group report of each final database. Tree
buffers are the buffers and inverters of the tree, on the ungated side and
behind the clock gates. The load is the input pin capacitance at the slow
corner that each side drives, and the wire is that of every net of the
clock.

The tree of clock clk is the following.

==========================  =========  =========  =================
Item                        strip      compact    compact - strip
==========================  =========  =========  =================
Nets                        2,410      2,487      +77 (+3.2 %)
Tree buffers, ungated       296        346        +50 (+16.9 %)
Tree buffers, behind gates  1,702      1,734      +32 (+1.9 %)
Clock gates                 411        406        -5 (-1.2 %)
Leaf pins, ungated          940        940        +0 (+0.0 %)
Leaf pins, behind gates     10,314     10,309     -5 (-0.0 %)
Load of ungated tree fF     6,502.2    6,722.3    +220.1 (+3.4 %)
Load of root net fF         16.2       8.2        -8.0 (-49.4 %)
Load of gated trees fF      36,701.5   37,883.9   +1182.4 (+3.2 %)
Load of clock gates fF      1,970.3    2,323.7    +353.4 (+17.9 %)
Total load fF               45,190.3   46,938.1   +1747.8 (+3.9 %)
Wire Metal2 um              39,556.3   43,252.3   +3696.0 (+9.3 %)
Wire Metal3 um              42,515.3   47,026.0   +4510.7 (+10.6 %)
Wire Metal4 um              133,715.3  133,058.6  -656.7 (-0.5 %)
Wire Metal5 um              163,881.3  155,153.5  -8727.8 (-5.3 %)
Wire, all layers um         379,668.2  378,490.4  -1177.8 (-0.3 %)
Vias                        50,535     50,521     -14 (-0.0 %)
Gate check                  PASS       PASS
==========================  =========  =========  =================

The tree of clock pclk is the following.

==========================  =======  =======  ================
Item                        strip    compact  compact - strip
==========================  =======  =======  ================
Nets                        18       16       -2 (-11.1 %)
Tree buffers, ungated       17       15       -2 (-11.8 %)
Tree buffers, behind gates  0        0        +0
Clock gates                 0        0        +0
Leaf pins, ungated          85       85       +0 (+0.0 %)
Leaf pins, behind gates     0        0        +0
Load of ungated tree fF     399.9    361.7    -38.2 (-9.6 %)
Load of root net fF         16.2     16.2     +0.0 (+0.0 %)
Load of gated trees fF      0.0      0.0      +0.0
Load of clock gates fF      0.0      0.0      +0.0
Total load fF               416.1    378.0    -38.1 (-9.2 %)
Wire Metal2 um              508.7    539.0    +30.3 (+6.0 %)
Wire Metal3 um              395.2    303.9    -91.3 (-23.1 %)
Wire Metal4 um              690.7    1,061.4  +370.7 (+53.7 %)
Wire Metal5 um              187.2    82.0     -105.2 (-56.2 %)
Wire, all layers um         1,781.8  1,986.3  +204.5 (+11.5 %)
Vias                        280      255      -25 (-8.9 %)
Gate check                  PASS     PASS
==========================  =======  =======  ================

4 Power by group and unit
=========================

Power is sign-off's instance power of each run, at its own workload window,
corner (typ_1p20V_25C) and activity, grouped and attributed to units by the
power analysis script. Clock tree cells are shared among the units of the
sinks that they reach. The groups hold the dynamic power, and leakage is
summed apart.

The power by group at each grade is the following.

===================  ==================  ==========  =========  ================  ==========  =========
Group                137.5 MHz strip mW  compact mW  Change mW  160 MHz strip mW  compact mW  Change mW
===================  ==================  ==========  =========  ================  ==========  =========
Clock network        10.761              11.465      +0.704     12.501            13.323      +0.822
Registers            25.853              25.795      -0.059     30.055            29.986      -0.068
Combinational logic  11.218              10.711      -0.507     13.053            12.463      -0.590
Macros               7.283               7.283       -0.000     8.473             8.473       -0.000
Leakage              0.015               0.016       +0.000     0.015             0.016       +0.000
Total (power_mw)     55.130              55.268      +0.138     64.098            64.261      +0.164
===================  ==================  ==========  =========  ================  ==========  =========

The power by unit, all groups and leakage together, is the following.

===========================  ==================  ==========  =========  ================  ==========  =========
Unit                         137.5 MHz strip mW  compact mW  Change mW  160 MHz strip mW  compact mW  Change mW
===========================  ==================  ==========  =========  ================  ==========  =========
Lanes (multiply-accumulate)  17.762              18.383      +0.621     20.667            21.390      +0.723
Lane operands and broadcast  3.098               2.897       -0.202     3.605             3.370       -0.235
Transform registers          7.848               7.715       -0.133     9.131             8.976       -0.155
Butterflies and drain        9.007               8.756       -0.251     10.480            10.188      -0.292
Delay lines                  8.188               8.265       +0.077     9.526             9.616       +0.090
Routing stage                2.562               2.549       -0.013     2.981             2.966       -0.015
Coefficient memory           1.596               1.609       +0.013     1.857             1.872       +0.015
Stream interfaces            1.820               1.954       +0.134     2.117             2.273       +0.155
Sequencer and register file  2.451               2.375       -0.076     2.852             2.763       -0.088
APB slave                    0.288               0.273       -0.016     0.289             0.273       -0.016
Spare cells                  0.475               0.483       +0.008     0.552             0.561       +0.009
Scan ports and lockup        0.036               0.012       -0.024     0.041             0.014       -0.027
Unattributed                 0.000               0.000       -0.000     0.000             0.000       -0.000
Fill and decap cells         0.000               0.000       +0.000     0.000             0.000       +0.000
===========================  ==================  ==========  =========  ================  ==========  =========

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

==========================================  ================  ==================  ===============  =================  ===============  =================
Class (func)                                setup slow strip  setup slow compact  hold slow strip  hold slow compact  hold fast strip  hold fast compact
==========================================  ================  ==================  ===============  =================  ===============  =================
SRAM read                                   +1.456            +1.438              +4.539           +4.546             +1.638           +1.618
scan ports in func                          +2.578            +3.198              +0.303           +0.339             +0.091           +0.102
port paths                                  +1.696            +1.686              +0.259           +0.280             +0.093           +0.064
operand crossbar and coefficient broadcast  +1.725            +2.117              +0.398           +0.344             +0.127           +0.116
lane accumulate and multiply                +1.964            +2.150              +0.320           +0.328             +0.102           +0.101
lane result                                 +2.719            +2.509              +0.378           +0.425             +0.123           +0.141
result return                               +4.494            +4.818              +0.338           +0.383             +0.095           +0.102
sequencer broadcast                         +1.669            +2.030              +0.333           +0.348             +0.103           +0.099
butterfly sums                              +1.633            +1.367              +0.319           +0.324             +0.097           +0.091
butterfly to transform register             +2.018            +2.010              +0.377           +0.344             +0.110           +0.118
other register paths                        +1.785            +2.015              +0.225           +0.181             +0.035           +0.028
asynchronous reset (recovery, removal)      +4.327            +3.654              +0.841           +0.755             +0.296           +0.273
==========================================  ================  ==================  ===============  =================  ===============  =================

In func mode at 160 MHz, the worst slack of each class in ns is the
following. A class with no path in either layout is left out.

==========================================  ================  ==================  ===============  =================  ===============  =================
Class (func)                                setup slow strip  setup slow compact  hold slow strip  hold slow compact  hold fast strip  hold fast compact
==========================================  ================  ==================  ===============  =================  ===============  =================
SRAM read                                   +0.433            +0.415              +4.539           +4.546             +1.638           +1.618
scan ports in func                          +1.862            +2.483              +0.303           +0.339             +0.091           +0.102
port paths                                  +0.674            +0.663              +0.259           +0.280             +0.093           +0.064
operand crossbar and coefficient broadcast  +0.702            +1.094              +0.398           +0.344             +0.127           +0.116
lane accumulate and multiply                +0.941            +1.127              +0.320           +0.328             +0.102           +0.101
lane result                                 +1.697            +1.486              +0.378           +0.425             +0.123           +0.141
result return                               +3.471            +3.795              +0.338           +0.383             +0.095           +0.102
sequencer broadcast                         +0.647            +1.007              +0.333           +0.348             +0.103           +0.099
butterfly sums                              +0.610            +0.344              +0.319           +0.324             +0.097           +0.091
butterfly to transform register             +0.996            +0.988              +0.377           +0.344             +0.110           +0.118
other register paths                        +0.762            +0.992              +0.225           +0.181             +0.035           +0.028
asynchronous reset (recovery, removal)      +3.304            +2.631              +0.841           +0.755             +0.296           +0.273
==========================================  ================  ==================  ===============  =================  ===============  =================

The worst slack of every mode in ns is the following. In shift mode the scan
chains join registers of every class, so its paths are not split by class.

================  ================  ==================  ===============  =================  ===============  =================
Grade, mode       setup slow strip  setup slow compact  hold slow strip  hold slow compact  hold fast strip  hold fast compact
================  ================  ==================  ===============  =================  ===============  =================
137.5 MHz, func   +1.456            +1.367              +0.225           +0.181             +0.035           +0.028
137.5 MHz, shift  +19.276           +19.372             +0.225           +0.181             +0.035           +0.028
160 MHz, func     +0.433            +0.344              +0.225           +0.181             +0.035           +0.028
160 MHz, shift    +19.276           +19.372             +0.225           +0.181             +0.035           +0.028
================  ================  ==================  ===============  =================  ===============  =================

The worst setup path of each layout in func mode at the slow corner is the
following.

=========  =======  ========  ==========================================================================  ===========================================================================
Grade      Layout   Slack ns  Startpoint                                                                  Endpoint
=========  =======  ========  ==========================================================================  ===========================================================================
137.5 MHz  strip    +1.456    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]                          u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
137.5 MHz  compact  +1.367    u_synthesis_bank.g_stream[2].u_transform.u_butterfly.turn[0]$_DFFE_PP0P_/Q  u_synthesis_bank.g_stream[2].u_transform.u_butterfly.final_im[17]$_DFF_P_/D
160 MHz    strip    +0.433    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]                          u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
160 MHz    compact  +0.344    u_synthesis_bank.g_stream[2].u_transform.u_butterfly.turn[0]$_DFFE_PP0P_/Q  u_synthesis_bank.g_stream[2].u_transform.u_butterfly.final_im[17]$_DFF_P_/D
=========  =======  ========  ==========================================================================  ===========================================================================

6 Global-route congestion
=========================

The figures are those of the stock flow's global-route stage, before
detailed routing and the ECO stage, from its log and from the congestion
reports that it wrote. Usage is demand over the derated resource of each
layer. Overflow counts the tracks by which gcell edges exceed their capacity
after the router's extra iterations.

The resources, usage and overflow of each routing layer at the end of the
first global route are the following. Layers without resources are left out.

======  ==========  ============  =======  ====================  ==============  =======  ====================
Layer   Direction   strip tracks  Usage %  Overflow H / V / all  compact tracks  Usage %  Overflow H / V / all
======  ==========  ============  =======  ====================  ==============  =======  ====================
Metal2  Vertical    214,194       34.89    0 / 0 / 0             211,524         38.61    0 / 1 / 1
Metal3  Horizontal  390,587       29.95    0 / 0 / 0             380,815         28.14    0 / 0 / 0
Metal4  Vertical    516,078       22.25    0 / 0 / 0             509,301         26.51    0 / 1 / 1
Metal5  Horizontal  742,050       22.19    0 / 0 / 0             726,571         18.68    0 / 0 / 0
Total               1,862,909     25.29    0 / 0 / 0             1,828,211       25.14    0 / 2 / 2
======  ==========  ============  =======  ====================  ==============  =======  ====================

The router's own account of the global route is the following.

==================================  ================================  ===============================================
Item                                strip                             compact
==================================  ================================  ===============================================
Overflow of the first routes        1716 tracks on 1324 edges         3553 tracks on 2893 edges
Extra iterations                    5                                 6
Global-route wire mm                4465.241                          4369.049
Routed nets                         52,356                            51,993
Tightest area um                    (1209.6, 417.6) (1238.4, 446.4)   (792.0, 633.6) (820.8, 662.4)
Tightest area, share of fill        88 %                              88 %
Die above 100 %                     0.0 %                             0.0 %
Gcells over capacity, first report  none (none written, no overflow)  2, 2 tracks (congestion.rpt)
Gcells over capacity, last report   none (none written, no overflow)  1, 1 tracks (congestion_post_recover_power.rpt)
==================================  ================================  ===============================================

The most used gcells over capacity in the last congestion report of each
layout, at most 5 a layout, are the following.

=======  ========  =============================  ========  =====  ====
Layout   Edge      Gcell um                       Capacity  Usage  Nets
=======  ========  =============================  ========  =====  ====
compact  Vertical  (849.6, 432.0) (856.8, 439.2)  8         9      9
=======  ========  =============================  ========  =====  ====

7 Long nets by unit pair
========================

A long net is a signal net whose pins, cell centres and ports span more than
500 um in half-perimeter on the final DEF. Each is counted under the unit of
its driver and the units of its loads, as the long nets script attributes
them.

The totals are the following.

===========================  ======  =======  ================
Item                         strip   compact  compact - strip
===========================  ======  =======  ================
All nets, half-perimeter mm  3289.0  3164.8   -124.1 (-3.8 %)
Nets over 500 um             911     643      -268 (-29.4 %)
Their half-perimeter mm      583.1   405.9    -177.2 (-30.4 %)
===========================  ======  =======  ================

The 15 unit pairs with the most long wire in either layout are the
following.

===================  ====================  ==========  =====  ============  =====
Driver unit          Far units             strip nets  mm     compact nets  mm
===================  ====================  ==========  =====  ============  =====
synthesis transform  own unit              118         72.9   82            49.0
lanes                own unit              104         63.4   56            33.4
analysis transform   own unit              67          42.7   18            10.6
frame sequencer      own unit              72          42.4   25            15.5
analysis transform   lanes, routing stage  48          28.6   48            27.8
routing stage        synthesis transform   18          15.8   31            27.8
coefficient memory   own unit              40          27.6   23            13.7
routing stage        own unit              41          26.2   19            11.2
synthesis line       own unit              40          23.8   16            10.2
frame sequencer      lanes                 21          15.4   29            21.2
frame sequencer      synthesis line        22          16.5   21            13.6
frame sequencer      analysis line         13          11.0   24            16.4
unattributed         own unit              25          15.9   12            7.8
analysis transform   synthesis transform   27          15.6   16            9.2
stream out           ports                 0           0.0    26            13.8
94 other pairs                             255         165.2  197           124.6
===================  ====================  ==========  =====  ============  =====

8 Command
=========

The script took 76 s. The command was:

.. code-block:: bash

   $PYTHON scripts/compare_outlines.py \
     --layout strip build build/signoff/carrier_router build/signoff/carrier_router_160 \
     --layout compact build/compact build/compact/signoff/carrier_router_compact build/compact/signoff/carrier_router_compact_160 \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --design carrier_router --stage ihp-sg13g2/carrier_router/base \
     --record build/compare/outline_compare.rst
