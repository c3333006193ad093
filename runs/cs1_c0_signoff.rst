.. ==========================================================================
.. cs1_c0_signoff.rst : first layout and sign-off of stepping C0
.. ==========================================================================

=============================================
CS1: layout and sign-off of stepping C0
=============================================

1 Layout
========

Stepping C0 (specification section 19) was synthesized from
``design_c0.json`` and laid out with ``make STEPPING=c0 final`` at the
flow's thread counts (four, eight from the clock tree on). Synthesis gave
38,835 cells, 11,194 of them registers, 55 fewer registers than B0. At the
floorplan the scan-mapped cells take 996,138 um2 and the six macros
450,338 um2, which gives a 4:1 core of 6,950 sites by 221 rows at 51.90%
(the floorplan stage's sizing report). The table ``flow/outline_c0.txt``
was written from that report, and the floorplan check measured the same
51.90% in its die of 3356.16 by 858.06 um.

Three placements were judged before routing. Unguided (P1), the placer
took stream 2's output interface over synthesis pair 1, with 535 um from
``out2_tdata[10]`` to its output buffer, and ``in0_tvalid``'s wire to
424 um, so the port reach check of section 19.5 failed on eight ports.
Guides as wide as the pin channels and 225 um deep (P2) left the input
buffers of ``out0_tready`` and ``out3_tready`` at 404 and 435 um, in the
guides' far corners from their pins. Guides 200 um wide and 190 um deep
(P3, ``flow/guides_c0.txt``) passed with 302 um at most, and were taken.
Setup at placement, with ideal clocks, was +0.253 ns at 6.25 ns in all
three, bound by the SRAM reads.

The routed layout of commit e9e1183 (final DEF md5 2fdc6d37...) was built
again from the floorplan on commit 0c3ff1f, after the flow settings
changed for the compact outline only, and gave the same DEF. Global
routing ended with one gcell edge one track over its adjusted capacity,
which still had free tracks, in the dense west end beside the routing
map, and detailed routing was clean. The ECO stage made no edit.

2 Sign-off
==========

Both configurations were run with ``--record`` on commit e9e1183 and gave
SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels and faults do not
apply, and record had no row to compare with until this run wrote it).
The commit that added their rows to ``runs/signoff.csv`` calls the run C1,
a name that an earlier record already holds, so the run is CS1 here.

================================  ======================  ======================  ======================
Figure                            CS1, 137.5 MHz          CS1, 160 MHz            B0 strip W4, 160 MHz
================================  ======================  ======================  ======================
Configuration                     carrier_router_c0       carrier_router_c0_160   carrier_router_160
Die                               3356.16 x 858.06 um     same                    3457.92 x 884.52 um
Setup, slow, func                 +1.354 ns               +0.331 ns               +0.433 ns
Setup, shift                      +19.209 ns              same                    +19.276 ns
Hold, slow and fast               +0.218, +0.046 ns       same                    +0.225, +0.035 ns
Workload power (goal)             55.13 mW (55.5)         64.10 mW (64.5)         64.10 mW (66.9)
Cell area (goal)                  1,151,509 um2           same                    1,143,750 um2
                                  (1,155,000)
Static IR drop, worst rail        0.088%                  0.103%                  0.066%
Clock skew                        0.275 ns                same                    0.307 ns
Utilization (final)               57.48%                  same                    56.16%
Routed wire                       3.343 m                 same                    3.447 m
================================  ======================  ======================  ======================

Sign-off prices the macros from independent enable duties (7.32 and
8.51 mW), so its power figure barely sees the pairs' halved accesses. The
power record of C0 prices them from the schedule's accesses.

3 Project checks
================

The project's checks ran on the layout in the build folder of the runs:
``make STEPPING=c0 eco eco-fault figures figures-fault audit
check-floorplan check-floorplan-fault spares spares-fault port-reach
port-reach-final port-reach-fault equiv equiv-place scan-shift
scan-shift-fault reset-state reset-state-layout reset-state-fault
bench-sim bench-fault first-index-fault read-gate-proof
read-gate-proof-fault b0-keep metal-drill metal-drill-fault
metal-drill-equiv metal-drill-equiv-fault spare-flops spare-flops-fault``.
Each passed and each planted fault failed, after one change to the drill.

=======================================  ==========================================
Check                                    CS1
=======================================  ==========================================
Clock skew at the registers (own)        0.227 ns slow, 0.094 ns fast
SRAM clock offsets                       0.11 to 0.36 ns ahead, slow corner
Read-data registers                      304 straight to their pins, 49.8 um at most
Hold buffers                             2.67% of cell area
Clock gate enables                       395 of 395 timed in every scene
Spare clusters                           74 with 1,258 cells, all free, 233.6 um at most
Scan chains                              8 of 1,408 to 1,409 flops
Stream port reach (final)                437 um register, 302 um pin wire at most
Approved list                            0 violations in every netlist
Drill of the metal-only means            routed and spliced in round 3
=======================================  ==========================================

The drill first failed. The router found the tie-high of cluster c31 shut
in by held wiring, and the mapping left that cell out and took the same
cluster's flop again five times, because a used flop's clock gate is tied
on from its cluster's tie-high. The mapping now takes no flop from a
cluster whose tie-high is left out. The drill then routed in round 3, with
the tie-highs of clusters c30 and c31 left out. B0's drills left no
tie-high out, so their mapping is unchanged.

4 Not run here
==============

Sign-off with ``--release`` and the extra-rule DRC of C0's GDS run in the
release run. The views, power record, comparison with B0's strip and hold
paths have records of their own.
