.. ==========================================================================
.. rc1_port_reach.rst : stream port reach and the compact outline placed again
.. ==========================================================================

=====================================================================
Y1, Y2 and X2: stream port reach and the compact outline placed again
=====================================================================

1 Cause
=======

On the compact layout of run X1 the placer took stream 2's output
interface to the middle of the band, beside the east end of the routing
buffer, about 500 um from its pins on the south edge. Nothing held a
stream port to its pin: the port budgets passed at both grades, but the
input wire of ``out2_tready`` was 468 um long and its hold model was 1.1 ps
optimistic at the strong point of the views check. Release 1.5 raised the
reserve of every timing model from 4 to 6 ps instead of placing the
interface at its pins (design review RC1).

2 Check
=======

``scripts/port_reach.py`` measures every bit of every stream port on a
placed or final DEF: the register reach, from the pin to the farthest
register of the port's fan-out or fan-in cone, and the pin wire, from the
pin to the farthest cell on the pin's own net. The specification (section
19.5) sets 1,100 um of register reach from the setup budget of
``out*_tready`` at 160 MHz and 400 um of pin wire from the models' hold at
the fast corner. ``make port-reach``, ``port-reach-final`` and
``port-reach-fault`` run it for the layout that ``OUTLINE`` or ``STEPPING``
names, and CI, ``ci-outline`` and the outline checks of sign-off and
release run it on every layout.

The register reach alone does not find RC1. On the strip of run W4 the
output registers of stream 2 lie up to 765.6 um from their pins, in the
east of slice 2, against 837.1 um on X1, and the setup budget allows about
1,150 um. What X1 has and W4 has not is the long wire between the pin and
its first cell, which the models lump into the pin. The pin wire limit
therefore carries the check's verdict on X1.

The check on the final DEFs (``build/final``, ``build/x1_compact/final``,
``build/compact/final``) gave the following, worst of each stream's input
and output interface, register reach then pin wire, in um.

========  ===============  ===============  ===============
Stream    Strip, W4        Compact, X1      Compact, X2
========  ===============  ===============  ===============
0 in      252.3, 228.2     272.9, 232.6     253.7, 237.8
0 out     326.1, 177.2     432.4, 206.6     344.6, 266.6
1 in      184.0, 86.3      250.3, 213.3     249.4, 203.5
1 out     276.0, 240.6     323.6, 298.7     348.6, 245.3
2 in      191.3, 66.1      283.0, 60.2      276.7, 214.1
2 out     765.6, 380.5     837.1, 565.4     356.8, 260.4
3 in      320.2, 289.1     316.9, 141.2     270.7, 224.2
3 out     426.9, 372.9     516.4, 280.0     349.0, 331.3
Verdict   pass             fail, 33 ports   pass
========  ===============  ===============  ===============

X1's report ends with these lines::

   FAIL  out2_tdata[29]: pin wire to output12781 565.4 um, beyond 400 um
   FAIL  out2_tready: pin wire to input12639 471.4 um, beyond 400 um
   worst register out2_tdata[22] at 837.1 um, worst pin wire out2_tdata[29] at 565.4 um, 33 of 272 ports beyond a limit
   port reach: FAIL

``make port-reach-fault`` moved ``out0_tdata[0]``'s register, and in a
second copy ``in0_tvalid``'s input buffer, to the die corner farthest from
the pin, and both copies failed (3,194.2 and 3,191.6 um on the compact
placement) on the strip and on the compact outline. The check also ran on
a C0 layout of the integration build, copied for reading only: it read the
256x64 macros and C0's netlist, and failed on eight ports, the pin wires of
``out2_tready`` (439.4 um), ``in0_tvalid`` (424.4 um) and six ``out2_tdata``
bits (up to 535.1 um).

3 Fix
=====

The compact outline guides the boundary registers of each stream's output
ports to their pins for global placement, from a table of its own
(``flow/guides_compact.txt``, read by ``flow/stream_guides.tcl``). Each
guide is 200 um wide, centred on the stream's output pins, and reaches
225 um up from the south core edge, about 55 um into the band. It holds the
43 registers of the output ports' cones, found with the timer's fan-in and
fan-out, and is removed after global placement. The strip has no table, and
its placed database is the same bit for bit with these scripts.

Trial Y1 guided all 600 named cells of each ``u_stream_out`` in a region
320 by 330 um. The registers spread over the whole region, and at placement
``out1_tready`` had a pin wire of 528.7 um and the output ports' registers
lay up to 532.0 um from their pins, so the guide was cut down to the port
registers.

Trial Y2, the guides of X2 alone, passed the port reach and routed, but its
final spare count failed::

   FAIL  spare_c30_flop_0: master sg13g2_sdfrbpq_2, placement gives sg13g2_sdfrbpq_1
   FAIL  spare_c33_flop_0: master sg13g2_sdfrbpq_2, placement gives sg13g2_sdfrbpq_1

