.. ==========================================================================
.. README.rst : table of implementation runs
.. ==========================================================================

====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below, with the commit it ran
on. Setup and hold are the worst slack at the slow corner in ``func`` mode
unless the record says otherwise. A dash marks a figure that the stage
does not produce.

=====  ========  ======================  ========  ========  =========  ========  =====  ==========================
Run    Commit    Stage reached           WNS ns    TNS ns    Hold ns    Overflow  DRC    Area
=====  ========  ======================  ========  ========  =========  ========  =====  ==========================
S1     8f21aba   synthesis, 8 lanes      -         -         -          -         -      40,574 cells, 1.374 mm2
S2     8f21aba   synthesis, 4 lanes      -         -         -          -         -      33,213 cells, 1.277 mm2
P1     8f21aba   detailed placement      +1.142    0.000     -0.554     -         -      51.85 % of 2.963 mm2 core
B1     8f21aba   bench and mutants       -         -         -          -         -      -
B2     2bd3596   bench and mutants       -         -         -          -         -      -
F1     120b6ac   whole sign-off          +0.778    0.000     +0.054     1         0      55.8 %, 1.133 mm2 cells
F2     2c84975   whole sign-off, PASS    +0.778    0.000     +0.054     1         0      55.8 %, 1.133 mm2 cells
F3     ae77248   make signoff, PASS      +0.778    0.000     +0.054     1         0      55.8 %, 1.133 mm2 cells
V2     2823607   unit placement on DEF   -         -         -          -         -      -
C1     fd3959d   sign-off, release bars  +0.778    0.000     +0.054     1         0      3,058,599 um2 die
G1     fd2cb01   global route, regions   +0.945    0.000     +0.226     1         -      4.577 m wire, baseline 4.536
R1     e5c667b   make release, PASS      +0.778    0.000     +0.054     1         0      3,058,599 um2 die
T1     923dd8b   1.0 layout at 6.25 ns   -0.245    -0.677    -          -         -      156 endpoints under 0.20 ns
A1     923dd8b+  sign-off timing, 160    +0.288    0.000     -0.003     -         -      1.0 RTL at 6.25 ns
A2     1fa1d4a   whole sign-off, 160     +0.276    0.000     +0.052     -         0      51.40 % start
A3     1c946fc   sign-off timing, 160    +0.235    0.000     +0.047     1         -      51.39 % start
C2     1c946fc   sign-off, both, PASS    +0.235    0.000     +0.047     1         0      137.5 MHz: +1.258 setup
A4     1c946fc+  sign-off timing, 160    +0.295    0.000     +0.020     -         -      2 nets over 1.0 ns, not taken
A5     1c946fc+  sign-off timing, 160    +0.418    0.000     +0.036     -         -      6 pins over 1.0 ns, not taken
A6     1c946fc+  sign-off timing, 160    +0.410    0.000     +0.043     -         -      4 pins over 1.0 ns, not taken
A7     1c946fc+  sign-off timing, 160    -0.255    -         +0.061     -         -      setup missed, not taken
R2     942f126   make release, PASS      +0.235    0.000     +0.047     1         0      DEF as C2, 27.7 min
M1     7bd5a1d   ECO on A7, timing, 160  +0.050    0.000     +0.055     -         -      19 cells resized, 55 nets
M2     461488c   ECO on A0, timing, 160  +0.307    0.000     +0.055     -         -      12 cells resized, 43 nets
A1F    71f9a75   stepping A1 function    -         -         -          -         -      A1 synthesis 39,406 cells
N1     9eee849   A1 on A0, partial       +1.330    0.000     +0.055     -         0      26 spares, 51 nets, no cell
E0     ab834be   sign-off, 160, FAIL     +0.377    0.000     +0.061     -         0      structure, crossings
E1     36993a9   sign-off, 137.5         +1.330    0.000     +0.055     -         0      record only failed
E2     db44f60   sign-off, both, PASS    +0.307    0.000     +0.055     -         0      A0, 137.5 MHz: +1.330 setup
N2     db44f60   sign-off, both, PASS    +0.307    0.000     +0.055     -         0      A1, frozen passes, 51 nets
R3     d4186ee   make release, 4 PASS    +0.307    0.000     +0.055     -         0      A1 views step on 0d07689
R4     d97e6ac   make release, 4 PASS    +0.307    0.000     +0.055     -         0      same DEFs, 76 min, exit 0
D1     9ef8b9f   B0 drill and splice     -         -         -          -         -      15 spares, 38 nets, 0 moved
L1     2e19a90   B0 layout checks, both  +0.091    0.000     +0.020     -         0      read reach 77.4 um, fails
L2     069b53b   B0 layout checks, 160   +0.351    0.000     +0.036     -         0      read reach 50.5 um
W1     6196cdb   make signoff, FAIL      +0.351    0.000     +0.036     -         0      rtl, record; extra rules 0
W2     9d270f1   sign-off, both, PASS    +0.351    0.000     +0.036     -         0      B0 recorded; 137.5: +1.374
R5     8839849   make release, PASS      +0.351    0.000     +0.036     -         0      same DEF, extra rules 0, 81 min
H1     9a2b760   sign-off timing, 160    +0.386    0.000     +0.043     -         -      selects sized, gates placed
J0     9a2b760   detailed placement      +0.143    0.000     -0.585     -         -      3,338 mm wire, 42.34 mW placed
J1     9a2b760   detailed placement      -1.909    -195.928  -0.469     -         -      slice guides, 3,968 mm wire
J2     9a2b760   detailed placement      +0.143    0.000     -0.504     -         -      bank guides, 43.25 mW placed
J3     9a2b760   detailed placement      +0.143    0.000     -0.493     -         -      synthesis guide, 42.38 mW placed
Q1     9813508+  placed power, B0 to C9  -         -         -          -         -      42.322 to 38.717 mW placed
U1     89fa0f9+  sign-off part, 137.5    +1.431    0.000     +0.017     -         -      55.651 mW at 137.5 MHz
U2     1b461c0+  sign-off, both, FAIL    +0.407    0.000     +0.067     -         0      constrained, record; 55.0 mW
U3     5cfa4b9   sign-off, both, FAIL    +0.409    0.000     +0.020     -         0      record only; 54.98 / 63.92 mW
W3     48241de   sign-off, both, PASS    +0.409    0.000     +0.020     -         0      1.4 recorded; 137.5: +1.431
R6     30a3d02   make release, PASS      +0.409    0.000     +0.020     -         0      same DEF, extra rules 0, 76 min
R7     962ae4b   make release, PASS      +0.409    0.000     +0.020     -         0      same DEF, views reserve 4 ps, 78 min
D2     2649a54   drill and splice, 1.4   -         -         -          -         -      26 spares, 55 nets, 0 moved
S5     76c6403   placement, both         +0.143    0.000     -          -         -      spare reach 225.5 / 241.1 um
K1     e9df15d   global route, compact   +0.305    0.000     -          1         -      MX taken; R0 -0.092 ns
W4     32c19a5   sign-off, both, PASS    +0.433    0.000     +0.035     0         0      strip, 78 clusters; +1.456
X1     32c19a5   sign-off, both, PASS    +0.344    0.000     +0.028     1         0      compact, 2437.92 x 1232.28
C5     0b33382+  outline comparison      -         -         -          -         -      W4 against X1, both grades
R8     0b33382   make release, PASS      +0.433    0.000     +0.035     0         0      both outlines, same DEFs, 85 min
B3     aaf1e81   C0 bench and mutants    -         -         -          -         -      -
CP1    12ec9e3   C0 port proof, PASS     -         -         -          -         -      k-induction and PDR; 10 faults fail
CS1    e9e1183   sign-off, both, PASS    +0.331    0.000     +0.046     1         0      C0, 3356.16 x 858.06; +1.354
CI1    50e7c0d   CI rehearsal, PASS      -         -         -          -         -      B0 and C0 chains, 941 s
R9     2035a44   make release, PASS      +0.331    0.000     +0.035     1         0      three layouts, same DEFs, 139 min
Y1     0bd0574+  placement, compact      -         -         -          -         -      unit guides, pin wire 528.7 um
Y2     0bd0574+  final, compact          +0.266    0.000     +0.029     1         -      spare count fails, 2 flops
X2     1b63978   sign-off, both, PASS    +0.432    0.000     +0.050     1         0      compact, port reach 356.8 um
X3     d4d13e0   sign-off, both, PASS    +0.432    0.000     +0.050     1         0      compact recorded; +1.455
T3     738e9fd   C0 layout at 5.714 ns   -0.205    -         -          -         -      352 endpoints under 0.20 ns
CI2    b6dbda1+  CI rehearsal, PASS      -         -         -          -         -      B0 and C1 chains, 779 s
N10    6c99ef1   detailed placement      -0.295    -83.108   -0.651     -         -      C1, reach 406.6 um, fails
N11    6c99ef1+  detailed placement      -0.283    -82.218   -0.650     -         -      guides 200 x 150, 379.5 um
N12    6c99ef1+  detailed placement      -0.283    -82.391   -0.652     -         -      guides 200 x 130, 362.9 um
N13    e68622b   detailed placement      -0.283    -82.215   -0.620     -         -      guides 160 x 150, 357.5 um
N14    6c99ef1+  detailed placement      -0.283    -82.218   -0.630     -         -      guides 160 x 130, 344.7 um
N15    e68622b   final, 175 MHz slack    +0.115    0.000     +0.068     0         -      final reach 357.5 um
N4     9408f92   global route, C1        +0.091    0.000     +0.214     0         -      4,335.2 mm wire, no unit guide
N5     e19f966+  global route, C1        +0.066    0.000     +0.219     31        -      4,614.7 mm, square unit guides
N6     e19f966+  global route, C1        +0.124    0.000     +0.202     32        -      4,612.7 mm, guides across slices
N7     6f48257+  global route, C1        +0.125    0.000     +0.180     28        -      4,739.5 mm, map guide at 0.25
N8     6f48257+  global route, C1        +0.125    0.000     +0.178     1         -      4,580.8 mm, map with its logic
N9     44c0fa5   global route, C1        +0.050    0.000     +0.224     0         -      4,538.0 mm, lanes at 0.35
J4     111a488   hold cells by unit      -         -         -          -         -      B0 2,485, C0 3,681, C1 1,866
J5     560711c+  global route, C1        +0.090    0.000     +0.228     1         -      1,826 hold cells, 26 on stitches
J6     560711c+  global route, C1        +0.107    0.000     +0.223     2         -      gate groups, 486.8 mm scan links
Q2     918e386   C1 port proof, PASS     -         -         -          -         -      +504.4 um2 scan-mapped; 4 faults fail
E3     da833b3   C1 bench and mutants    -         -         -          -         -      three grades; 664 of 664 lines
N40    560711c+  placed power, C1        -         -         -          -         -      together +1.173 mW at 175
N3     1167504   sign-off, 175 MHz       +0.093    0.000     +0.058     1         0      C0's RTL at 5.714 ns; pclk fanout
N20    9408f92   sign-off, 175 MHz       +0.127    0.000     +0.057     1         0      crossings fail, bypass rebuilt
N22    411ec17   final, 175 MHz slack    +0.155    0.000     +0.059     1         -      map 550.6 um, fails
N23    411ec17+  global route            -         -         -          1         -      map fill 0.45, 484.5 um
N24    060191b   final, 175 MHz slack    +0.160    0.000     +0.055     1         -      map fill 0.40, 522.2 um
N25    e406fa6+  global route            +0.044    0.000     +0.224     1         -      map fill 0.42, 505.5 um
N30    060191b   sign-off, three, PASS   +0.160    0.000     +0.055     1         -      C1, 175 MHz; +0.696 at 160
CI3    3490bb3   CI rehearsal, PASS      -         -         -          -         -      B0 and whole C1 chain, 1,315 s
CI4    0b11172   CI rehearsal, PASS      -         -         -          -         -      B0 and whole C1 chain, 1,153 s
N41    7504247   C0's flow, final        -         -         -          -         -      C0 rebuilt, DEF md5 2fdc6d37
R10    0b11172   make release, PASS      +0.160    0.000     +0.035     1         0      three layouts, same DEFs, 149 min
CI5    c380086   CI rehearsal, PASS      -         -         -          -         -      C1 proofs, early, shift; 1,150 s
=====  ========  ======================  ========  ========  =========  ========  =====  ==========================

