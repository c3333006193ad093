.. ==========================================================================
.. a1_metal_eco.rst : stepping A1 metal-only layout, runs N1 and N2
.. ==========================================================================

N1, N2: stepping A1 wired from A0's spare cells
===============================================

Stepping A1 changes two registers of the register file (ID reads
0x43485202, FLAGS bit 16 holds COMMIT_APPLIED) on stepping A0's layout
without moving, adding, removing or resizing a cell. Run N1 built it on the
first A0 layout with spare clusters (58 clusters, final DEF md5
384b39dc774d..., copied to ``build/a0``) and the changed RTL of
``eco/rtl.patch``, with ``make a1-map a1-route a1-final a1-equiv`` and
``make a1-paths`` on commit 9eee849. The A1 final DEF has md5
ef5bfb9621c5.... Sign-off ran on both grades with ``--only
slack,electrical,frozen,goals`` (folders ``a1_timing`` and
``a1_160_timing``), and on the 137.5 MHz configuration with ``--only
antenna,routing,equiv`` and ``--only drc,lvs``, the kit's extra rules off as
in A0's configuration.

1 Patch
=======

``eco/netlist.patch`` is written from the RTL difference at the inputs of
``response_data[0]``, ``[1]`` and ``[16]`` and of the new flag. The load of
``response_data`` is a hold multiplexer in A0's netlist, whose select is a
synthesis net, so the patch forms its own load term. On the ID and FLAGS
words no coefficient access can start, so the load there is
``executing | (coefficient_wait & coefficient_done)``, one AOI21 on three
register outputs. With ID selected and loaded, A0 gives bit 0 the value
``~write`` and bit 1 the value 0, and A1 wants them the other way round,
so two multiplexers swap the two D inputs. The table gives the gates by
function.

========  =====  ==============================================
Function  Cells  Use
========  =====  ==============================================
nor2      8      address decode, read term of bit 16
nand2     8      address decode, loads, clear, flag next state
xor2      1      one of address bits 2 and 1
a21oi     1      load on a register word
o21ai     1      flag held unless cleared
mux2      3      D inputs of read data bits 0, 1 and 16
inv       3      load, flag complement, map copy complement
flop      1      COMMIT_APPLIED (``spare_c34_flop_0``)
========  =====  ==============================================

Every tap is a register output or the enable of
``u_routing_stage.u_active_gate``, found by query. The patched layout
netlist is proved equal to the changed RTL by ``make a1-equiv``
(EQUIVALENT in 10 s, scan held off), and A0's netlist against the same
RTL ends as a difference (``make a1-equiv-fault``).

2 Spares
========

``scripts/spare_patch.py`` maps each gate to the nearest free spare of its
function, measured from the centroid of what its nets join, and moves its
inputs off the cluster's tie-low net. All 26 cells came from six clusters
beside the register file. The table gives used and left spares of those
clusters. The other 52 clusters are untouched.

==========  =====  =====  ====  =====  =====  ====  ====  =====  =====
Cluster     nand2  nor2   inv   mux2   a21oi  o21ai xor2  flop   diode
==========  =====  =====  ====  =====  =====  ====  ====  =====  =====
spare_c29   0/2    1/1    0/1   0/1    0/1    0/1   1/0   0/1    0/2
spare_c30   2/0    2/0    0/1   0/1    0/1    0/1   0/1   0/1    0/2
spare_c31   2/0    2/0    0/1   1/0    0/1    0/1   0/1   0/0    0/2
spare_c32   2/0    2/0    1/0   1/0    0/1    1/0   0/1   0/0    0/2
spare_c33   2/0    1/1    1/0   1/0    0/1    0/1   0/1   0/0    0/2
spare_c34   0/2    0/2    1/0   0/1    1/0    0/1   0/1   1/0    0/2
==========  =====  =====  ====  =====  =====  ====  ====  =====  =====

Buffers and delay cells are all left (one of each per cluster). The spare
flops of c31 to c33 count as used because A0's hold repair put a buffer
on their scan output, which the mapping does not accept as a free scan
path, so the flag took the flop of c34. A patch that asks for one xor2
more than the 58 spares fails the mapping (``make a1-map-fault``).

3 Routing
=========

