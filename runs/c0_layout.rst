.. ==========================================================================
.. c0_layout.rst : first layout of stepping C0 against B0's strip
.. ==========================================================================

C0: first layout against B0's strip
===================================

Stepping C0 keeps the delay lines of two streams in one 256x64 macro and
runs the routing buffer through one port, so six macros of 0.4503 mm2
replace B0's ten of 0.5203 mm2. Its 4:1 strip is 3,356.16 by 858.06 um,
against B0's 3,457.92 by 884.52 um, with the analysis pairs and the
coefficient memory on the north edge and the synthesis pairs and the
routing buffer on the south edge. The first layout of C0 (commit e9e1183,
final DEF sha256 80d098fe) places each stream's boundary registers at
their pins and signs off at both grades (SIGNOFF PASS, 29 checks, with
``--record``).

This record compares it with B0's strip of run W4, whose DEF the build
reproduces unchanged. The tables are in the generated record 'Steppings B0
and C0 compared', written by ``make compare-c0``
(``scripts/compare_steppings.py``) from both layouts' final files, flow
logs and sign-off runs, and committed as generated. The causes below were
read from those tables, the pictures ``doc/layout_c0.png`` and
``doc/placement_c0.png``, the unit placement script's tables and the worst
paths.

1 Before and after
==================

The main figures of the two layouts are the following, at 137.5 MHz unless
a second figure gives 160 MHz.

====================================  ================================  ================================
Figure                                B0 strip (W4 DEF)                 C0 (commit e9e1183)
====================================  ================================  ================================
Die                                   3,457.92 x 884.52 um, 3.0586 mm2  3,356.16 x 858.06 um, 2.8798 mm2
Core area                             2.9628 mm2                        2.7868 mm2 (-5.9%)
Macros                                10, 0.5203 mm2                    6, 0.4503 mm2
Cell area, placed cells               1,143,745 um2, 53,632             1,151,509 um2, 54,120
Hold cells, share of cell area        2,485, 1.85%                      3,681, 2.67%
Utilization, final                    56.16%                            57.48%
Routed wire                           3,446.7 mm                        3,343.0 mm (-3.0%)
clk tree buffers, clock gates         1,998, 411                        2,076, 395
clk load                              45,190 fF                         46,727 fF
Insertion delay, skew (sign-off)      1.610, 0.307 ns                   1.576, 0.275 ns
Workload power (power_mw)             55.13 and 64.10 mW                55.13 and 64.10 mW
Clock network power                   10.76 and 12.50 mW                11.33 and 13.16 mW
Macros, sign-off                      7.28 and 8.47 mW                  7.32 and 8.51 mW
Macros from their accesses            16.02 and 18.64 mW                15.42 and 17.95 mW
Block with macros from accesses       63.87 and 74.26 mW                63.24 and 73.53 mW
Delay lines' access energy a frame    29.85 nJ                          28.45 nJ
Setup, slow corner, func              +1.456 and +0.433 ns              +1.354 and +0.331 ns
Hold, slow and fast corner            +0.225 and +0.035 ns              +0.218 and +0.046 ns
Overflow of the first global route    1,716 tracks                      2,549 tracks
Gcell edges over capacity at the end  0                                 1 (1 track)
Nets over 500 um                      911, 583.1 mm                     726, 464.8 mm
====================================  ================================  ================================

2 Causes
========

Area. The macros shrink by 13.4% and the cell area grows by 0.7% (7,764
um2). C0 has 55 flops and 259 logic cells fewer than B0, as its wrappers
predict, but 1,196 hold cells more (30,792 against 21,198 um2, 2.67% of
cell area against 1.85%) and 78 more buffers in the clk tree. The hold
cells end mostly on scan inputs inside the transforms: 342 repaired
endpoints in the analysis transforms against 10, and 184 in the synthesis
transforms against 99. These are scan stitches between transform words
whose capture clock, behind another word gate, arrives up to about 0.12 ns
later (record 'C0: hold paths at the fast corner', section 3). Why the
stitching by location gives C0 so many more of them than B0 was not
traced. The core was sized at 52% from C0's own scan-mapped cells and
macros, so it is 5.9% smaller than B0's, and after the tree, repair and
spares the utilization ends at 57.48% against 56.16%. The cell area stays
under the limit of 1,155,000 um2 by 3,491 um2.

