.. ==========================================================================
.. x3_compact_signoff.rst : recorded sign-off of the compact outline placed again
.. ==========================================================================

============================================
X3: recorded sign-off of the compact outline
============================================

1 Run
=====

Run X3 is the sign-off of the compact outline at both grades with
``--record``, on the final layout that was placed again for design review
RC1 (record of Y1, Y2 and X2). Each stream's output ports have their
registers guided to their pins for global placement, and the final DEF has
md5 0d6461a07f2954413a9e5908f98ddbcd, the DEF of trial sign-off X2, against
X1's 710700097ca07ecfb8fed2d6f249ddb5. The integration build gave this DEF
at four and at eight layout threads, which was not repeated here. The runs
were
``build/compact/signoff/carrier_router_compact`` (137.5 MHz) and
``build/compact/signoff/carrier_router_compact_160`` (160 MHz). Every one
of the 33 inputs that each ``report.json`` lists (the final DEF and GDS,
the synthesized netlist, the constraints, the design description, the RTL
and the bench) has the sha256 of the same file on commit d4d13e0 (and on
50e7c0d, which differs only in documents), and the
DEF is listed as d9eb61e5a22ceddb... in both.

Both configurations gave verdict PASS with 29 checks passed. Frozen,
rebuilt, levels and faults do not apply, and the record check noted "18
figures were written to runs/signoff.csv, not compared". The lock check
ran this time and passed ("0 of 60 locked files are missing or changed"),
where it did not apply to X2. The goals check gave, at 137.5 and 160 MHz:

.. code-block:: text

   40 (at most 40)
   529 (at most 700)
   3.0042e+06 (at most 3.024e+06)
   2437.9 (at least 2400)
   2437.9 (at most 2460)
   1232.3 (at least 1200)
   1232.3 (at most 1245)
   54.752 (at most 57.5)          63.658 (at most 66.9)

2 Figures
=========

The figures below are sign-off's own, from the two ``report.json`` files,
set against X1 (``signoff.csv`` as X1 recorded it, and the record of W4
and X1) and against X2 (record of Y1, Y2 and X2, figures to three
places).

============================  ==================  ==================  ==================  ==================
Figure                        X1, 137.5 MHz       X3, 137.5 MHz       X1, 160 MHz         X3, 160 MHz
============================  ==================  ==================  ==================  ==================
Setup, slow, func             +1.367 ns           +1.455 ns           +0.344 ns           +0.432 ns
Setup, shift                  +19.372 ns          +19.345 ns          same                same
Hold, slow                    +0.181 ns           +0.245 ns           same                same
Hold, fast                    +0.028 ns           +0.050 ns           same                same
Workload power (goal)         55.27 mW (57.5)     54.75 mW (57.5)     64.26 mW (66.9)     63.66 mW (66.9)
Static IR drop, worst rail    0.058%              0.057% (0.681 mV)   0.067%              0.066% (0.793 mV)
Clock skew                    0.357 ns            0.393 ns            same                same
Utilization (final)           57.00%              56.86%              same                same
Routed wire                   3.333 m             3.282 m             same                same
Cell area                     1,146,550 um2       1,142,671 um2       same                same
Placed cells                  53,784              53,418              same                same
============================  ==================  ==================  ==================  ==================

X2's figures (+1.455 and +0.432 ns setup, +0.050 ns hold, 54.75 and
63.66 mW, 3.282 m of wire, 1,142,700 um2 of cells) are X3's at the places
that its record gives, as they must be on the same DEF. The setup gain
against X1 comes from the worst path, which is now an SRAM read of
synthesis line 2 (``A_DOUT[27]`` to ``read_data[27]``) where X1's was a
butterfly sum of stream 2's synthesis transform. The power is 0.52 and
0.60 mW lower than X1's. By group most of it is in the clock network
(0.33 and 0.39 mW), and by unit in the lanes (0.60 mW at 137.5 MHz, whose
share of the clock tree fell by 0.50 mW). Sign-off's skew grew by 36 ps
and stays within the specification's 0.6 ns.

3 Hold paths
============

``make OUTLINE=compact hold-paths`` timed both runs again at the fast
corner on their own parasitics and constraints. Its worst slack equals
sign-off's in both modes at both grades (0.0502 ns, difference +0.00 ps),
and ``hold-paths-fault`` failed as expected on a figure made 10 ps worse.
The five worst func paths are SRAM inputs of the analysis lines with a
short data path against the macro's own hold time, as X1's were for the
synthesis lines. The capture clock at ``A_CLK`` is 0.04 to 0.06 ns earlier
than the launch, so clock spread sets none of them. The 160 MHz run and
the shift mode give the same list.