The patch changes 51 nets. A net that lost a pin (the three cut D nets,
the six tie-low nets and the 25 new nets) is routed anew. A net that only
gained loads (the 16 register taps and the flop's Q) keeps its wiring and
is extended, because 7 of these nets run on Metal5 in this A0 layout (14 in
the one before it) and rerouting them
whole below Metal5 would change that mask.

The scratch session reads the patched DEF with every other net, clocks
and ties included, turned into special wiring, so the router can neither
move nor rip it. A first trial on the release 1.1 layout A7 (one net
destroyed and routed alone) routed clean in 3 s. Two behaviours of the
router then set the method, both seen on A7:

* with the top routing layer at Metal4 it routes anew any net that has
  wire above it, so an extended net lost its Metal5 wiring;
* with the top layer at Metal5 it keeps extended nets but draws new wire
  on Metal5 and Via4, and moved one extended net's Metal5 segment to make
  way (``u_register_file.address[2]``).

The route therefore runs with Metal5 as the top layer, guides on Metal2 to
Metal4, and blockages on Via4 and Metal5 over the changed nets' area with
a 0.3 um hole around each Via4 and Metal5 shape of an extended net, and
the extended nets go first and give way last. ``scripts/splice_nets.py``
copies only the changed nets' wiring into the patched DEF, and fails on a
changed cell, changed connections, a Via4 or higher shape that differs
from A0's, or a router violation on a changed net. The table gives the
result.

=====================================  ============================
Item                                   N1
=====================================  ============================
Nets routed anew / extended            34 / 17
Shapes on Via4 and above changed       0
Router violations on changed nets      0
Violations of held wiring with the     24,611, not counted (blockage
blockages                              against fixed wires)
Router time                            4 s global and detailed
Layers with new wiring                 Metal1 to Metal4, Via1 to Via3
=====================================  ============================

The masks that change are Metal1 (via landings on cell pins), Via1,
Metal2, Via2, Metal3, Via3 and Metal4. Via4, Metal5, TopVia1, TopMetal1,
TopVia2, TopMetal2 and every base layer keep A0's masks. The A1 DEF
differs from A0's in these 51 nets only; COMPONENTS, PINS, SPECIALNETS and
BLOCKAGES are identical.

4 Sign-off figures
==================

Sign-off's frozen check compares the A1 DEF with A0's kept DEF. The table
gives its figures and the other checks that ran.

=============================  =====================  =====================
Check                          137.5 MHz              160 MHz
=============================  =====================  =====================
frozen (13 items)              PASS                   PASS
cells added/removed/moved/     0 / 0 / 0 / 0          0 / 0 / 0 / 0
resized
nets_rerouted                  51 (goal at most 51)   51
slack, worst setup at slow     +1.330 ns, PASS        +0.307 ns, PASS
slack, worst hold              +0.055 ns, PASS        +0.055 ns, PASS
electrical                     PASS                   PASS
equiv                          PASS                   not run
antenna                        PASS                   same layout
routing                        PASS                   same layout
drc                            PASS                   same layout
lvs                            PASS                   same layout
=============================  =====================  =====================

check_antennas in the scratch session found no net or pin violation, so
no spare diode was wired. The table gives the slack of the paths into the
four registers that the patch drives (``make a1-paths``), setup at the
slow corner and hold at the fast one, on sign-off's parasitics.

===============================  =========  =========  =========
Endpoint                         Setup      Setup      Hold
                                 137.5 MHz  160 MHz    fast
===============================  =========  =========  =========
``response_data[0]`` D           +1.368     +0.346     +0.421
``response_data[1]`` D           +1.375     +0.352     +0.420
``response_data[16]`` D          +1.864     +0.842     +0.322
``spare_c34_flop_0`` D (flag)    +3.750     +2.727     +0.382
===============================  =========  =========  =========

The worst patch path starts at ``address[1]``, runs through A0's read
multiplexer cone into the old D net of bit 0 and ends through the spare
multiplexer of c31 (6.973 ns arrival at slow, 137.5 MHz).

5 Failed or unchecked
=====================

* N1's start was the first A0 layout of the main build, not a signed-off
  A0 (run N2 rebuilt A1 on the signed-off one). The A0 layout before it had dropped the unread write-data
  registers, so ``data[16]`` was missing. Every stage reruns from a new
  A0 DEF and spare list in ``build/a0``.
* The goals check fails in these partial runs only because the bench
  and outline figures are not measured without those checks; the five
  frozen goals pass.
* Not run on N1: lock, design, bench, coverage, mutants, gatesim, size,
  rtl, structure, crossings, placement, grid, power, ir, clocks, sdc,
  constrained, exceptions and the 160 MHz equiv; all ran in N2. The
  kit's extra rules and the density check ran in neither.
* In N1 the scan shift simulation and the four-state reset run were not
  run on the A1 netlist; they ran in N2.
* A spare flop whose scan output has a hold buffer is not offered, which
  leaves three of the six nearby flops unused.

6 Run N2: A1 on the signed-off A0
=================================

Run N2 rebuilt A1 from the A0 layout of run E2 (after its ECO stage,
kept in ``build/a0``) with the merged make includes, the changed RTL from
``eco/rtl.patch`` in ``build/a1/src``, and ran the whole sign-off of both
A1 configurations with ``--record`` on commit db44f60. The mapping took the
same 26 spares and changed the same 51 nets. Both gave SIGNOFF PASS with 30
checks passed, frozen among them, and rebuilt, levels, faults and record
not applicable.

===============================  ======================  ======================
Figure                           137.5 MHz               160 MHz
===============================  ======================  ======================
frozen                           13 of 13                13 of 13
cells added/removed/moved/       0 / 0 / 0 / 0           0 / 0 / 0 / 0
resized
nets_rerouted (goal at most 51)  51                      51
equiv, rtl                       PASS, PASS              PASS, PASS
Setup, slow                      +1.330 ns               +0.307 ns
Hold, fast / slow                +0.055 / +0.198 ns      +0.055 / +0.198 ns
Bench (patched, 12 runs)         PASS                    PASS
Mutants, all / control           93.3% / 95%             93.3% / 95%
Coverage, lines / branches       100% / 99.1%            100% / 99.1%
Power                            63.8 mW                 74.1 mW
IR drop                          0.051%                  0.060%
DRC, LVS, antenna                PASS                    PASS
===============================  ======================  ======================

The rtl and equiv checks paired the flag ``u_register_file.commit_applied``
of the changed RTL with ``spare_c34_flop_0`` without a setting. Hold at the
fast corner is A0's (+0.055 ns on an SRAM write-data path), so the held
wiring kept every other path as it was. ``make a1-simulations`` passed the
scan shift through all eight chains (A0's order file) and the four-state
reset run with the patched reset bench, whose ID check expects 0x43485202.
``make a1-views`` built A1's views, whose check passed 62 of 62 and 65 of
65 against these runs. A1's abstract equals A0's in size, pins and every
layer from Via4 up (``scripts/lef_compare.py``); Metal3 and Metal4
obstructions differ over the patch. ``make a1-paths`` gives the patch
paths on the 160 MHz run's parasitics.