Wire. C0 routes 3.0% less wire. The strip is 102 um shorter and 26 um
lower, and the nets over 500 um fall by a fifth, most of them inside the
synthesis transforms, the lanes and the frame sequencer. The long wire
between the synthesis transforms of different streams grows from 11.9 to
37.6 mm.

Clock. The tree has 16 clock gates fewer, as C0's wrappers need fewer, but
78 more tree buffers and 3.4% more load, and its wire is 2.0% longer.
Sign-off's insertion delay and skew are 1.576 and 0.275 ns against 1.610
and 0.307 ns. The clock network takes 11.33 and 13.16 mW against 10.76 and
12.50 mW.

Power. Sign-off's figure is the same as B0's within 0.01 mW at both grades
(55.13 and 64.10 mW, under C0's limits of 55.5 and 64.5 mW). The clock
network's 0.57 mW more at 137.5 MHz is offset by the registers and the
combinational logic. Sign-off prices C0's six macros at 7.32 mW against
B0's ten at 7.28 mW. Priced from their accesses, the delay lines make half
as many macro accesses as B0's, 272 and 288 a frame for the two analysis
and two synthesis pairs against 544 and 576 for B0's eight lines, but a
256x64 access costs 1.90 times a 256x32 access at the clock pin in the
kit's Liberty (49.6 against 26.0 pJ for a read and 63.4 against 33.4 pJ
for a write at the typical corner, and the same ratio at the slow and fast
corners). The delay lines' access energy therefore falls only from 29.85
to 28.45 nJ a frame, and all macros from their accesses come to 15.42 mW
against 16.02 mW, 0.60 mW less. The specification (section 19.1) gives the
same energies, and C0's power record prices the pairs against the B0 lines
that they replace.

Timing. Setup falls from +1.456 to +1.354 ns at 137.5 MHz and from +0.433
to +0.331 ns at 160 MHz. C0's worst path runs from the frame sequencer's
``stage_kind[3][0]`` to the operand register of slice 3's lane 0, the
operand crossbar's select across the strip: the sequencer sits at the west
end with the register file and the routing map, and slice 3's lanes at the
east end. The SRAM read path follows at +1.426 ns (B0 +1.456 ns), 0.030 ns
less, as the 256x64's 0.025 ns longer clock to read data predicts. Hold at
the fast corner rises from +0.035 to +0.046 ns, now set by the scan input
of chain 1 (record 'C0: hold paths at the fast corner'). The reset's
recovery checks lose 1.29 ns (+3.035 against +4.327 ns at 137.5 MHz) and
stay far from binding.

Congestion. The first global route of C0 overflowed by 2,549 tracks on
1,666 gcell edges, against 1,716 on 1,324, and one Metal2 edge stays one
track over its capacity at the end, at (245, 482) um in slice 0. The
tightest area, at 94% of its fill, lies there too, where the routing map,
the register file, the APB slave and the frame sequencer share the west
end with lanes 0 and 1. B0's strip ended with no gcell over capacity.
Detailed routing closed it, and sign-off's routing check passes.

Placement. The boundary registers of every stream lie at their pins (the
output registers of stream 2, which sat 455 um east of their pins in the
first, unguided C0 layout of commit 0b74d47, now have their mean 85 um
east of the pins' mean). The transforms are pulled towards the middle of
the band, between the pairs and over the routing buffer: the centroid of
analysis transform 0 is at x = 1,397 um, with 1.3% of its cells in slice
0, and analysis transform 1 lies 96% in the centre column. Lanes 4 and 5
of stream 2 lie 93% in slice 3, beside lanes 6 and 7, so slice 2 holds no
lane. The routing map lies wholly in slice 0 beside the register file and
the APB slave, some 1,500 um west of the routing buffer's middle. The unit
placement script finds the same three patterns on W4's DEF (analysis
transform 0 at x = 1,339 um, lanes 4 and 5 87% in slice 3, the map wholly
in slice 0), so they do not come from the pairs.

3 What was not checked
======================

* B0's figures are those of the strip's sign-off runs of this build, on
  W4's DEF. B0's layout was not built or changed here.
* The access pricing counts the clock pin's energy of each read and write
  in the Liberty of the power check's corner. It does not count the
  address and data pins' internal power, which sign-off's macro figure
  holds.
* No change was tried for the crossbar select path, the west-end
  congestion or the transforms' placement. Every target passes at both
  grades.
