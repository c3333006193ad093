.. ==========================================================================
.. h1_selects_and_gates.rst : swap select drive and clock gate placement
.. ==========================================================================

H1: swap select drive in the base flow, clock gates beside their registers
==========================================================================

Run H1 is the flow of release 1.4 on B0's RTL (commit 9813508), with two
changes to the layout scripts. The butterflies' swap selects are given
their drive from their load before detailed routing, in place of the ECO
stage's standing edit, and every clock gate is placed at the centroid of
its registers after global placement. H1 ran ``make final``, then ``make
selects clock-group clock-group-fault``, with 4 placement and 8 layout
threads on commit 9a2b760 and the make targets of the commit after it.
Its ``build`` pointed at a fresh folder of its own. An earlier build of
the same scripts gave the same final DEF (md5 4f5c1153...). Run W2 is the
reference. Slack and slew in
sections 1 and 2 are the flow's own timing at the slow corner, ``func``
constraints at 6.25 ns, from ``make selects``.

1 Swap selects
==============

``turn[0]`` of each butterfly selects the swap of all 32 sum multiplexer
inputs and starts the butterfly's worst add paths (run C2). The ECO stage
sized every drive-1 driver of the ``turn[0]`` net and of the buffer nets
behind it one drive up, whether or not the net failed. It followed buffers
but not inverters, so most of each tree was left alone.

The base flow now walks each select tree through its buffers and
inverters and gives every driver the smallest drive of its function whose
output slew at the net's load is 0.2 ns or less (``flow/select_drive.tcl``).
A drive chosen by repair is never made smaller, and a sizing that takes
hold below the flow's 0.1 ns margin is undone. The 0.2 ns target is
a little above the 0.177 ns that the ECO's edit left on the select nets
of A0 (run M2).

The first trial sized the trees after the clock tree's repair. Repair at
global routing then resized and buffered them again, and at the final
stage 21 of their buffers and inverters were back at drive 1, with slews
up to 0.339 ns (that build was not kept). The sizing therefore runs in ``flow/post_global_route.tcl``, after that
repair and before detailed routing, on global-route parasitics, with
incremental legalization and global routing of the touched cells. In H1
it resized 25 of 55 drivers (18 ``inv_1`` and 5 ``buf_1`` to drive 2, two
``turn[0]`` registers from ``sdfrbpq_1`` to ``sdfrbpq_2``), and none was
undone for hold.

The table gives the worst slew on each select tree in ns, after the clock
tree's repair (tree), at the end of global routing (route) and on the
final layout's parasitics (final). At the tree the flows are alike, since
neither has sized the selects yet. W2's final figure is after its ECO.

===========  ==========  ==========  ==========  ==========  ==========  ==========
Butterfly    Tree W2     Tree H1     Route W2    Route H1    Final W2    Final H1
===========  ==========  ==========  ==========  ==========  ==========  ==========
analysis 0   0.330       0.316       0.328       0.170       0.327       0.175
analysis 1   0.293       0.339       0.295       0.172       0.300       0.175
analysis 2   0.265       0.260       0.264       0.148       0.262       0.151
analysis 3   0.310       0.309       0.310       0.188       0.308       0.188
synthesis 0  0.325       0.295       0.312       0.164       0.304       0.164
synthesis 1  0.288       0.234       0.288       0.165       0.293       0.165
synthesis 2  0.333       0.301       0.292       0.172       0.289       0.171
synthesis 3  0.298       0.289       0.298       0.169       0.294       0.167
===========  ==========  ==========  ==========  ==========  ==========  ==========

The next table gives the worst setup slack in ns of each butterfly's add
paths (the 72 D pins of the last sum place and the output register) at the
same stages.