The guides moved the register and sequencer zones (70 clusters against
X1's 73) and the scan order. The two clusters beside the routing buffer's
keep-out then had scan hops across it (``spare_c30_flop_0`` to a read-data
register of the routing buffer, on the wall's far side), and repair after
the clock tree resized their flops. Holding every spare flop through that repair was first tried
for all outlines, but it changed the strip's final DEF (41d24214...), so
it is set for the compact outline alone (``SPARE_FLOPS_HELD``), and
repair buffers such hops instead.

Run X2 is the compact outline with both changes, built with ``make
OUTLINE=compact final`` at four threads (``THREADS=4 LAYOUT_THREADS=4``).
It was judged at placement and global route before routing.

============================================  ==============  ==============
Figure                                        X1              X2
============================================  ==============  ==============
Global placement HPWL                         2.732 m         2.715 m
Global-route wire                             4.369 m         4.315 m
Overflow of the first routes                  3,553 tracks    2,743 tracks
Edges over adjusted capacity, end of route    2 (2 tracks)    1 (1 track)
Setup WNS at global route, 160 MHz            +0.342 ns       +0.407 ns
Hold WNS at global route, fast corner         +0.099 ns       +0.098 ns
Sign-off timing before the ECO, 160 MHz       +0.344 ns       +0.432 ns
  (setup, hold)                               +0.028 ns       +0.050 ns
``out2_tready`` pin wire                      471.4 um        260.4 um
Worst register reach, any stream port         837.1 um        356.8 um
============================================  ==============  ==============

The remaining edge over its adjusted capacity has free tracks
(``GRT-9010``), as X1's had. At 160 MHz the worst setup path of X2 in
sign-off is an SRAM read, synthesis line 2 to its ``read_data[27]``
register (+0.432 ns), where X1's was a butterfly sum of stream 2's
synthesis transform (+0.344 ns). The ECO stage made no edit on X2.

4 Results
=========

X2's final DEF has md5 0d6461a07f2954413a9e5908f98ddbcd, against X1's
710700097ca07ecfb8fed2d6f249ddb5. It changed because the guides move the
output ports' registers, and with them the rest of the placement, the
spare zones, the scan order, the clock tree and the routes, and because
repair keeps the spare flops' cells. The compact outline's project checks
passed on it, each planted fault failing: ``ci-outline`` (placement,
audit, floorplan check, spares, port reach, place check), ``port-reach-final``,
``figures`` and ``figures-fault``, ``eco`` and ``eco-fault``, and
``audit``.

============================  ====================  ====================
Figure                        X1                    X2
============================  ====================  ====================
Clock skew, slow and fast     0.350, 0.140 ns       0.376, 0.167 ns
Hold buffers                  2.05% of cell area    1.97% of cell area
Utilization (final)           57.00%                56.86%
Spare clusters                73, all free          70, all free
============================  ====================  ====================

Sign-off ran on X2's final layout at both grades, one after the other,
each with four threads and without ``--record`` (``signoff run
signoff/carrier_router_compact.toml -j 4 --out
build/compact/signoff/carrier_router_compact``, then the ``_160``
configuration into ``carrier_router_compact_160``). Each ended::

   SIGNOFF PASS carrier_router_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS carrier_router_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures are sign-off's own, against X1's in ``signoff.csv``.

============================  ==============  ==============  ==============  ==============
Figure                        X1, 137.5 MHz   X2, 137.5 MHz   X1, 160 MHz     X2, 160 MHz
============================  ==============  ==============  ==============  ==============
Setup, slow, func             +1.367 ns       +1.455 ns       +0.344 ns       +0.432 ns
Hold                          +0.028 ns       +0.050 ns       +0.028 ns       +0.050 ns
Workload power (goal)         55.27 mW        54.75 mW        64.26 mW        63.66 mW
                              (57.5)          (57.5)          (66.9)          (66.9)
Routed wire                   3.333 m         3.282 m         same            same
Cell area                     1,146,550 um2   1,142,700 um2   same            same
============================  ==============  ==============  ==============  ==============

``make views OUTLINE=compact`` then wrote and checked X2's views against
these two runs. Both grades passed (68 and 71 checks, +6.4 ps least), and so
did the four other points of driver, edge and load (+3.8 ps least, a
``scan_out`` setup arc at the slowest point). At the strong point the
``out2_tready`` hold arc at the fast corner keeps +7.1 ps of pessimism,
where X1 kept +0.9 ps with the same 6 ps reserve.

5 Strip
=======

The strip's final DEF, built with plain ``make`` at the default threads
(``THREADS=4``, ``LAYOUT_THREADS=8``), alone on the machine, stays run
W4's: 8bdbbd2e4f4f1c0a08c03050eb626565 on commit 0880e97 (the guides,
from the synthesis of this session), and again on commit 1b63978 (the
held spare flops) and on commit 8472db3 (this record), each from a fresh
synthesis in a folder of its own. The
synthesized netlist is the integration build's (md5 8acc0986...). A
rebuild of run X1 at four layout threads gave X1's DEF
(710700097ca07ecfb8fed2d6f249ddb5), which was built at eight.

6 Not run
=========

The following was not run or not done here.

* Sign-off's ``lock`` check was not applicable, because the worktree has
  no lock folder beside it, so the locked files were not compared in
  these two runs. ``--record`` was not used, so ``signoff.csv`` still
  holds X1's figures, and the kit's extra DRC rules did not run on X2's
  GDS.
* The compact outline's power analysis, hold paths, worst-path excerpts,
  outline comparison with the strip, pin order document, pictures,
  integration notes and README figures still describe X1. The metal-only
  drill, spare flops, scan shift, four-state reset and placed
  equivalence checks of the outline checks did not run on X2.
* X2's final DEF was built at four layout threads only. X1 gave the same
  DEF at four and at eight, which was not checked for X2.
* The models' reserve stays 6 ps. With X2 it could go back to 4 ps, which
  needs the views and their check of both outlines again.
* The pin wire limit rests on one measured error (5.1 ps at 468 um on X1)
  scaled by the square of the length. X2's views show no ``out2_tready``
  error at 260 um, and W4's none beyond 2.5 ps at 381 um, which agrees
  with it, but the scaling itself was not measured.
* C0 was not built here. On the C0 layout read from the integration build
  the check fails on eight pin wires, so C0 needs guides of its own (a
  ``flow/guides_c0.txt``), and possibly the held spare flops, which are
  set for the compact outline only.
* On the strip, stream 2's output registers stay up to 766 um from their
  pins. They pass the register reach, but the strip was not placed again,
  since its DEF must stay W4's.