==  ===============================================  ========  ========  ========  ========
#   X3 endpoint                                      Slack ns  Launch    Capture   Hold
==  ===============================================  ========  ========  ========  ========
1   ``u_analysis_line3.u_sram/A_ADDR[2]``            0.0502    0.5657    0.5215    0.3109
2   ``u_analysis_line3.u_sram/A_ADDR[1]``            0.0675    0.5655    0.5215    0.3201
3   ``u_analysis_line1.u_sram/A_DIN[25]``            0.0683    0.5712    0.5320    0.3269
4   ``u_analysis_line2.u_sram/A_DIN[7]``             0.0709    0.5864    0.5245    0.3252
5   ``u_analysis_line3.u_sram/A_DIN[31]``            0.0732    0.5755    0.5215    0.3327
==  ===============================================  ========  ========  ========  ========

Each launches from the line's own ``address_pin`` or ``write_data_pin``
register behind its address or write-data gate. Four of X1's five worst
were data inputs of synthesis line 2 (+0.028 to +0.035 ns). With the SRAM pins left
out, the five worst are register paths with the capture clock 0.11 to
0.17 ns later through another gated branch (+0.0775 to +0.0854 ns), four
of them scan stitches and one a lane result into an output word of
stream 1.

4 Project checks
================

The following ran on X3's layout in a build folder copied from the
integration build, with two threads, and passed, each planted fault
failing as expected.

================================================  ==========================================
Check                                             Result on X3
================================================  ==========================================
``power-analysis``, ``power-analysis-fault``      record ``x3_compact_power_analysis.rst``;
                                                  5 faults fail
``hold-paths``, ``hold-paths-fault``              0.0502 ns at every grade and mode
``views``, ``views-fault``                        68 and 71 checks; least +6.4 ps, +3.8 ps at
                                                  the four other points; faults fail at both
                                                  grades
``outline-compare``, ``outline-compare-fault``    ``c5_outline_compare.rst``; 2 faults fail
``port-reach``, ``port-reach-final``,             0 of 272 ports beyond a limit; register
``port-reach-fault``                              356.8 um, pin wire 331.3 um at most
``check-floorplan``, ``check-floorplan-fault``    76 items pass; read-data register 50.5 um
                                                  from its pin at most
``spares``, ``spares-fault``                      70 clusters, 1,190 cells, all free;
                                                  245.7 um reach at most
``scan-shift``, ``scan-shift-fault``              8 chains, 1,671 shift cycles
``reset-state-layout``                            no unknown output after reset, pclk
                                                  phases 3.0, 11.7 and 17.3 ns
``equiv-place``                                   placed netlist equivalent to the
                                                  synthesized one
``b0-keep``, ``metal-drill``,                     27 spares, 54 nets spliced, 0 held nets
``metal-drill-fault``                             moved; spliced in round 2
``metal-drill-equiv``,                            drill netlist equivalent to the drill's
``metal-drill-equiv-fault``                       RTL; the kept netlist fails against it
``spare-flops``, ``spare-flops-fault``            every spare flop maps, 7 behind a hold
                                                  buffer
``eco``                                           no edit, verdict PASS
``figures``                                       skew, hold buffers, utilization, spares
``b0-unchanged``                                  netlist and both DEFs at their digests
``records-paths``, ``records-paths-fault``        no machine path in runs/ and doc/
================================================  ==========================================

The SRAM clocks of the final layout lead their wrappers' registers by
0.11 to 0.38 ns at the slow corner, within 0 to 0.6 ns. Own skew is 0.376
and 0.167 ns at the slow and fast corners, and hold buffers take 1.97% of
the cell area. ``eco`` and ``figures`` read the reports that the
integration build wrote into ``build/compact``, and build nothing. The pin
order document, written again from X3's DEF, is unchanged. The routed and
placement pictures were drawn again from it.

The metal-only drill needed a second round on X3, where X1 spliced in
round 1. In round 1 the spare ``spare_c21_mux2_0`` had no pin access, and
the patch was mapped again without it::

   round 1: spare_c21_mux2_0 has no pin access, mapped again without it
   round 2 routed and spliced, spares left out: 1
   nets spliced 54: 38 routed anew, 16 extended
   held nets 53014, moved 0

The drill allows five rounds, so it passes. The pin access of
the other spares was checked only by the drill's own mapping.

5 Not run
=========

The following was not run on X3, or not here.

* Sign-off's drc with the kit's extra rules did not run on X3's GDS. The
  release bars were not applied.
* The checks of section 4 ran one at a time, not as ``make
  signoff-outline``, and the drill's timing, DRC and LVS were not run.
* ``runs/signoff.csv`` is written by sign-off's record in the integration
  checkout and is not part of this record's commit.
