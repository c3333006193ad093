.. ==========================================================================
.. c5_compact_outline.rst : compact outline against the strip, run C5
.. ==========================================================================

C5: compact outline against the strip
=====================================

Release 1.5 lays out stepping B0's netlist of release 1.4 a second time, in
the compact hub's 2:1 slot. The die is about 2,438 by 1,232 um, against the
strip's 3,457.92 by 884.52 um. The north edge keeps the four analysis lines
and the coefficient memory, the south edge keeps the four synthesis lines,
and the routing buffer stands in the middle of the logic band in R0 with its
pins facing south. Only Metal4 and Metal5 cross it. The logic band is about
892 um tall against the strip's 526 um, so the long wires of the strip
(coefficient broadcast, routing-buffer writes and reads, sequencer selects)
become shorter east to west and longer north to south.

This record compares the two layouts at both grades. The strip is release
1.4's layout of run R7, whose final DEF is that of run W3. The compact
layout has not been built yet, so the record holds none of its figures.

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

This section will hold the tables of ``make outline-compare`` on the
compact layout's sign-off runs, with the cause of each difference that
decides something.

3 Generator check
=================

The script was run with both labels on one folder holding run R7's final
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