===========  ==========  ==========  ==========  ==========  ==========  ==========
Butterfly    Tree W2     Tree H1     Route W2    Route H1    Final W2    Final H1
===========  ==========  ==========  ==========  ==========  ==========  ==========
analysis 0   +0.571      +0.703      +0.617      +0.521      +0.634      +0.553
analysis 1   +0.514      +0.617      +0.435      +0.478      +0.518      +0.594
analysis 2   +0.669      +0.739      +0.653      +0.758      +0.671      +0.768
analysis 3   +0.628      +0.644      +0.710      +0.534      +0.764      +0.609
synthesis 0  +0.543      +0.690      +0.592      +0.908      +0.675      +0.909
synthesis 1  +0.647      +0.760      +0.651      +0.749      +0.659      +0.762
synthesis 2  +0.678      +0.776      +0.661      +0.784      +0.730      +0.824
synthesis 3  +0.730      +0.767      +0.609      +0.708      +0.713      +0.801
===========  ==========  ==========  ==========  ==========  ==========  ==========

The selects end at 0.151 to 0.188 ns against 0.262 to 0.327 ns, with 6
buffers and inverters of drive 1 left in the trees against 34. The add
paths end at +0.518 ns at worst in W2 and +0.553 ns in H1. Two butterflies
lost slack at the final stage. The worst add path of analysis 0 starts at
``turn[0]`` in both runs and lost 81 ps. That of analysis 3 lost 155 ps,
but in H1 it starts at ``held_index[0]``, which selects the sum's base,
through two ``sg13g2_buf_1`` that repair put in, while the worst path
through its ``turn[0]`` gained 145 ps (+0.909 against +0.764 ns). The
placement of H1 differs from W2's (clock gates moved, section 2), so the
trees do not hold the same cells, and the loss was not analysed further.

2 Clock gates and the clock group
=================================

Run W2 left the 281 clock gates a median 144 um (at most 255 um) from the
centroid of the cells that they drive, because global placement gives
their outputs little pull. The tree builder then gave 34 gates a buffer of
their own on the ungated side. ``flow/clock_gate_place.tcl`` now moves each
gate to the centroid of its sinks after global placement, and
legalization leaves it a median 9.9 um (at most 20.6 um) from there in H1.
After the tree, ``flow/clock_gate_check.tcl`` walks ``clk``, removes every
ungated buffer whose only sink below is one gate, so that the gate takes
its clock from that buffer's driver before repair, and stops the flow if
such a cell is left. H1 ran the first form of the check, which only
stopped the flow, and on B0's netlist there was nothing to remove. The
removal came with the trial of section 4. ``scripts/clock_group.tcl``
reports the tree by side. It fails on the same rule, and ``make
clock-group-fault`` plants a buffer ahead of one gate in a copy of the tree
and sees the report fail:

.. code-block:: text

   FAIL  1 ungated tree cells serve one clock gate alone
     planted_gate_buffer25595 -> g_stream\[0\].u_stream_out.g_word\[0\].u_word_gate.u_cell

The table gives the clock group of ``clk`` on each final layout. Loads are
the input pin capacitance of what each cell drives, from the slow Liberty,
and wire is the routed centre-line length.

=========================================  ============  ============
Figure                                     W2            H1
=========================================  ============  ============
Ungated tree buffers                       644           464
Load of ungated buffers, fF                11,104.6      10,975.4
Buffers serving one gate alone             34            0
Gated tree buffers                         1,484         1,490
Load of gated buffers, fF                  32,571.4      32,509.7
Load of the 281 gates, fF                  1,808.9       1,760.2
All tree cells, load with the root, fF     2,409, 45,501 2,235, 45,262
Wire on Metal2, um                         43,658        42,209
Wire on Metal3, um                         41,642        41,697
Wire on Metal4, um                         126,246       129,303
Wire on Metal5, um                         143,255       142,349
Wire, ungated and gated, um                95,411 and    97,223 and
                                           259,390       258,336
Skew at the registers, slow and fast, ns   0.187, 0.080  0.252, 0.095
=========================================  ============  ============

The tree lost 180 ungated buffers (28%), but their load fell by 1.2% only,
since the buffers removed each drove a single gate pin. The wire is
unchanged within 0.2%. The skew, from ``scripts/clock_skew.tcl`` on each
final layout and its parasitics, grew by 65 ps at the slow corner, between
an output stream register (earliest) and a routed word register of the
routing stage (latest), well within the 0.6 ns limit. Its cause was not
analysed. On the gated side, each of the 64 map gates drives
its 6 registers through one buffer of its own, and the gates of 32
registers drive them through 5 buffers (93 gates) or 6 (63 gates). That
buffering is the tree builder's, and the flow does not change it.

