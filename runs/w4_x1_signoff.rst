.. ==========================================================================
.. w4_x1_signoff.rst : sign-off of the strip and the compact outline
.. ==========================================================================

=====================================================
W4 and X1: sign-off of the strip and compact outline
=====================================================

1 Layouts
=========

Release 1.5 lays out stepping B0's synthesized netlist twice: in the strip
of release 1.4 and in the compact hub's 2:1 outline (specification section
18, record K1). Both were built on commit a3841cd with ``make final`` and
``make final OUTLINE=compact`` at eight threads, and signed off on commit
32c19a5, which changes no input of either layout. Run W4 is the strip's
sign-off at both grades and run X1 the compact outline's, each with
``--record``, so ``runs/signoff.csv`` holds the figures of all four
configurations.

The strip's layout is no longer run W3's. The spare check of release 1.5
measures every placed logic cell's distance to its nearest cluster, and on
W3's placement 1,496 cells in the pin channels lay beyond the
specification's 250 um reach (trial S5). Clusters in the channels mend
that, so the strip has 78 clusters where W3 had 60, and its DEF changed
(md5 8bdbbd2e... against W3's bd0a9dc6...). Its 60 band clusters keep W3's
grid points and names, and nothing else in the strip's flow changed: its
placed DEF with the outline-aware scripts and W3's spare rule was still
W3's (md5 8fa62ef2...). The ECO stage made no edit on either layout.

2 Sign-off
==========

All four configurations gave SIGNOFF PASS with 29 checks passed and the
record written (frozen, rebuilt, levels and faults do not apply). The
figures are sign-off's own.

================================  ==================  ==================  ==================  ==================
Figure                            W4, 137.5 MHz       W4, 160 MHz         X1, 137.5 MHz       X1, 160 MHz
================================  ==================  ==================  ==================  ==================
Configuration                     carrier_router      carrier_router_160  carrier_router      carrier_router
                                                                          _compact            _compact_160
Die                               3457.92 x 884.52    same                2437.92 x 1232.28   same
Setup, slow, func                 +1.456 ns           +0.433 ns           +1.367 ns           +0.344 ns
Setup, shift                      +19.276 ns          +19.276 ns          +19.372 ns          +19.372 ns
Hold, slow and fast               +0.225, +0.035 ns   same                +0.181, +0.028 ns   same
Workload power (goal)             55.13 mW (57.5)     64.10 mW (66.9)     55.27 mW (57.5)     64.26 mW (66.9)
Static IR drop, worst rail        0.057%              0.066%              0.058%              0.067%
Clock skew                        0.307 ns            same                0.357 ns            same
Utilization (final)               56.16%              same                57.00%              same
Routed wire                       3.447 m             same                3.333 m             same
================================  ==================  ==================  ==================  ==================

3 Project checks
================

The project's own checks ran on both layouts in the build folder of the
runs (``make figures figures-fault check-floorplan check-floorplan-fault
spares spares-fault audit b0-keep metal-drill metal-drill-fault
metal-drill-equiv metal-drill-equiv-fault spare-flops spare-flops-fault
equiv-place scan-shift scan-shift-fault reset-state-layout``, once for
each outline), and every one passed with its planted faults failing.

==========================================  ====================  ====================
Check                                       Strip (W4)            Compact (X1)
==========================================  ====================  ====================
Skew, own script, slow and fast             0.288, 0.126 ns       0.350, 0.140 ns
SRAM clock offsets, slow                    0.23 to 0.45 ns       0.14 to 0.36 ns
Read-data register to its pin, farthest     50.5 um               50.5 um
Starting utilization                        51.29%                51.97%
Hold buffers                                1.85% of cell area    2.05% of cell area
Spare clusters, cells                       78, 1,326, all free   73, 1,241, all free
Farthest logic cell from a cluster          225.8 um              243.0 um
Clock gate enables timed, func and shift    411 of 411            406 of 406
Cells outside the approved list             0 in every netlist    0 in every netlist
Metal-only drill                            spliced in round 1    spliced in round 1
Placed netlist against the synthesized one  equivalent            equivalent
Scan shift through the 8 chains             pass                  pass
==========================================  ====================  ====================

4 Fast-corner hold paths
========================

``make hold-paths`` lists the worst hold paths at the fast corner with the
clock arrival at the launching and the capturing pin, from each sign-off
run's parasitics and constraints. Its worst slack equals sign-off's in both
modes at both grades of both layouts (within 1 ps). The five worst func
paths of each layout are SRAM inputs whose data path is short against the
macro's own hold time (0.27 to 0.36 ns), as in W3. The skew between launch
and capture is -0.09 to +0.02 ns, so the clock spread does not set them.

==  =========================================================  ========  ========  ========
#   W4 endpoint                                                Slack ns  Launch    Capture
==  =========================================================  ========  ========  ========
1   ``u_analysis_line0.u_sram/A_ADDR[1]``                      0.0354    0.6334    0.6444
2   ``u_coefficients.u_sram/A_DIN[4]``                         0.0469    0.6466    0.6253
3   ``u_synthesis_line2.u_sram/A_DIN[31]``                     0.0499    0.6810    0.6415
4   ``u_analysis_line0.u_sram/A_DIN[5]``                       0.0543    0.6628    0.6444
5   ``u_routing_buffer.u_sram/A_DIN[10]``                      0.0567    0.6837    0.5913
==  =========================================================  ========  ========  ========

==  =========================================================  ========  ========  ========
#   X1 endpoint                                                Slack ns  Launch    Capture
==  =========================================================  ========  ========  ========
1   ``u_synthesis_line2.u_sram/A_DIN[22]``                     0.0284    0.6182    0.6335
2   ``u_synthesis_line2.u_sram/A_DIN[21]``                     0.0295    0.6182    0.6335
3   ``u_synthesis_line2.u_sram/A_DIN[18]``                     0.0341    0.6142    0.6335
4   ``u_synthesis_line2.u_sram/A_DIN[26]``                     0.0354    0.6159    0.6335
5   ``u_synthesis_line3.u_sram/A_DIN[28]``                     0.0388    0.6406    0.6038
==  =========================================================  ========  ========  ========

At registers, with SRAM pins left out, the strip's five worst are
scan-stitch paths whose capture clock arrives 0.10 to 0.12 ns late through
another gated branch (+0.083 ns at least), and the compact outline's five
worst are input ports (+0.064 ns at least). The full lists, with the gate
and tree branch on each side, are in ``build/paths`` and
``build/compact/paths`` of the run.

5 Views
=======

The compact outline's views were written and checked on X1's layout with
the models' reserve of release 1.4 (4 ps). Both grades passed, but at the
strong point of driver, edge and load the ``out2_tready`` hold arc was
1.1 ps optimistic, beyond the check's 1 ps limit. Its input buffer lies
468 um from the pin, because stream 2's output interface was placed in the
middle of the band. Commit 527768e raised the reserve of every model to
6 ps, and the compact views then passed at both grades (+6.3 ps least) and
at the four other points (+0.9 ps least, at the strong point). The strip's
views with the new reserve are checked in release run R8.

6 Not checked here
==================

The kit's extra DRC rules did not run on W4's or X1's GDS in these runs;
release run R8 runs them on both. The sign-off runs did not use the
release bars, which R8 applies.
