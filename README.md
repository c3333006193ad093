# Carrier channelizing router

`carrier_router` is the carrier channelizing router of a public-safety DAS hub
chip. It splits four wideband AXI4-Stream inputs into 16 channels each with a
2x oversampled polyphase analysis bank and a 16-point FFT, moves the 64
carrier slots by an APB-written map, and rebuilds four wideband outputs with
an inverse FFT and a polyphase synthesis bank. Eight 16x16 multiply-accumulate
lanes run a fixed 320-cycle frame schedule. The block is one flat level in
IHP SG13G2, on the fab's approved cell list, with ten SRAM macros. One die
serves two speed grades: `clk` at 137.5 MHz (7.2727 ns) and at 160 MHz
(6.25 ns).

The block has three steppings in four layouts. Stepping B0 is the mission's
block in its strip (3457.92 x 884.52 um), the main layout and its hand-off,
and in the compact hub's 2:1 outline (2437.92 x 1232.28 um), which lays out
the same synthesized netlist. Stepping C0 is the cost-down derivative of
release 1.6: B0's function, ports, register map, ID, bench and grades, with
the eight delay lines packed two streams to a 256x64 macro and the routing
buffer on one single-port macro, six macros in all, in its own 4:1 strip
(3356.16 x 858.06 um). Stepping C1 is C0's successor for the hub's
wideband variant and the released derivative of release 1.7. It keeps C0's
function, ports, register map, ID and bench, and it is a drop-in for C0:
C0's die, pin coordinates and TopMetal1 straps exactly. Its one layout is
built at 5.714 ns and signed off at three grades, 137.5, 160 and 175 MHz.
Each multiply slice holds its own copy of the sequencer's operand-stage
kind register, and the control units are placed along the data flow.
`make` builds B0's strip, `make OUTLINE=compact` the compact outline under
`build/compact`, `make STEPPING=c1` stepping C1 under `build/c1` and `make
STEPPING=c0` stepping C0 under `build/c0`, each from its own design
description.

![Routed strip of stepping B0, run W4](doc/layout.png)

The picture shows the routed strip of B0 (run W4) with the supply and
signal wiring hidden: analysis lines and the coefficient memory along the
north edge, synthesis lines and the routing buffer along the south edge,
and the clock tree over the cell rows between them. The placement picture
below, from the same layout, colours the units, the 78 spare clusters and
the 304 SRAM read-data registers, and marks each transform's centre.

![Placement of the strip by unit, with spares and read-data registers, run W4](doc/placement.png)

The compact outline keeps the analysis lines and the coefficient memory on
the north edge and the synthesis lines on the south edge. The routing
buffer is centred in the logic band, mirrored so that its pins face north,
and with its keep-out it is a wall that only Metal4 and Metal5 cross. Each
stream's output interface is guided to its pins (run X3).

![Routed compact outline, run X3](doc/layout_compact.png)