3 Sign-off timing and the ECO stage
===================================

The ECO stage asked sign-off (``--only slack,electrical``, 160 MHz grade)
about H1's routed layout. Both checks passed, so the stage resized and
added nothing and routed no net again. The table compares the runs.

=====================================  ================  ================
Figure, 160 MHz                        W2, before ECO    H1
=====================================  ================  ================
Setup, slow, ``func``                  +0.3405 ns        +0.3859 ns
Hold, fast                             +0.0363 ns        +0.0432 ns
Slew, load, fanout                     0 pins over       0 pins over
ECO edits                              9 resized, 1      none
                                       added
=====================================  ================  ================

H1's worst setup path is an SRAM read (``u_analysis_line0`` ``A_DOUT[25]``),
and its worst slew 0.792 ns against the 1.0 ns limit.

4 Trial on the release 1.4 RTL
==============================

The RTL changes of release 1.4 (six commits up to 89fa0f9, gates on the
stream inputs, SRAM requests and read data, transform read ports, output
registers and register file) were merged into commit 9a2b760 in a scratch
checkout, and the base flow ran to its final stage with ``make finish``
and ``make clock-group``, with ``build`` pointed at a folder of its own.
The constraints were
B0's. The netlist has 337 clock gates. The first run stopped after the
tree, on one ungated buffer that served the routing stage's active map
gate (384 registers) alone. That buffer is now removed by the check
(commit 5d372bf), and the second run went on to the final layout. The
select sizing resized 25 of 49 drivers. At global routing the flow timed
setup at +0.406 ns and hold at +0.098 ns (fast corner), against +0.384 and
+0.098 ns in H1.

A second trial merged the spare clusters' own clock gates (commits 983bf4f
and 5952507, one gate per cluster) on top, and ran the flow to
global routing (``trial14s``, on commit 63a052b). It had 393 gates, and the
tree gave 18 of them an ungated buffer of their own: the product gates of
seven lanes, the sum gates of six butterflies, the routing buffer's write
gate, three transform word gates and the register file's capture gate. The
check removed all 18 and found none left. Repair at the tree ended at
-0.814 ns of setup in the flow's own timing, and repair at global routing
reached +0.387 ns with hold at +0.099 ns. The project's skew script failed
on that layout, because it finds no clock arrival at the spare flops
behind their gates, whose enable is tied low:

.. code-block:: text

   FAIL  clk: no rising arrival at spare_c00_flop_0/CLK

So the cost of the 18 earlier gate clocks to the skew is not known.

The table gives the clock group of the first trial's final layout beside
W2's. It holds the RTL change and the flow change together, and it is no
release layout.

=========================================  ============  ============
Figure                                     W2            Trial
=========================================  ============  ============
Clock gates                                281           337
Leaf pins, ungated and behind gates        2,372, 8,824  894, 10,364
Ungated tree buffers, load fF              644, 11,105   252, 5,999
Gated tree buffers, load fF                1,484, 32,571 1,753, 36,963
Load of the gates, fF                      1,809         1,989
All tree cells, load with the root, fF     2,409, 45,501 2,342, 44,967
Buffers serving one gate alone             34            0
Clock wire, all layers, mm                 354.8         372.6
=========================================  ============  ============

5 Not run
=========

* No whole sign-off ran on H1, and the 137.5 MHz grade was not timed.
  Sign-off's check after the ECO (``make eco``) was not run, since the
  stage made no edit.
* No power was measured on H1 or on the trial. The clock group gives
  loads and wire only.
* The trial is not the release 1.4 layout: it has B0's constraints, no
  ECO stage and no sign-off. The clock group of the release layout is
  still to be taken with ``make clock-group``.
* The equivalence, scan shift and four-state runs were not repeated on
  H1's netlists or the trial's.