G1 gives the flow's figures at global route for refinement R, hold at the
slow corner. T1 to C2 are the 160 MHz grade: T1 timed the 1.0 layout at
6.25 ns on C1's parasitics (setup only), A1 to A3 are layouts at 6.25 ns
judged by sign-off's timing checks, and C2 is the whole sign-off of A3 at
both grades, whose WNS and hold columns give the 160 MHz figures. A4 to A7
ran on 1c946fc with trial flow changes in the working tree that were not
kept (record C2, section 4). M1 and M2 are the ECO stage on the routed
database, with sign-off's timing checks at 160 MHz after it. Hold at P1 is read before the clock tree and hold repair, with ideal
clocks. F1, F2, C1 and R1 give sign-off's own figures on the extracted layout, hold
at the fast corner. Their overflow is the number of gcell edges over the
adjusted capacity at the end of global routing (one edge, by one track,
which still has free tracks), and their DRC count is that of the kit's
deck. D1 maps, routes and splices a drill patch on B0's kept database,
which no stepping takes. H1 is the flow of release 1.4 on B0's RTL, judged
by sign-off's timing checks at 160 MHz in the ECO stage, hold at the fast
corner. J0 to J3 are placements with and without transform guides, timed
at 6.25 ns with ideal clocks, hold before the clock tree, and their power
is the placed design's at 137.5 MHz. Q1 places B0 (9813508) and each
power change on top of it, C1 to C7 in the RTL, C8 the flow of record H1
(commit 48a6ece, a merge whose subject the record repeats) and C9 the spare
cluster gates, and gives the workload power at 137.5 MHz at placement. U1 to U3 are trial layouts of release 1.4, U1
with a part of sign-off at 137.5 MHz and WNS at that grade. D2 is the
drill on release 1.4's kept layout, with the splice in each routing round.
S5 placed both outlines with the spare rule of release 1.5 (WNS at
6.25 ns with ideal clocks, strip figure). K1 built the compact outline to
global route with the routing buffer in R0 and mirrored, WNS at 160 MHz
with global-route parasitics. W4 and X1 give the 160 MHz figures, hold at
the fast corner, and their overflow is the number of gcell edges over
capacity at the end of global routing. Y1 and Y2 are trials of the
compact outline's stream guides, Y2 judged by sign-off's timing checks at
160 MHz before the ECO stage, and X2 is the compact outline placed again
with them, signed off at both grades without the record, with its
160 MHz figures. X3 is the recorded sign-off of X2's layout at both
grades, with its 160 MHz figures and hold at the fast corner.
N10 to N14 place stepping C1's first layout with C0's stream guides and
four tighter ones, timed at 5.714 ns in ``func`` with ideal clocks, hold
before the clock tree, and their area column gives the worst register
reach of a stream port against C1's limit of 400 um. N15 is N13 taken to
the final layout, with the figures of sign-off's slack check at 175 MHz
that the ECO stage runs.
grades, with its 160 MHz figures and hold at the fast corner. N4 to N9
are stepping C1 on C0's RTL, built to global route at 5.714 ns: WNS and
hold are the flow's figures after global routing and repair at the slow
corner, the overflow the gcell edges over capacity at its end, and N5 to
N8 ran with trial settings in the working tree that were not kept.
J4 counts the hold cells of the final layouts of W4, CS1 and C1's first
layout by unit and traces the transforms' scan stitches. J5 and J6 are
C1's layout to global routing at 5.714 ns, with global-route parasitics,
J5 stitched by location and J6 with the flops of each clock gate stitched
together (not taken).
N40 places C1's baseline (560711c, C0's RTL with C0's placement rules at
5.714 ns) and each change of stepping C1 in a worktree of its own, and gives
the workload power at placement at 137.5, 160 and 175 MHz of each change
against the baseline, of the unit guides against the operand-kind copies
that they need, and of the changes together as landed (9a8329e); the hold
cell branch is also priced at the clock tree stage.
The records
below give the reports behind each line.

