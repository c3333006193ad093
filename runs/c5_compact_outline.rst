.. ==========================================================================
.. c5_compact_outline.rst : compact outline against the strip, run C5
.. ==========================================================================

C5: compact outline against the strip
=====================================

Release 1.5 lays out stepping B0's netlist of release 1.4 a second time, in
the compact hub's 2:1 slot. The die is 2,437.92 by 1,232.28 um, against the
strip's 3,457.92 by 884.52 um. The north edge keeps the four analysis lines
and the coefficient memory, the south edge keeps the four synthesis lines,
and the routing buffer stands in the middle of the logic band, mirrored,
with its pins facing north (record K1). Only Metal4 and Metal5 cross it.
The logic band is 892 um tall against the strip's 526 um, so the long wires
of the strip become shorter east to west and longer north to south.

This record compares the two layouts at both grades: the strip of run W4
and the compact outline of run X1, both built and signed off on commit
32c19a5 with the same netlist, flow settings and spare rule. The causes
below were read from the tables that ``c5_outline_compare.rst`` held for
X1 (commit b000fa1), the placement pictures and the worst paths. That file
is written by ``make outline-compare`` and committed as generated, and it
now holds the strip of W4 against the compact outline of run X3, which
was placed again with its stream guides (record of Y1, Y2 and X2).
Section 2 keeps X1's figures, and section 5 sets X3's beside them.

1 Method
========

The comparison is written by ``make outline-compare``, which runs
``scripts/compare_outlines.py`` on the strip in ``build`` and the compact
layout in ``build/compact``, each with its final files, the stock flow's
logs and reports, and its sign-off runs of both grades. The script reads
the following inputs of each layout:

* the final DEF, for the routed wire of every layer and for the long nets
  by unit pair of the long nets script (half-perimeter over 500 um);
* the clock group report of the final database, for tree buffers, clock
  gates, load and clock wire by layer, made from the database where the
  layout has none;
* the log of the global-route stage and the first and last congestion
  reports that it wrote, for usage and overflow by layer and the gcells
  over capacity;
* sign-off's instance power of each run, grouped and attributed to units
  by the power analysis script;
* sign-off's timing facts of each run in func and shift mode at the slow
  and fast corners, for the worst setup and hold slack of every path class
  of the endpoint classes script.

Each sign-off run must list its own layout's DEF among its inputs. A
missing file, a missing section or a line that the script does not read
fails the comparison, and no record is written. ``make
outline-compare-fault`` gives the script a compact folder without its
global-route log and one with the log emptied, and both must fail.

2 Comparison
============

The main figures of the two layouts are the following.

===========================================  ====================  ====================
Figure                                       Strip (W4)            Compact (X1)
===========================================  ====================  ====================
Routed wire                                  3,446.7 mm            3,332.6 mm
Metal3 and Metal5 (horizontal)               2,017.6 mm            1,723.6 mm
Metal2 and Metal4 (vertical)                 1,429.1 mm            1,609.1 mm
Ungated clk tree buffers                     296                   346
clk load                                     45,190 fF             46,938 fF
Clock network power, 137.5 and 160 MHz       10.76 and 12.50 mW    11.47 and 13.32 mW
Workload power, 137.5 and 160 MHz            55.13 and 64.10 mW    55.27 and 64.26 mW
Setup, slow corner, func, 137.5 and 160 MHz  +1.456 and +0.433 ns  +1.367 and +0.344 ns
Hold, fast corner                            +0.035 ns             +0.028 ns
Overflow of the first global routes          1,716 tracks          3,553 tracks
Gcell edges over capacity at the end         0                     1 (1 track)
Nets over 500 um                             911, 583.1 mm         643, 405.9 mm
===========================================  ====================  ====================

Wire. The compact outline routes 3.3% less wire. Its horizontal layers
carry 14.6% less and its vertical layers 12.6% more, because the band is
taller and the columns narrower, so that the transforms, lanes and delay
lines sit closer east to west and farther apart north to south. The nets
over 500 um fall by 29%, most of them within the synthesis transforms,
the lanes and the analysis transforms, whose cells spread less far along
the narrower band.

Clock. The tree has 50 more ungated buffers and 3.9% more load for the
same registers, with its wire within 0.3% of the strip's. The extra
buffers and load were not traced to a place in the tree. The clock
network draws 0.70 and 0.82 mW more, and the
combinational logic 0.51 and 0.59 mW less, for shorter data wires. The
total is 0.14 and 0.16 mW over the strip's and stays under both power
goals (57.5 and 66.9 mW).

Timing. The worst setup path of the strip is an analysis line's read path,
and that of the compact outline a butterfly sum in the synthesis transform
of stream 2 (``turn[0]`` to ``final_im[17]``, +0.344 ns at 160 MHz). The
placer puts the synthesis transforms north of the routing buffer and the
analysis transforms south of it, opposite the lines that they read and
write, as it did in the strip (design review Z2). Lane, crossbar and
sequencer paths gain 0.2 to 0.4 ns from the shorter east-west spans. The
worst fast-corner hold paths of both layouts are SRAM inputs with short
data paths against the macro's hold time (section 2 of the run record of
W4 and X1).