![Placement of the compact outline by unit, with the routing buffer's keep-out, spares and read-data registers, run X3](doc/placement_compact.png)

Stepping C0 holds the two analysis pairs and the coefficient memory on the
north edge and the two synthesis pairs and the single-port routing buffer
on the south edge. Each stream's pins sit in the channel beside its own
half of its pair, and every stream's boundary registers are guided to
them.

![Routed layout of stepping C0, run CS1](doc/layout_c0.png)

![Placement of stepping C0 by unit, with spares and read-data registers, run CS1](doc/placement_c0.png)

Stepping C1 keeps C0's macros, pins and straps. The routing map sits beside
the routing buffer, the frame sequencer at the middle of the strip, each
slice holds its two lanes and its own operand-kind copy, and the register
file and APB slave stay at the west edge by the APB pins.

![Routed layout of stepping C1, run N30](doc/layout_c1.png)

![Placement of stepping C1 by unit, with spares and read-data registers, run N30](doc/placement_c1.png)

## Status

Release 1.7 adds stepping C1 and releases it in C0's place, beside B0's
two layouts, which are release 1.6's (DEFs of runs W4 and X3). All three
layouts are **signed off**. Run N30 signed off C1's layout at 137.5, 160
and 175 MHz within the goals of its limits, release run R10 passed all
seven configurations under the release bars ([record](runs/r10_release.rst)),
and C1 passes the drop-in check against C0's footprint, so
`make release` builds C1 (`DERIVATIVE=c1`). C0 stays buildable and
runnable with `make STEPPING=c0`, which rebuilt run CS1's final DEF on
commit 7504247 (run N41), and `make release DERIVATIVE=c0` would release it in
C1's place. The figures name the run in
[runs/](runs/README.rst) and its commit; where grades share a figure it is
given once. B0's and C0's figures are those of release 1.6.

| Target | Limit | B0 strip, 137.5 MHz | B0 strip, 160 MHz | Compact, 137.5 MHz | Compact, 160 MHz | C0, 137.5 MHz | C0, 160 MHz |
|---|---|---|---|---|---|---|---|
| Run, commit | | W4 (32c19a5) | W4 | X3 (50e7c0d) | X3 | CS1 (e9e1183) | CS1 |
| Die outline | strip 3457.92 x 884.52 um; compact 2,400 to 2,460 by 1,200 to 1,245 um, at most 3,024,000 um2; C0 3,340 to 3,380 by 852 to 866 um, at most 2,920,000 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same | 2437.92 x 1232.28 um, 3,004,206 um2 | same | 3356.16 x 858.06 um, 2,879,787 um2 | same |
| Workload power | B0 at most 57.5 and 66.9 mW; C0 at most 55.5 and 64.5 mW | 55.13 mW | 64.10 mW | 54.75 mW | 63.66 mW | 55.13 mW | 64.10 mW |
| Standard cell area | C0 at most 1,155,000 um2 | 1,143,745 um2 | same | 1,142,671 um2 | same | 1,151,509 um2 | same |
| Power budget for the chip, macros from their accesses | none | 63.87 mW | 74.26 mW | 63.49 mW | 73.82 mW | 63.24 mW | 73.53 mW |
| Sample period per stream, latency | at most 40 and 700 cycles | 40, 529 | same | 40, 529 | same | 40, 529 | same |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.456 ns | +0.433 ns | +1.455 ns | +0.432 ns | +1.354 ns | +0.331 ns |
| Setup, shift | no negative slack | +19.276 ns | same | +19.345 ns | same | +19.209 ns | same |
| Hold, slow and fast, 50 ps | no negative slack | +0.225 ns slow, +0.035 ns fast | same | +0.245 ns slow, +0.050 ns fast | same | +0.218 ns slow, +0.046 ns fast | same |
| Transition | 1.0 ns on every net | no pin over its limit | same | no pin over its limit | same | no pin over its limit | same |
| Core clock skew | 0.6 ns | 0.307 ns (sign-off); 0.288 slow, 0.126 fast (own) | same | 0.393 ns (sign-off); 0.376 slow, 0.167 fast (own) | same | 0.275 ns (sign-off); 0.227 slow, 0.094 fast (own) | same |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.23 to 0.45 ns | same | 0.11 to 0.38 ns | same | 0.11 to 0.36 ns | same |
| Read-data register to its data pin | within 75 um | 50.5 um at most | same | 50.5 um at most | same | 49.8 um at most | same |
| Stream port reach | register 1,100 um, pin wire 400 um | 766 um, 381 um | same | 357 um, 331 um | same | 437 um, 302 um | same |
| Starting utilization | 52% | 51.29% (56.16% final) | same | 51.97% (56.86% final) | same | 51.90% (57.48% final) | same |
| Spare cells | about 2% of the cells, each logic cell within 250 um of a cluster | 1,326 in 78 clusters, all free, 225.8 um at most | same | 1,190 in 70 clusters, all free, 245.7 um at most | same | 1,258 in 74 clusters, all free, 233.6 um at most | same |
| Static IR drop | 3% per rail | 0.057% | 0.066% | 0.057% | 0.066% | 0.088% | 0.103% |
| Hold buffers | under 8% of cell area | 1.85% | same | 1.97% | same | 2.67% | same |
| Cells outside the approved list | zero in every netlist | zero | same | zero | same | zero | same |
| Clock gate enables | timed in func and shift | 411 of 411 | same | 403 of 403 | same | 395 of 395 | same |
| DRC and LVS | clean | 0 markers, LVS clean | same | 0 markers, LVS clean | same | 0 markers, LVS clean | same |
| Size | about 33,000 cells | 38,948 cells at synthesis | same | same netlist | same | 38,829 cells at synthesis | same |
| Mutants caught | 85% and 70% | 96.7% and 95% | same bench | 96.7% and 95% | same bench | 93.3% and 90% | same bench |
| Line and branch coverage | 90% | 100% and 99.1% | same bench | 100% and 99.1% | same bench | 100% and 99.1% | same bench |

The DRC row counts the main deck in each run and the kit's extra rules in
the release run's own configuration for each layout (record R9).

Stepping C1's figures at its three grades are the following ([record
N30](runs/n30_c1_signoff.rst)).