2 Records
=========

* ``s1_first_synthesis.rst`` covers S1 and S2.
* ``a1_metal_eco.rst`` covers N1 and N2, stepping A1.
* ``e2_a0_signoff.rst`` covers E0 to E2, stepping A0.
* ``r3_release.rst`` covers R3 and R4, the release runs of version 1.2.
* ``p1_first_placement.rst`` covers P1.
* ``b1_bench_and_mutants.rst`` covers B1 and B2.
* ``f1_first_signoff.rst`` covers F1.
* ``f2_signoff_pass.rst`` covers F2 and F3.
* ``v2_unit_placement.rst`` covers V2.
* ``c1_closure_signoff.rst`` covers C1.
* ``g1_slice_regions.rst`` covers G1.
* ``r1_release.rst`` covers R1, the release run of version 1.0.
* ``t1_baseline_160.rst`` covers T1.
* ``t3_c0_at_175.rst`` covers T3, C0's layout timed at 175 MHz.
* ``ci2_rehearsal.rst`` covers CI2, the CI rehearsal before C1's RTL.
* ``n20_c1_closure.rst`` covers N3 and N20 to N25, stepping C1's layouts at
  5.714 ns.
* ``n30_c1_signoff.rst`` covers N30, stepping C1's sign-off at three grades.
* ``n30_c1_paths.rst`` gives C1's slack by class and worst paths in run N30.
* N41 (no record of its own): ``make STEPPING=c0 final`` in a fresh worktree
  of this release rebuilt C0's final DEF of run CS1 (md5 2fdc6d37...) and
  its netlist.
