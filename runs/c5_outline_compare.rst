.. ==========================================================================
.. c5_outline_compare.rst : two layouts of one netlist side by side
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
Final DEF sha256         847827898eed1788                  d9eb61e5a22ceddb
Sign-off run, 137.5 MHz  build/signoff/carrier_router      build/compact/signoff/carrier_router_compact
Verdict, 137.5 MHz       PASS                              PASS
Sign-off run, 160 MHz    build/signoff/carrier_router_160  build/compact/signoff/carrier_router_compact_160
Verdict, 160 MHz         PASS                              PASS
Die width um             3,457.92                          2,437.92
Die height um            884.52                            1,232.28
Core area um2            2,962,799                         2,924,522
Placed cells             53,632                            53,418
Utilization %            56.16                             56.86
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
Metal2      743.275   766.649     +23.374 (+3.1 %)
Metal3      1058.534  993.933     -64.601 (-6.1 %)
Metal4      685.824   783.545     +97.721 (+14.2 %)
Metal5      959.023   737.570     -221.453 (-23.1 %)
All layers  3446.656  3281.697    -164.959 (-4.8 %)
Clock nets  375.517   372.138     -3.379 (-0.9 %)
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
Nets                        2,410      2,597      +187 (+7.8 %)
Tree buffers, ungated       296        357        +61 (+20.6 %)
Tree buffers, behind gates  1,702      1,836      +134 (+7.9 %)
Clock gates                 411        403        -8 (-1.9 %)
Leaf pins, ungated          940        940        +0 (+0.0 %)
Leaf pins, behind gates     10,314     10,306     -8 (-0.1 %)
Load of ungated tree fF     6,502.2    6,783.5    +281.3 (+4.3 %)
Load of root net fF         16.2       16.2       +0.0 (+0.0 %)
Load of gated trees fF      36,701.5   38,471.5   +1770.0 (+4.8 %)
Load of clock gates fF      1,970.3    2,160.6    +190.3 (+9.7 %)
Total load fF               45,190.3   47,431.9   +2241.6 (+5.0 %)
Wire Metal2 um              39,556.3   45,850.7   +6294.4 (+15.9 %)
Wire Metal3 um              42,515.3   48,853.2   +6337.9 (+14.9 %)
Wire Metal4 um              133,715.3  129,292.7  -4422.6 (-3.3 %)
Wire Metal5 um              163,881.3  151,241.9  -12639.4 (-7.7 %)
Wire, all layers um         379,668.2  375,238.5  -4429.7 (-1.2 %)
Vias                        50,535     49,957     -578 (-1.1 %)
Gate check                  PASS       PASS
==========================  =========  =========  =================

The tree of clock pclk is the following.

==========================  =======  =======  ================
Item                        strip    compact  compact - strip
==========================  =======  =======  ================
Nets                        18       23       +5 (+27.8 %)
Tree buffers, ungated       17       22       +5 (+29.4 %)
Tree buffers, behind gates  0        0        +0
Clock gates                 0        0        +0
Leaf pins, ungated          85       85       +0 (+0.0 %)
Leaf pins, behind gates     0        0        +0
Load of ungated tree fF     399.9    387.7    -12.2 (-3.1 %)
Load of root net fF         16.2     16.2     +0.0 (+0.0 %)
Load of gated trees fF      0.0      0.0      +0.0
Load of clock gates fF      0.0      0.0      +0.0
Total load fF               416.1    404.0    -12.1 (-2.9 %)
Wire Metal2 um              508.7    676.6    +167.9 (+33.0 %)
Wire Metal3 um              395.2    333.6    -61.6 (-15.6 %)
Wire Metal4 um              690.7    1,174.5  +483.8 (+70.0 %)
Wire Metal5 um              187.2    203.3    +16.1 (+8.6 %)
Wire, all layers um         1,781.8  2,388.0  +606.2 (+34.0 %)
Vias                        280      319      +39 (+13.9 %)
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
Clock network        10.761              11.133      +0.372     12.501            12.934      +0.433
Registers            25.853              25.764      -0.090     30.055            29.951      -0.104
Combinational logic  11.218              10.557      -0.661     13.053            12.284      -0.769
Macros               7.283               7.282       -0.000     8.473             8.473       -0.000
Leakage              0.015               0.015       +0.000     0.015             0.015       +0.000
Total (power_mw)     55.130              54.752      -0.378     64.098            63.658      -0.440
===================  ==================  ==========  =========  ================  ==========  =========

The power by unit, all groups and leakage together, is the following.