| Target | Limit | C1, 137.5 MHz | C1, 160 MHz | C1, 175 MHz |
|---|---|---|---|---|
| Run, commit | | N30 (layout 060191b) | N30 | N30 |
| Die outline | C0's die, 3,356.0 to 3,356.4 by 857.9 to 858.2 um, at most 2,880,000 um2; C0's pins and TopMetal1 straps | 3356.16 x 858.06 um, 2,879,787 um2; drop-in check 0 differences | same | same |
| Workload power | at most 55.5, 64.5 and 70.6 mW | 54.84 mW | 63.77 mW | 69.72 mW |
| Standard cell area | at most 1,170,000 um2 | 1,141,339 um2 | same | same |
| Sample period per stream, latency | at most 40 and 700 cycles | 40, 529 | same | same |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.719 ns | +0.696 ns | +0.160 ns |
| Setup, shift | no negative slack | +19.303 ns | same | same |
| Hold, slow and fast, 50 ps | no negative slack | +0.189 ns slow, +0.055 ns fast | same | same |
| Transition | 1.0 ns on every net | no pin over its limit | same | same |
| Core clock skew | 0.6 ns | 0.324 ns (sign-off); 0.304 slow, 0.137 fast (own) | same | same |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.50 to 0.56 ns | same | same |
| Read-data register to its data pin | within 75 um | 49.8 um at most | same | same |
| Stream port reach | register 400 um (175 MHz, specification 20.1), pin wire 400 um | 376.2 um, 321.2 um | same | same |
| Control units | specification 20.2 | map 521.0 um (550), sequencer 20.7 um (248), copies and lanes 100% in their slices | same | same |
| Starting utilization | 52% | 51.92% (57.11% final) | same | same |
| Spare cells | about 2% of the cells, each logic cell within 250 um of a cluster | 1,258 in 74 clusters, all free, 235.8 um at most | same | same |
| Static IR drop | 3% per rail | 0.066% | 0.077% | 0.084% |
| Hold buffers | under 8% of cell area | 1.41% | same | same |
| Cells outside the approved list | zero in every netlist | zero | same | same |
| Clock gate enables | timed in func and shift | 395 of 395 | same | same |
| DRC and LVS | clean | 0 markers, LVS clean | same | same |
| Size | about 33,000 cells | 38,935 cells at synthesis | same | same |
| Mutants caught | 85% and 70% | 93.3% and 90% (record E3) | same bench | same bench |
| Line and branch coverage | 90% | 100% and 99.2% (record E3) | same bench | same bench |

The DRC row of C1 counts the main deck of run N30 and the kit's extra rules
in C1's own configuration beside it, on the same GDS.

C1 against C0 ([record](runs/c1_c0_compare.rst) written by `make
STEPPING=c1 compare-c1`, with [slack by class](runs/n30_c1_paths.rst) and
the [placed power of each change](runs/c1_place_power.rst)) is the
following.

| Figure | C0 (CS1) | C1 (N30) |
|---|---|---|
| Die, macros, pins and TopMetal1 straps | 3356.16 x 858.06 um, 6 macros | the same, drop-in check 0 differences |
| Standard cell area | 1,151,509 um2 | 1,141,339 um2 (-0.9%) |
| Hold cells (`make hold-cells`) | 3,681, 737 on transform stitches, 30,792 um2 | 1,807, 94 on transform stitches, 16,148 um2 |
| Workload power at sign-off, 137.5 and 160 MHz | 55.13 and 64.10 mW | 54.84 and 63.77 mW |
| Workload power at 175 MHz | not signed off (64.10 mW x 175/160 = 70.11 mW) | 69.72 mW |
| Budget with the macros priced from their accesses, 137.5, 160, 175 MHz | 63.24 and 73.53 mW | 62.95, 73.20 and 80.04 mW |
| Setup, 137.5 and 160 MHz | +1.354 and +0.331 ns | +1.719 and +0.696 ns |
| Setup at 175 MHz | -0.205 ns timed at 5.714 ns (record T3), operand crossbar | +0.160 ns, SRAM read |
| Routing map to the routing buffer, sequencer to the middle | about 1,500 um (in slice 0), at the west end | 521.0 um at its 90th percentile, 20.7 um |
| Lanes in slice 2 | none | two, all their registers in the slice |
| Routed wire | 3.343 m | 3.527 m (+5.5%) |
| `clk` tree cells and gates, tree wire | 2,471, 387.4 mm | 2,379, 377.7 mm |
| Nets over 500 um | 726 | 815 |
| Global route, tightest area, edges over adjusted capacity at the end | 94% at the west end, 1 | 84% in slice 1, 1 |

C0 against B0's strip ([record](runs/c0_layout.rst), tables in
[runs/c0_b0_compare.rst](runs/c0_b0_compare.rst) written by `make
compare-c0`) is the following, at 160 MHz where the grade matters.