* ``ci3_rehearsal.rst`` covers CI3 and CI4, the CI rehearsals with C1's whole
  chain.
* ``r10_release.rst`` covers R10, the release run of version 1.7.
* ``ci5_rehearsal.rst`` covers CI5, the CI rehearsal with C1's netlist
  proofs, early sign-off and scan shift.
* ``j4_hold_cells.rst`` covers J4 to J6, the hold cells by unit and the
  transforms' scan stitches.
* ``t2_rtl_changes.rst`` covers the RTL changes of the 160 MHz grade.
* ``c2_closure_160.rst`` covers A1 to A7 and C2.
* ``r2_release.rst`` covers R2, the release run of version 1.1.
* ``a0_eco_stage.rst`` covers M1 and M2, the ECO stage on the routed
  database.
* ``a1_function.rst`` covers A1F, the bench, mutants, coverage and RTL proof
  of stepping A1.
* ``d1_metal_drill.rst`` covers D1, the metal-only means on stepping B0's
  kept database.
* ``w2_b0_signoff.rst`` covers L1, L2, W1 and W2, stepping B0's layouts and
  whole sign-off runs.
* ``w2_power_analysis.rst`` is the power analysis of run W2, written by
  ``scripts/power_analysis.py``.
* ``r5_release.rst`` covers R5, the release run of version 1.3.
* ``h1_selects_and_gates.rst`` covers H1, the swap select drive and the
  clock gate placement of release 1.4.