Congestion. The compact outline starts its global route from twice the
strip's overflow and ends with one vertical gcell edge over capacity by one
track at (849.6, 432.0) um, in the channel below the west end of the
routing buffer's wall, where the nets that pass the wall turn north. Its
Metal2 usage is 38.6% against 34.9%. Detailed routing and sign-off found
no violation in either layout.

Stream 2's output interface. In the compact outline the placer puts
stream 2's output unit in the middle of the band, beside the east end of
the routing buffer, about 500 um from its pins on the south edge (the pair
"stream out, ports" with 26 long nets). The port budgets hold at both
grades, but ``out2_tready``'s input wire is 468 um long, and the views
check found that port's hold model 1.1 ps optimistic at its strongest
driver point with the models' reserve of release 1.4. The reserve is now
6 ps (section 9 of the compact integration notes).

3 Generator check
=================

Before the compact layout existed, the script was run with both labels on one folder holding run R7's final
files, flow logs and reports and its two sign-off runs, and a clock group
report made from R7's final database. Every row of every table came out
with no difference. The strip's power_mw, power by group and by unit, worst
setup and hold slack and clk wire by layer equal those of run W3's records,
and its wire by layer equals sign-off's own figures. The two planted faults
failed as expected. The run took about 45 s on four cores.

4 Not checked
=============

The comparison leaves the following unchecked:

* The congestion figures are those of the global-route stage of the base
  flow, before detailed routing and the ECO stage.
* The long nets are measured by half-perimeter on the final placement, not
  by their routed wire.
* Power rests on sign-off's pricing of the SRAM clock pins, which is about
  13% low for the macros. The power analysis record gives the figure with
  the macros priced from their accesses.
* A clock group report is taken as that of its layout when it is newer
  than the final DEF. Its database is not compared with the DEF.

5 Run X3
========

Run X3 is the recorded sign-off of the compact outline placed again for
design review RC1, on the final DEF with md5 0d6461a0... (run X2's). The
comparison was written again with the strip of W4 and X3's two sign-off
runs, and its two planted faults failed again. The main figures of
section 2 are the following, with X1's beside them.

===========================================  ====================  ====================  ====================
Figure                                       Strip (W4)            Compact (X1)          Compact (X3)
===========================================  ====================  ====================  ====================
Routed wire                                  3,446.7 mm            3,332.6 mm            3,281.7 mm
Metal3 and Metal5 (horizontal)               2,017.6 mm            1,723.6 mm            1,731.5 mm
Metal2 and Metal4 (vertical)                 1,429.1 mm            1,609.1 mm            1,550.2 mm
Ungated clk tree buffers                     296                   346                   357
clk load                                     45,190 fF             46,938 fF             47,432 fF
Clock network power, 137.5 and 160 MHz       10.76 and 12.50 mW    11.47 and 13.32 mW    11.13 and 12.93 mW
Workload power, 137.5 and 160 MHz            55.13 and 64.10 mW    55.27 and 64.26 mW    54.75 and 63.66 mW
Setup, slow corner, func, 137.5 and 160 MHz  +1.456 and +0.433 ns  +1.367 and +0.344 ns  +1.455 and +0.432 ns
Hold, fast corner                            +0.035 ns             +0.028 ns             +0.050 ns
Overflow of the first global routes          1,716 tracks          3,553 tracks          2,743 tracks
Gcell edges over capacity at the end         0                     1 (1 track)           1 (1 track)
Nets over 500 um                             911, 583.1 mm         643, 405.9 mm         565, 364.3 mm
===========================================  ====================  ====================  ====================

With the output interfaces at their pins, the compact outline routes 4.8%
less wire than the strip, against 3.3% for X1, and the Metal4 wire falls
from 833.6 to 783.5 mm. The pair "stream out, ports" (26 long nets in X1)
no longer appears among the long nets. A pair "stream out, analysis
transform" with 25 nets and 15.1 mm now does. No net of the final DEF
joins a ``u_stream_out`` cell to an analysis transform cell directly, so
these nets count under stream out by the cone rule of their driver, and
they were not traced further.

The worst setup path at both grades is now an SRAM read of synthesis
line 2 (``A_DOUT[27]`` to ``read_data[27]``, +0.432 ns at 160 MHz), within
1 ps of the strip's worst, where X1's was a butterfly sum. The butterfly
sums of X3 have +0.509 ns at 160 MHz. The clock network draws 0.37 and
0.43 mW more than the strip's, with 61 more ungated buffers and 5.0% more
load, and the total is 0.38 and 0.44 mW under the strip's. The one gcell
edge left over its adjusted capacity after global routing is a horizontal
one at (1843.2, 792.0) um, in the band north-east of the routing
buffer, where X1's lay below the west end of the wall.
