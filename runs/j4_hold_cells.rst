.. ==========================================================================
.. j4_hold_cells.rst : hold cells by unit, their cause and a stitch trial
.. ==========================================================================

J4 to J6: hold cells on the transforms' scan stitches
=====================================================

C0's final layout carries 3,681 hold cells against 2,485 on B0's strip,
30,792.2 against 21,197.6 um2 (2.67 against 1.85% of cell area). Run J4
counted them by unit and by the kind of net they sit on, and traced the
scan stitches inside the transforms that hold most of the difference. Run
J5 built C1's layout to global routing as the integration branch stands,
and run J6 built it again with the flops of each clock gate stitched one
after another. J6 was not taken, and C1 keeps the stitching by location.

1 Hold cells by unit
====================

``make hold-cells`` (``scripts/hold_cells.py``) reads a layout's DEF and
follows every cell whose name hold repair gives it (``hold*``, as the
hold-buffer share counts them) through further hold cells and buffers to
the pins it serves. A cell whose pins are all scan data pins (``SCD``, the
lockup latch or a scan-out buffer) is on a scan stitch, one whose pins are
none of them is functional, and one that serves both is shared. Its unit is
that of the pins it serves. J4 ran on the final DEFs of run W4 (B0's strip,
md5 8bdbbd2e), run CS1 (C0, md5 2fdc6d37) and C1's first layout in the
integration build (C0's RTL at 5.714 ns, md5 ed434d1b, built before the
clock-port fanout change 103a394). The table gives scan, functional and
total counts, with shared cells in the total only.

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Unit                      B0                      C0                      C1, first
------------------------  ----------------------  ----------------------  ----------------------
\                         scan    func    total   scan    func    total   scan    func    total
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Analysis transforms       10      0       10      412     0       419     23      0       23
Synthesis transforms      99      0       99      315     0       318     3       0       3
Analysis delay lines      0       841     841     17      829     846     0       609     609
Synthesis delay lines     3       678     686     0       993     993     0       607     610
Multiply array            5       1       7       16      3       19      4       0       6
Routing stage             5       96      102     5       163     169     0       12      12
Stream inputs             4       314     318     4       281     285     6       294     301
Stream outputs            16      0       16      11      0       11      0       2       3
Coefficient memory        0       21      21      9       54      63      0       1       1
Register file, APB        0       329     329     0       414     414     0       296     296
Ports, spares, other      2       54      56      4       140     144     2       0       2
Total                     144     2,334   2,485   793     2,877   3,681   38      1,821   1,866
Area, um2                                 21,198                  30,792                  16,088
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

C0's 1,196 more cells than B0 are 628 in the transforms and 568
functional, most of those into the synthesis delay lines (+307), the
output ports (+90), the register file (+86) and the routing stage (+67).
The hold cell names number in the order of insertion, which splits each
layout's cells between the repair after the tree and the repair at global
routing: B0 2,136 and 349, C0 2,568 and 1,113, C1's first layout 1,671 and
195. Of C0's 727 transform stitch cells, 601 were added at global routing,
against 49 of B0's 109.

2 Cause
=======