* ``h2_transform_guides.rst`` covers J0 to J3, the transform guides of
  release 1.4.
* ``u1_power_trials.rst`` covers U1 to U3, the trial layouts of release 1.4.
* ``w3_power_signoff.rst`` covers W3, the recorded sign-off of release 1.4.
* ``w3_power_analysis.rst`` is the power analysis of run W3 against W2.
* ``w3_hold_paths.rst`` names run W3's worst hold paths at the fast corner
  with their clock arrivals and cause, against W2, written from
  ``make hold-paths``.
* ``r6_release.rst`` covers R6 and R7, the release runs of version 1.4.
* ``d2_drill_rounds.rst`` covers D2, the drill's splice on release 1.4's
  layout.
* ``place_power.rst`` covers Q1, the placed power of B0 and of each power
  change of release 1.4 in order, written by ``scripts/place_power_runs.py``.
* ``w4_power_analysis.rst`` is the power analysis of run W4, the strip
  with the channel spare clusters, against W2, written by
  ``scripts/power_analysis.py`` (``make power-analysis``).
* ``x1_compact_power_analysis.rst`` is the power analysis of run X1, the
  compact outline's sign-off at both grades, against W2, written by
  ``scripts/power_analysis.py`` (``make power-analysis OUTLINE=compact``).