| Figure | B0 strip (W4) | C0 (CS1) |
|---|---|---|
| Macros, macro area | 10, 520,302 um2 | 6, 450,338 um2 (-13.4%) |
| Die area | 3,058,599 um2 | 2,879,787 um2 (-5.8%) |
| Standard cell area | 1,143,745 um2 | 1,151,509 um2 (+0.7%) |
| Routed wire | 3.447 m | 3.343 m (-3.0%) |
| `clk` tree buffers ungated and behind gates, clock gates | 296, 1,702, 411 | 335, 1,741, 395 |
| `clk` insertion and skew at sign-off | 1.610 and 0.307 ns | 1.576 and 0.275 ns |
| Workload power at sign-off, 137.5 and 160 MHz | 55.13 and 64.10 mW | 55.13 and 64.10 mW |
| Macros priced from their accesses, 137.5 and 160 MHz | 16.02 and 18.64 mW | 15.42 and 17.95 mW |
| Worst setup path, 160 MHz | SRAM read, +0.433 ns | sequencer to lane operands across the strip, +0.331 ns |
| Global route: first overflow, edges over adjusted capacity at the end | 1,716 tracks, 0 | 2,549 tracks, 1 |
| Nets over 500 um | 911 | 726 |

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` holds only the locked row. The points below are known and
written down.

- C1's global route ends with one gcell edge one track over its adjusted
  capacity, which still has free tracks, in every C1 layout at the release
  thread counts (records N20 and N4). The edge moved with every change and
  is no longer at the west end; detailed routing is clean. Finding FD2
  asked for none, so that part of it stays open.
- C1's power is 0.66, 0.73 and 0.88 mW under its goals at 137.5, 160 and
  175 MHz. At placement the operand-kind copies cost about 0.3 to 0.4 mW
  and the unit guides another 0.6 to 0.8 mW across the grades (record
  N40), paid for by the hold cells and cell area that C1's layout saves
  against C0's; the unit guides lengthen the routed wire by 5.5%.
- At 175 MHz C1's worst paths are SRAM reads at +0.160 ns, with the macros
  clocked 0.50 to 0.56 ns ahead of their registers against the 0.6 ns that
  the specification allows. The routing map lies 521 um from the routing
  buffer's pins against its 550 um limit.
- C1 keeps four operand-kind copies (eight flops, +504.4 um2), one per
  slice, where the plan counted six flops.
- Finding FD4's cause is in the clock tree, not the stitch order (record
  J4), so C1 keeps stitching by location. C1's layout carries 94 hold
  cells on transform stitches against C0's 737, but no rule keeps the tree
  from splitting a transform register's word gates in a later layout.
- C1's proof against C0 assumes func mode and the kit's SRAM model as the
  macros' function, and three of its four planted faults are found only by
  its 1,000-cycle simulation, because they show after the 256-cycle clear
  pass (record Q2).
- C1's reset bypass multiplexers are held through the repairs by name,
  because one repair rebuilt a bypass into gates that let `rst_n` reach
  clk registers in func mode (record N20). B0 and C0 keep their signed-off
  repair.
- The 400 um register reach of 175 MHz is held on every stream port of
  C1, although only `out*_tready` needs it.
- CI takes about 19 minutes, against its 20 minute aim: 1,150 s in
  rehearsal CI5 on an otherwise idle machine, with C1's netlist proofs,
  early sign-off and scan shift ([record](runs/ci5_rehearsal.rst)). B0's
  chain, unchanged since release 1.6, sets the length, and slows beside
  C1's two parts (13.0 minutes in CI2, beside C1's shorter chain).
- The APB access lengths per grade in the interface description hold
  while the acknowledge crossing, from its clk register to the first pclk
  synchronizer flop, is shorter than 3.6 ns at 137.5 MHz. The constraints
  bound that crossing only by one pclk period, and its delay in the
  layouts was not read.
- C0 (release 1.6) saves die and macro area but almost no power against
  B0, since the kit's Liberty gives a 256x64 access about 1.9 times the
  energy of a 256x32 access. C1 keeps C0's macros.
- In B0's layouts the placer puts the routing map, register file, APB
  slave and frame sequencer at the west end (design review Z2); C1 places
  them along the data flow.
- The global routes of the compact outline and of C0 end with one gcell
  edge one track over its adjusted capacity, which still has free tracks;
  detailed routing is clean.
- The stream port reach's pin-wire limit of 400 um rests on one measured
  point (run X1's `out2_tready`). On B0's strip stream 2's output
  registers stay 766 um from their pins, within the 160 MHz limit.
- The design is 18% over the planned 33,000 cells (38,948 for B0, 38,829
  for C0 and 38,935 for C1), within the specification's `cells` limit.
  Synthesis keeps 30 write-data registers that nothing reads, for a later
  metal-only change.
- Sign-off prices the SRAM clock pins from independent enable duties, so
  its power figure holds the macros at 7.3 to 9.3 mW where their accesses
  give 15 to 20 mW. The chip is given the budget figures above; their IR
  drop is scaled from sign-off's, not analysed again, and they leave out
  the macros' address and data pin power.
- The port proofs assume func mode (`scan_en` and `test_mode` low), cut
  the unchanged APB slave at its crossings and take the kit's SRAM model as
  the macros' function. C0's proof against B0 and C1's against C0 leave
  shift to the steppings' own scan-shift benches. Seven of C0's ten
  planted faults are found by the proof's simulation rather than the
  solver.
- Two surviving mutants of C0 and C1 (read-data flags of the pair
  wrapper) are proved harmless by `make read-gate-proof`; two others (a
  synchronizer's reset and the sequencer's fetch flag, which also survive
  on B0) rest on reasoning (records B3 and E3).
- The spare reach is measured as a Manhattan distance between cell and
  cluster centres, not as routed wire.
- The drill of the metal-only means is mapped, routed and proved on each
  layout's kept database, but not signed off.
- The butterfly's sequential proof says nothing of whether the sequencer
  keeps its index-0 assumption beyond the bench's runs.
- The IR drop is fed at every TopMetal1 strap of the block; the rows have
  no Metal5 straps (specification section 11).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).
- The views' reserve (6 ps) and interpolation guard are estimates from the
  tables and five points, not a proven bound; the 0.05 ns clock-edge point
  was not run again with 6 ps.

## Release 1.7

Release 1.7 adds stepping C1, C0's 175 MHz successor, and releases it in
C0's place. Rebuild it with `make release` in a fresh checkout with an
empty `build/`. That builds B0's synthesis, then the three layouts side by
side: B0's strip and compact outline from B0's netlist and C1 from its own
(`DERIVATIVE=c1`), each with its ECO stage, kept final database, project
checks and planted faults, drill of the metal-only means, the kit's extra
DRC rules on its GDS beside the sign-off of its grades with the release
bars (two for B0's layouts, three for C1), hand-off views and their check,
and power analysis. B0's RTL proofs run with the strip, and C1's proof
against C0 and C0's proof against B0 with C1. In the sign-off phase each
layout runs its grades one after another at three threads beside its
extra-rule DRC at two (15 threads in all; the flows run at four and eight
threads each, as signed off). At the end B0's netlist and both B0 DEFs are
checked against their signed-off digests. `make release DERIVATIVE=c0`
would build and sign off C0 in C1's place.

Release 1.7 is commit 0b11172. Run N30 ([record](runs/n30_c1_signoff.rst))
signed off C1's layout with `--record` at the three grades. Release run
R10 ([record](runs/r10_release.rst)) ran `make release` on 0b11172 in a
fresh clone with an empty build and HOME and ended with exit 0 after 149
minutes: the three final DEFs equal those of runs W4, X3 and N24, B0's
netlist and DEFs passed their digest check, all seven configurations gave
SIGNOFF PASS with `--release` (30 checks each, record 20 of 20, goals 8
of 8 for B0 and 9 of 9 for C1), the kit's extra rules found no marker on
any of the three GDS files (106 to 123 minutes each), the views check
passed at every grade and at four other points for every layout, and
every planted fault failed. The commits after 0b11172 add records,
documents and the `tools/` README, and make the comparison script print
its grade timing folders relative to the checkout; none changes an input
of the layouts or the checks of the release.

Closed in this release: stepping C1 (specification section 20) with its
own design descriptions at its three periods, netlist, sign-off
configurations, layout built at 5.714 ns and hand-off set
([doc/integration_c1.rst](doc/integration_c1.rst), `doc/pin_order_c1.rst`
written by `make STEPPING=c1 views`); C0's layout timed at 5.714 ns with
its endpoints by class and cause (record T3, `make grade-timing`); a copy
of the operand-stage kind register in every multiply slice, proved equal
to C0 at every port from reset with a planted fault for each change
(record Q2, `make c1-proof`), and the locked bench, its figures and
sign-off's mutants on C1 at each grade (record E3); the stream port reach
derived again at 175 MHz (400 um, specification 20.1) with C1's stream
guides tightened to meet it; the drop-in check against a table written
from C0's hand-off LEF (`make drop-in`, `drop-in-final`, specification
20.6); the control units along the data flow (map by the routing buffer,
sequencer at the middle, two lanes and one copy in each slice, register
file and APB slave at the west edge) with a placement check against
limits that specification 20.2 derives (records N4 and N20); the hold
cells by unit on B0, C0 and C1 and the cause of C0's extra transform cells
(record J4); the placed power of each C1 change at the three grades
(record N40) and C1's power record held to W2's measure; clock ports held
to the fanout limit after the tree, and C1's reset bypass multiplexers
held through the repairs (record N20); CI with B0's and C1's chains side
by side (records CI2 and CI3). The review findings SP1 to SP4 and FD1 to
FD5 are in [doc/design_review.rst](doc/design_review.rst), section 8.

## Release 1.6

Release 1.6 adds stepping C0 and places B0's compact outline again at its
pins. Rebuild it with `make release` in a fresh checkout with an empty
`build/`. That builds B0's synthesis, then the three layouts side by side:
B0's strip and compact outline from B0's netlist and C0 from its own, each
with its ECO stage, kept final database, project checks and planted
faults, drill of the metal-only means, the kit's extra DRC rules on its
GDS beside the sign-off of both grades with the release bars, hand-off
views and their check, and power analysis. B0's RTL proofs run with the
strip and C0's proof against B0 with C0. In the sign-off phase each layout
runs its grades at three threads and its extra-rule DRC at two (15 threads
in all; the flows run at four and eight threads each, as signed off). At
the end B0's netlist and both B0 DEFs are checked against their signed-off
digests.

Release 1.6 is commit 2035a44. Release run R9 ([record](runs/r9_release.rst))
ran `make release` on it in a fresh clone with an empty build and HOME and
ended with exit 0 after 139 minutes: the three final DEFs equal those of
runs W4, X3 and CS1, B0's netlist and DEFs passed their digest check, all
six configurations gave SIGNOFF PASS with `--release` (30 checks each,
record 20 of 20, goals 8 of 8 for B0 and 9 of 9 for C0), the kit's extra
rules found no marker on any of the three GDS files (89 to 104 minutes
each, the longest part of the run), the views check passed at both grades
and at four other points for every layout, and every planted fault
failed. The CI rehearsal CI1 ([record](runs/ci1_rehearsal.rst)), with B0's
and C0's chains side by side, passed in 941 s. The commits after 2035a44
add records and documents only.

Closed in this release: stepping C0 (specification section 19) with its
own design descriptions, wrappers (two streams to a 256x64 pair, the
routing buffer's two ports on one single-port 256x32), netlist, 4:1 outline
sized at 51.90% from its own cells, macro table, pin channels beside each
stream's half of its pair, stream guides, sign-off configurations and
hand-off set ([doc/integration_c0.rst](doc/integration_c0.rst),
[doc/pin_order_c0.rst](doc/pin_order_c0.rst)); C0's proof against B0 at
the ports by a macro-pin correspondence, with a planted fault for each
correspondence (record CP1); the locked bench, its figures and sign-off's
mutants on C0's RTL, with the project's benches following `STEPPING`
(record B3); C0 against B0's strip (records C0 layout and C0 B0 compare),
C0's hold paths and power record; the stream port reach check on every
layout with its planted faults (specification section 19.5), and the
compact outline placed again to meet it (records RC1 and X3); the check
that a C0 build leaves B0's netlist and DEFs as they were; CI with both
chains side by side (record CI1). The review findings DM1 to DM4 and RC1,
and the withdrawn area plan AR1 to AR5, are in
[doc/design_review.rst](doc/design_review.rst), section 7.

## Release 1.5

Release 1.5 is the strip and the compact outline of stepping B0. Rebuild
it with `make release` in a fresh checkout with an empty `build/`. That
builds the shared synthesis, then both outlines side by side, each with
its ECO stage, kept final database (`build/b0`, `build/compact/b0_compact`),
project checks and planted faults, drill of the metal-only means, the
kit's extra DRC rules on its GDS beside the sign-off of both grades with
the release bars, hand-off views and their check, and power analysis.
The RTL and synthesized-netlist proofs run with the strip.

Release 1.5 is commit 0b33382. Release run R8 ran `make release` on it in
a fresh clone with an empty build and HOME and ended with exit 0 after 85
minutes: both final DEFs equal those of runs W4 and X1, all four
configurations gave SIGNOFF PASS with `--release` (30 checks each, record
20 of 20, goals 8 of 8 with the power goals and the compact die window),
the kit's extra rules found no marker on either GDS (the same GDS as its
outline's two grades), the views check passed at both grades and at four
other points for both outlines, and every planted fault failed. CI on the
same commit passed in 951 s. The commits after it add records and
documents, the comparison's reading of a global route without a
congestion report, and make's default goal.

Closed in this release: the compact outline's die, sized at just under
52% with sites and rows rounded up (record K1); its own column rule and
macro table, with the routing buffer centred in the band and mirrored
after a comparison at global route; the spare rule for both outlines
(rows by the band's height, holes, clusters in the pin channels) with a
reach check of 250 um and its planted fault (record S5); the comparison of
the two outlines (record C5); the worst fast-corner hold paths with their
clock arrivals (`make hold-paths`, record W3 hold paths and record W4 and
X1); records that name folders relative to the checkout, with a check in
CI; the compact outline's pin order ([doc/pin_order_compact.rst](doc/pin_order_compact.rst)),
integration notes ([doc/integration_compact.rst](doc/integration_compact.rst))
and power record. The review findings CO1 to CO4, RV1 and RV2 are in
[doc/design_review.rst](doc/design_review.rst), section 6.

## Release 1.4

Release 1.4 is commit 962ae4b; the commits after it up to 667a231 add
records and documents only. Rebuild it with `make release` in a checkout of that
commit, with an empty `build/`. That rebuilds stepping B0 with its ECO stage,
keeps B0's final database in `build/b0/`, runs the project's own checks
(the port proof and the earlier proofs, simulations and planted faults,
the drill of the metal-only means on the kept database), starts the kit's
extra DRC rules on the final GDS, runs the sign-off of both grades with the
release bars, builds and checks the hand-off views and writes the power
analysis. Release run R6 ([record](runs/r6_release.rst)), on commit
30a3d02 in a fresh clone with an empty build and HOME, ended with exit 0
after 76 minutes. It rebuilt the DEF of run W3, gave SIGNOFF PASS under the
release bars at both grades (30 checks each, record 20 of 20, goals 8 of 8
with the power goals), found no marker with the kit's extra rules on the
same GDS (50 minutes beside the grades), and passed the views check at both
grades and four other points, with every planted fault failing. One
`out3_tready` setup arc was 0.6 ps optimistic at the slowest point, within
the check's 1 ps limit, so commit 962ae4b raised the models' reserve from
3 to 4 ps. Release run R7 repeated the whole `make release` on 962ae4b.
It ended with exit 0 after 78 minutes, rebuilt the same DEF, passed both
grades under the release bars with no extra-rule marker, and passed the
views check at both grades and the four other points.

Closed in this release: clock gating of B0 from the power analysis of run
W2, each change judged at placement (record Q1) and in trial layouts (record
U1): the stream input pin, head and tail registers, the SRAM address,
write-data and read-data registers, the synthesis transform's read port,
the output registers and the register file's capture and response
registers (specification section 17), and a clock gate per spare cluster
whose enable is its flop's own output (section 15). The analysis
transform's read port stays ungated, because its gate cost 0.28 mW more
than it saved. The flow places each gate beside its registers, removes
any ungated buffer that serves one gate alone, and sizes the butterflies'
`turn[0]` trees from their load before detailed routing, so the ECO stage
keeps no standing edit (record H1). Region guides for the transforms were
tried at placement and not taken (record H2). The port proof shows every
output port equal to release 1.3's; the RTL difference proof against
stepping A1 and the proof against release 1.0 now read release 1.3's RTL
from its commit b1e265d. The final timing report times every clock gate's
enable in both modes. The integration notes give the chip a power budget
with the macros priced from their accesses. The review findings P1 to P5
and Z1 to Z4 are in [doc/design_review.rst](doc/design_review.rst),
section 5.

## Release 1.3

Release 1.3's B0 layout is replaced by release 1.4's.

Release 1.3 is commit 8839849; the commits after it add records and
documents only. Rebuild it with `make release` in a checkout of that
commit, with an empty `build/`. That rebuilds stepping B0 with its
ECO stage, keeps B0's final database in `build/b0/`, runs the project's
own checks (proofs, simulations and planted faults, the drill of the
metal-only means on the kept database), starts the kit's extra DRC rules
on the final GDS, runs the sign-off of both grades with the release bars,
builds and checks the hand-off views and writes the power analysis. Its
release run R5 ([record](runs/r5_release.rst)), in a fresh clone with an empty
build and HOME, ended with exit 0 after 81 minutes. It rebuilt the DEF of
run W2, gave SIGNOFF PASS under the release bars at both grades (30 checks
passed each, record 20 of 20), found no marker with the kit's extra rules
on the same GDS (60 minutes beside the grades), and passed the views
check at both grades and four other points, with every planted fault
failing.

Closed in this release: A1's change in B0's RTL, with the proof that B0's
RTL equals A1's everywhere but ID bit 0 (`make rtl-difference`); the
butterfly's index-0 assumption as an RTL assertion; the FLAGS write rule
of specification section 7.1 and the bench's sweep of a clear across a map
copy; timing models in which no port is optimistic against sign-off, checked
port by port; the kit's extra DRC rules on the final GDS; the placement
picture; spare flops behind hold buffers counted as free; the power
analysis for the next release ([record](runs/w2_power_analysis.rst)). The
review findings Y1 to Y6 and K1 to K5 are in
[doc/design_review.rst](doc/design_review.rst), section 4.

## Release 1.2

Release 1.2 is commit 0d07689. It has two steppings of the same die:
A0 (all layers, ID 0x43485201) and A1 (metal only, ID 0x43485202, wired
from A0's spare cells). Rebuild both with `make release` in a checkout of
that commit, with an empty `build/`; main no longer builds A0 or A1. Its
release runs R3 and R4 ([record](runs/r3_release.rst)) rebuilt both
steppings to the DEFs of runs E2 and N2 and gave SIGNOFF PASS under the
release bars in all four configurations; R4, a whole `make release` of
d97e6ac, ended with exit 0 after 76 minutes.

## Release 1.1

Release 1.1 is commit 942f126. It adds the 160 MHz grade on the die of
release 1.0. Rebuild it with `make release` in a checkout of that commit,
with an empty `build/`. Its release run R2 ([record](runs/r2_release.rst))
rebuilt the layout of sign-off run C2 in 27.7 minutes and gave SIGNOFF
PASS under the release bars for both grades.

## Release 1.0

Release 1.0 is commit e5c667b. Rebuild it with `make release` in a checkout
of that commit, with an empty `build/`. Its release run R1
([record](runs/r1_release.rst)) took 13.6 minutes and gave SIGNOFF PASS
under the release bars at 137.5 MHz.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of stepping B0, one module per file, and in `rtl/c0/` stepping C0's memory wrappers and the banks that address them |
| `tb/` | self-checking top-level testbench (twelve runs), scan shift and four-state reset benches |
| `formal/` | port proof against release 1.3, C0's port proof against B0, read-gate proof of C0's pair wrapper, sequential proof of the butterfly against release 1.0, RTL difference proof against stepping A1 |
| `eco/` | metal-only means on the kept database: drill patch, scratch routing scripts, make include |
| `model/` | bit-exact reference model, its check and the vector generator |
| `tests/cases/` | vector sets written by the model |
| `constraints/` | SDC for the layout flow and for the modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, the tables and stream guides of the compact outline and of C0, macros, pins, power grid, scan, clock tree, repair, routing, ECO stage, views |
| `scripts/` | approved cell list and audit, floorplan and scan check, skew, hold share, spares, views check, power analysis, pictures |
| `tools/` | the tool layer: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each layout and grade and of the extra DRC rules, C0's common settings, and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | table and records of the implementation runs |

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), Verilator, OpenROAD-flow-scripts with the
IHP SG13G2 platform in `$FLOW_HOME` and the kit in `$PDK_ROOT`, and the tools
that [tools/README.rst](tools/README.rst) lists for synthesis, layout,
simulation and equivalence.

## Test command

```
make ci
```

It runs the model check, the sign-off function checks (lock, design, bench,
mutants and coverage, and the bench again at the 160 MHz grade's period),
the proof that release 1.3's RTL differs from stepping A1's only in ID
bit 0, and the port proof of the current RTL against release 1.3's, each
with its planted faults, the bench in the simulator at both grades with the
planted FLAGS faults and the planted butterfly index fault, the four-state
reset simulation, the strip's flow through detailed placement with the
approved-list audit, the floorplan and scan check, the spare count and
reach and the scan shift simulation (each also shown failing on a planted
fault), the equivalence proofs of the synthesized and placed netlists, the
early sign-off run of both grades on the placed design, and the check that
no record names a folder of the machine. It then places the compact
outline and runs its audit, floorplan, spare and placement checks with
their faults. Beside B0's chain, from the start, it runs stepping C1's
chain in two parts, each a make of its own with its log under `build/c1/`
(`make STEPPING=c1 ci-c1` runs both parts one after the other):

- `ci-c1-function` (log `ci_function.log`): the sign-off function checks
  on C1's RTL (lock, design, bench, mutants and coverage, and the bench at
  the 160 and 175 MHz grades' periods), the bench in the simulator at all
  three grades with its planted faults, the four-state reset fault, the
  read-gate proof of the pair wrapper with its faults, the port proof of
  C0 against B0 and that of C1 against C0, each under its 300 s wall
  limit.
- `ci-c1-layout` (log `ci_layout.log`): C1's synthesis and placement, the
  four-state reset simulation of the RTL and the synthesized netlist, the
  approved-list audit, the floorplan and scan check, the spare count and
  reach, the placement check, the stream port reach, the drop-in check
  against C0's footprint and the control-unit placement check (each also
  shown failing on a planted fault), the equivalence proofs of C1's
  synthesized and placed netlists against C1's RTL with the altered
  netlist that must fail, the early sign-off run of all three grades on
  the placed design, and the scan shift simulation of the placed netlist
  with its swapped chains.

The floorplan and scan check fails a placed design whose chains are not
stitched. When all three have ended, C1's two logs are shown and B0's
synthesized netlist is checked against its signed-off digest (`make
b0-unchanged-ci`, with a planted digest). Each chain runs its tools at four
threads. It needs the full git history, since the proofs read stepping
A1's RTL from release 1.2's commit and B0's from release 1.3's.

`make signoff` rebuilds every stage of the three layouts from a clean
checkout, side by side: B0's strip and compact outline once B0's synthesis
is built, and the released derivative from its own synthesis (stepping C1,
or C0 with `DERIVATIVE=c0`). Each layout goes to
the GDS with its ECO stage, its kept database with the drill of the
metal-only means on it, the project's own checks, the whole sign-off at
each grade beside the extra-rule DRC run, the hand-off views checked
against the DEF, the RTL and each grade's sign-off run, the worst hold
paths and the power analysis. The strip's run also holds the proofs
against earlier RTL (`make port-proof` against release 1.3, `make
equiv-release` and `make equiv-butterfly`, which need release 1.0's commit
in the history, and `make rtl-difference`) and the checks of the
synthesized netlist, and the derivative's run holds its netlist proof, its
benches and its port proof against the stepping before it with the planted
faults, and C1's the drop-in and control-unit checks. In the sign-off
phase each layout runs its grades (C1 has three) at three threads and its extra-rule
DRC at two, 15 threads in all. At the end B0's netlist and both B0 DEFs
are checked against their signed-off digests (`make b0-unchanged`).
`make release` does the same with the release bars.
`make views` alone builds the strip's views for chip integration (GDS,
LEF, netlist, func SDC of each grade and the shift SDC, Liberty and SPEF
at three corners, pin order, scan chain order and the audit of every
netlist), described in [doc/integration.rst](doc/integration.rst) with the
pin order in [doc/pin_order.rst](doc/pin_order.rst); `make views
OUTLINE=compact` builds the compact outline's, described in
[doc/integration_compact.rst](doc/integration_compact.rst) and
[doc/pin_order_compact.rst](doc/pin_order_compact.rst); `make views
STEPPING=c0` builds C0's, described in [doc/integration_c0.rst](doc/integration_c0.rst)
and [doc/pin_order_c0.rst](doc/pin_order_c0.rst), and `make views
STEPPING=c1` C1's, described in [doc/integration_c1.rst](doc/integration_c1.rst)
and [doc/pin_order_c1.rst](doc/pin_order_c1.rst). `make outline-compare`
writes the comparison of B0's two outlines, `make compare-c0` that of C0
with B0's strip, and `make compare-c1` that of C1 with C0.