The trace compared the scan links inside the transforms, whose launch and
capture flops both lie in a transform (``make stitch-trace`` and ``make
stitch-trace-signoff``, ``scripts/stitch_trace.py``). Each link's hold
path was timed at the fast corner as the repair after the tree saw it
(placement parasitics on the tree stage's database), as the repair at
global routing saw it (global-route parasitics on the same database), and
on sign-off's parasitics on the final netlist. Net skew is the capture
less the launch clock arrival with the reconvergence credit, and the
shared depth counts the tree cells that both clock paths pass from the
port (1 is the root buffer alone). The table gives the links that join two
clock gates, in ns and um.

=====================================  ========  ========  ============
Figure                                 B0        C0        C1, J5
=====================================  ========  ========  ============
Transform scan links                   5,994     5,928     5,942
Links that join two gates              4,259     4,249     4,245
Median link length, um                 12.3      12.4      12.4
Two-gate links, shared depth 1         506       561       59
Two-gate links, shared depth 2         354       921       153
Net skew p99 at global routing         0.087     0.140     0.080
Net skew largest at global routing     0.102     0.180     0.116
Under the 0.1 ns margin at placement   0         1         0
Under the 0.1 ns margin at routing     48        425       17
Under the 0.1 ns margin at sign-off    18        30        -
=====================================  ========  ========  ============

Stitch order and distance are not what differs. In both steppings 71% of
the transform links join two clock gates, because every word of a
transform register spans the whole register (about 300 by 280 um) and the
serpentine runs through bit slices that hold all sixteen words. What
differs is where the two word gates of a link hang in the tree. Clock gate
placement puts each word gate at the centroid of its 32 flops, so the
sixteen gates of a register lie within 24 to 71 um of each other in x.
Where a top branch boundary of the tree passes through that cluster, the
gates split between branches, and many of that register's two-gate links
then cross it. In C0 three registers split at the first level: analysis
transform 0 (10 and 6 gates, 122 cells), analysis transform 1 (7 and 9,
178 cells) and synthesis transform 2 (10 and 6, 112 cells). Of the five
on one first-level branch, synthesis transform 0 and analysis transform 3
(189 and 112 cells) split at the second level, and analysis transform 2
and synthesis transform 3 split there too with 7 and 2 cells, so the skew
between the two branches sets how many links fall under the margin. In B0
three registers split at the first level (synthesis transforms 0, 2 and
3), and these are the three B0 transforms with 24 to 38 stitch cells
each. C1's first layout splits none at the first level.

The branches differ most in the global-route estimate. On the clock path
of analysis transform 0, word 1, the wire from ``clkbuf_1_0_0_clk`` to
``clkbuf_3_3__f_clk`` took 0.059 ns at global routing against 0.041 ns at
placement, and the flop's clock arrived 0.089 ns later than at placement.
Every one of C0's 425 links under the repair margin at global routing has
a shared depth of 1 or 2, and the repair at that stage added 601 cells to
them. Sign-off's extraction puts only 30 of the same links under 0.1 ns,
so most of these cells answer the global-route estimate of the top branch
wires rather than the routed tree. In short, C0's extra transform cells
come from registers whose word gates hang on different top branches, from
the 500 to 550 two-gate links that the stitching by location makes in each
register, and from a global-route skew of up to 0.18 ns between those
branches.

3 Stitch trial
==============

J6 set ``SCAN_GATE_GROUPS=1``, which stitches the flops behind each clock
gate one after another. The serpentine runs over the ungated flops and the
centroids of the gate groups, and each group is walked from the end nearer
to the flop before it. A cheaper order was tried first on C0's placed
flops and gates, off line: the flops of each tile of a serpentine column
(20 um wide, 10 to 80 um tall) sorted by the place of their gate. It left
the links that cross a top branch at 1,396 to 1,720 against 1,665, for 98
to 188 mm of transform link wire against 90.8 mm, since the gates of one
register lie too close together for their place to tell the branch. Gate
groups took that figure to 51, and the wire to 329.5 mm. J5 and J6 ran
``make STEPPING=c1 cts grt`` from the same synthesized netlist, with 3
threads, on commit 560711c with the stitch script of commit 535295f. The
figures are from the tree stage and global routing.

=======================================  =============  ===============
Figure                                   J5, location   J6, gate groups
=======================================  =============  ===============
Hold cells after the tree's repair       1,640          1,640
Hold cells after global routing          1,826          1,832
of these on transform stitches           26             3
of these on every scan stitch            35             5
Hold cell area, um2                      15,763.5       16,019.3
Scan link length, mm                     174.4          486.8
Global-route wire, mm                    4,327.9        4,577.5
Edges over capacity at global routing    1              2
Tree skew from the tree builder, ps      104.2          93.9
Setup WNS at global routing, slow, ns    +0.090         +0.107
Hold WNS at global routing, fast, ns     +0.100         +0.099
=======================================  =============  ===============

Gate groups removed 30 stitch cells, but the functional cells moved by up
to 73 in a unit (register file 263 to 336, routing stage 11 to 44, delay
lines 1,225 to 1,172) as the longer scan nets changed the buffering and
the tree, so the total grew by 6 cells and 256 um2. The scan links grew by
312.4 mm, about 7% of the block's wire, and each of them loads a register
output that toggles in ``func``, so the trial costs power where C1 needs
it. J6's chains passed the floorplan check (8 chains of 1,408 to 1,409
flops), the structural chain check and the scan shift run on its placed
netlist. The setting stays in the flow as a trial, off in every stepping.

C1's layout as built already holds 26 transform stitch cells against C0's
737, 1,826 hold cells against C0's 3,682 at the same stage. That saving
comes from a tree that hangs each register's word gates under one first
level branch, not from a rule, and C1's RTL changes and control-unit moves
can split a register again. A rule at the cause belongs to the tree: the
word gates of one transform register under one buffer, or in one leaf
cluster, so that no top boundary runs between them. It was not tried here.

4 What was run
==============

* J4: ``make hold-cells`` on the three final DEFs, copied from the
  integration build, and ``make hold-cells-fault``, whose copy of C0's DEF
  with the first hold cell's output pin taken off its net failed
  (``hold25342: no output net``), as did a copy cut before ``END NETS``.
* J4: the trace of B0 and C0 at the tree stage ran on copies of their
  integration build's ``4_cts.odb`` through the flow's ``run`` target with
  ``scripts/stitch_stage.tcl``, and at sign-off with
  ``scripts/stitch_clocks.tcl`` on runs W4 and CS1. ``make
  stitch-trace-fault`` fails on paths with no transform link.
* J5 was run twice, before and after the trial setting was committed, and
  both runs wrote the same ``4_cts.def`` (md5 202de5f1) and ``5_1_grt.def``
  (md5 e3d6010c), with a chain order equal to C1's first layout's. ``make
  STEPPING=c1 stitch-trace`` gave J5's column of section 2.
* J6: ``make STEPPING=c1 check-floorplan`` and ``scan-shift`` with its
  placed netlist, both PASS.
* B0's strip and C0 were placed again with commit 535295f from copies of
  their integration build (``make 3_place.odb``, 3 threads). Both placed
  databases equal the integration build's byte for byte (sha1 a039ce80
  and 7292e3b3), and so do their chain orders.

The following was not done or not checked:

* Neither layout was routed, filled or signed off, so the hold cells of
  the ECO stage and sign-off's hold figures of J5 and J6 are unknown.
* B0's and C0's layouts were not routed again, so ``make b0-unchanged``
  was not run. Their placed databases did not change.
* C1 has no sign-off run yet, so section 2 gives no sign-off column for it.
* The per-unit counts attribute a cell to the unit of the pins it serves,
  through buffers alone. A cell that serves a logic cell falls under other
  (23 in B0, 19 in C0).
* No tree-side rule was tried.