===========================  ==================  ==========  =========  ================  ==========  =========
Unit                         137.5 MHz strip mW  compact mW  Change mW  160 MHz strip mW  compact mW  Change mW
===========================  ==================  ==========  =========  ================  ==========  =========
Lanes (multiply-accumulate)  17.762              17.782      +0.020     20.667            20.691      +0.023
Lane operands and broadcast  3.098               3.034       -0.065     3.605             3.530       -0.075
Transform registers          7.848               7.657       -0.191     9.131             8.909       -0.222
Butterflies and drain        9.007               8.665       -0.342     10.480            10.082      -0.398
Delay lines                  8.188               8.248       +0.060     9.526             9.596       +0.070
Routing stage                2.562               2.580       +0.018     2.981             3.001       +0.021
Coefficient memory           1.596               1.613       +0.017     1.857             1.877       +0.020
Stream interfaces            1.820               1.946       +0.126     2.117             2.264       +0.146
Sequencer and register file  2.451               2.464       +0.014     2.852             2.867       +0.016
APB slave                    0.288               0.290       +0.001     0.289             0.290       +0.001
Spare cells                  0.475               0.458       -0.017     0.552             0.532       -0.020
Scan ports and lockup        0.036               0.016       -0.019     0.041             0.019       -0.022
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
SRAM read                                   +1.456            +1.455              +4.539           +4.607             +1.638           +1.663
scan ports in func                          +2.578            +2.775              +0.303           +0.324             +0.091           +0.091
port paths                                  +1.696            +1.705              +0.259           +0.334             +0.093           +0.099
operand crossbar and coefficient broadcast  +1.725            +1.931              +0.398           +0.355             +0.127           +0.093
lane accumulate and multiply                +1.964            +2.010              +0.320           +0.301             +0.102           +0.078
lane result                                 +2.719            +2.737              +0.378           +0.407             +0.123           +0.134
result return                               +4.494            +4.719              +0.338           +0.301             +0.095           +0.083
sequencer broadcast                         +1.669            +1.770              +0.333           +0.326             +0.103           +0.113
butterfly sums                              +1.633            +1.532              +0.319           +0.308             +0.097           +0.081
butterfly to transform register             +2.018            +2.091              +0.377           +0.350             +0.110           +0.108
other register paths                        +1.785            +1.920              +0.225           +0.245             +0.035           +0.050
asynchronous reset (recovery, removal)      +4.327            +3.701              +0.841           +0.955             +0.296           +0.343
==========================================  ================  ==================  ===============  =================  ===============  =================

In func mode at 160 MHz, the worst slack of each class in ns is the
following. A class with no path in either layout is left out.

==========================================  ================  ==================  ===============  =================  ===============  =================
Class (func)                                setup slow strip  setup slow compact  hold slow strip  hold slow compact  hold fast strip  hold fast compact
==========================================  ================  ==================  ===============  =================  ===============  =================
SRAM read                                   +0.433            +0.432              +4.539           +4.607             +1.638           +1.663
scan ports in func                          +1.862            +2.059              +0.303           +0.324             +0.091           +0.091
port paths                                  +0.674            +0.682              +0.259           +0.334             +0.093           +0.099
operand crossbar and coefficient broadcast  +0.702            +0.908              +0.398           +0.355             +0.127           +0.093
lane accumulate and multiply                +0.941            +0.988              +0.320           +0.301             +0.102           +0.078
lane result                                 +1.697            +1.714              +0.378           +0.407             +0.123           +0.134
result return                               +3.471            +3.696              +0.338           +0.301             +0.095           +0.083
sequencer broadcast                         +0.647            +0.748              +0.333           +0.326             +0.103           +0.113
butterfly sums                              +0.610            +0.509              +0.319           +0.308             +0.097           +0.081
butterfly to transform register             +0.996            +1.068              +0.377           +0.350             +0.110           +0.108
other register paths                        +0.762            +0.898              +0.225           +0.245             +0.035           +0.050
asynchronous reset (recovery, removal)      +3.304            +2.678              +0.841           +0.955             +0.296           +0.343
==========================================  ================  ==================  ===============  =================  ===============  =================

The worst slack of every mode in ns is the following. In shift mode the scan
chains join registers of every class, so its paths are not split by class.

================  ================  ==================  ===============  =================  ===============  =================
Grade, mode       setup slow strip  setup slow compact  hold slow strip  hold slow compact  hold fast strip  hold fast compact
================  ================  ==================  ===============  =================  ===============  =================
137.5 MHz, func   +1.456            +1.455              +0.225           +0.245             +0.035           +0.050
137.5 MHz, shift  +19.276           +19.345             +0.225           +0.245             +0.035           +0.050
160 MHz, func     +0.433            +0.432              +0.225           +0.245             +0.035           +0.050
160 MHz, shift    +19.276           +19.345             +0.225           +0.245             +0.035           +0.050
================  ================  ==================  ===============  =================  ===============  =================

The worst setup path of each layout in func mode at the slow corner is the
following.