* ``c0_power_analysis.rst`` is the power analysis of run CS1, stepping
  C0's sign-off at both grades, held to W2's measure and set against W4
  by group and unit, written by
  ``scripts/power_analysis.py`` (``make power-analysis STEPPING=c0``).

* ``s5_spare_reach.rst`` covers S5, the spare rule of release 1.5 and its
  reach on both outlines.
* ``k1_compact_floorplan.rst`` covers K1, the compact outline's die,
  columns and the routing buffer's orientation.
* ``w4_x1_signoff.rst`` covers W4 and X1, the sign-off of both outlines
  at both grades, with their fast-corner hold paths.
* ``r8_release.rst`` covers R8, the release run of version 1.5.
* ``rc1_port_reach.rst`` covers Y1, Y2 and X2, the stream port reach
  check and the compact outline placed again with its stream guides.
* ``x3_compact_signoff.rst`` covers X3, the recorded sign-off of the
  compact outline placed again, against X1 and X2, with its fast-corner
  hold paths and the project checks on its layout.
* ``x3_compact_power_analysis.rst`` is the power analysis of run X3
  against W2, written by ``scripts/power_analysis.py`` (``make
  power-analysis OUTLINE=compact``).
* ``c5_compact_outline.rst`` covers C5, the compact outline against the
  strip, with the tables of ``c5_outline_compare.rst`` written by
  ``scripts/compare_outlines.py`` (``make outline-compare``).
* ``c0_bench.rst`` covers B3, the benches, coverage and mutants of
  stepping C0 at both grades, with B0's on the same commit.
* ``c0_proof.rst`` covers CP1, stepping C0 proved against B0 at the ports,
  with its planted faults.
* ``r9_release.rst`` covers R9, the release run of version 1.6 with the
  three layouts.
* ``ci1_rehearsal.rst`` covers CI1, the CI rehearsal with B0's and C0's
  chains side by side.
* ``cs1_c0_signoff.rst`` covers CS1, the first layout of stepping C0 and
  its sign-off at both grades, with its placement trials P1 to P3.
* ``n10_c1_port_reach.rst`` covers N10 to N15, stepping C1's stream guides
  against the port reach of 175 MHz, and its drop-in check against C0.
* ``n4_c1_units.rst`` covers N4 to N9, stepping C1's control units guided
  along the data flow, judged at placement and global route.
* ``q2_c1_proof.rst`` covers Q2, stepping C1's copies of the operand-stage
  kind, their synthesis against C0's netlist, and C1 proved against C0 at
  the ports with its planted faults.
* ``e3_c1_bench.rst`` covers E3, the benches, coverage and mutants of
  stepping C1 at its three grades, against C0's.
* ``c1_place_power.rst`` covers N40, the placed power of stepping C1's
  changes at three grades, written by ``scripts/place_power_runs.py``
  (``make STEPPING=c1 place-power-changes``).

``signoff.csv`` holds the figures that runs W4, X3 and CS1 recorded for
each layout and grade, against which every later run is compared.