=========  =======  ========  ====================================================  ==========================================================
Grade      Layout   Slack ns  Startpoint                                            Endpoint
=========  =======  ========  ====================================================  ==========================================================
137.5 MHz  strip    +1.456    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]    u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
137.5 MHz  compact  +1.455    u_synthesis_bank.u_synthesis_line2.u_sram/A_DOUT[27]  u_synthesis_bank.u_synthesis_line2.read_data[27]$_DFF_P_/D
160 MHz    strip    +0.433    u_analysis_bank.u_analysis_line2.u_sram/A_DOUT[23]    u_analysis_bank.u_analysis_line2.read_data[23]$_DFF_P_/D
160 MHz    compact  +0.432    u_synthesis_bank.u_synthesis_line2.u_sram/A_DOUT[27]  u_synthesis_bank.u_synthesis_line2.read_data[27]$_DFF_P_/D
=========  =======  ========  ====================================================  ==========================================================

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
Metal2  Vertical    214,194       34.89    0 / 0 / 0             211,524         38.04    0 / 0 / 0
Metal3  Horizontal  390,587       29.95    0 / 0 / 0             380,815         27.84    1 / 0 / 1
Metal4  Vertical    516,078       22.25    0 / 0 / 0             509,301         25.33    0 / 0 / 0
Metal5  Horizontal  742,050       22.19    0 / 0 / 0             726,571         19.17    0 / 0 / 0
Total               1,862,909     25.29    0 / 0 / 0             1,828,211       24.87    1 / 0 / 1
======  ==========  ============  =======  ====================  ==============  =======  ====================

The router's own account of the global route is the following.

==================================  ================================  ===============================================
Item                                strip                             compact
==================================  ================================  ===============================================
Overflow of the first routes        1716 tracks on 1324 edges         2743 tracks on 2219 edges
Extra iterations                    5                                 6
Global-route wire mm                4465.241                          4314.549
Routed nets                         52,356                            52,142
Tightest area um                    (1209.6, 417.6) (1238.4, 446.4)   (216.0, 792.0) (244.8, 820.8)
Tightest area, share of fill        88 %                              92 %
Die above 100 %                     0.0 %                             0.0 %
Gcells over capacity, first report  none (none written, no overflow)  1, 1 tracks (congestion.rpt)
Gcells over capacity, last report   none (none written, no overflow)  1, 1 tracks (congestion_post_recover_power.rpt)
==================================  ================================  ===============================================

The most used gcells over capacity in the last congestion report of each
layout, at most 5 a layout, are the following.

=======  ==========  ===============================  ========  =====  ====
Layout   Edge        Gcell um                         Capacity  Usage  Nets
=======  ==========  ===============================  ========  =====  ====
compact  Horizontal  (1843.2, 792.0) (1850.4, 799.2)  22        18     18
=======  ==========  ===============================  ========  =====  ====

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
All nets, half-perimeter mm  3289.0  3122.1   -166.9 (-5.1 %)
Nets over 500 um             911     565      -346 (-38.0 %)
Their half-perimeter mm      583.1   364.3    -218.7 (-37.5 %)
===========================  ======  =======  ================

The 15 unit pairs with the most long wire in either layout are the
following.

===================  ================================  ==========  =====  ============  =====
Driver unit          Far units                         strip nets  mm     compact nets  mm
===================  ================================  ==========  =====  ============  =====
synthesis transform  own unit                          118         72.9   36            22.4
lanes                own unit                          104         63.4   40            23.9
analysis transform   own unit                          67          42.7   46            27.9
frame sequencer      own unit                          72          42.4   22            14.0
analysis transform   lanes, routing stage              48          28.6   36            21.2
coefficient memory   own unit                          40          27.6   24            15.0
routing stage        own unit                          41          26.2   15            8.3
routing stage        synthesis transform               18          15.8   31            25.2
synthesis line       own unit                          40          23.8   3             1.7
frame sequencer      lanes                             21          15.4   25            19.1
frame sequencer      synthesis line                    22          16.5   20            14.0
unattributed         own unit                          25          15.9   17            11.8
analysis transform   synthesis transform               27          15.6   25            15.2
stream out           analysis transform                0           0.0    25            15.1
analysis transform   analysis transform, other stream  20          13.4   8             5.2
85 other pairs                                         248         162.8  192           124.4
===================  ================================  ==========  =====  ============  =====

8 Command
=========

The script took 82 s. The command was:

.. code-block:: bash

   $PYTHON scripts/compare_outlines.py \
     --layout strip build build/signoff/carrier_router build/signoff/carrier_router_160 \
     --layout compact build/compact build/compact/signoff/carrier_router_compact build/compact/signoff/carrier_router_compact_160 \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --design carrier_router --stage ihp-sg13g2/carrier_router/base \
     --record runs/c5_outline_compare.rst
