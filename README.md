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

The block has two outlines. The strip (3457.92 x 884.52 um) is the main
layout and its hand-off. The compact outline (2437.92 x 1232.28 um) lays out
the same synthesized netlist in the compact hub's 2:1 slot, with its own
sign-off configurations and hand-off set. `make` builds the strip, and
`make OUTLINE=compact` the compact outline under `build/compact`.

![Routed strip of stepping B0, release 1.5, run W4](doc/layout.png)

The picture shows the routed strip of release 1.5 (run W4) with the supply
and signal wiring hidden: analysis lines and the coefficient memory along
the north edge, synthesis lines and the routing buffer along the south
edge, and the clock tree over the cell rows between them. The placement
picture below, from the same layout, colours the units, the 78 spare
clusters and the 304 SRAM read-data registers, and marks each transform's
centre.

![Placement of the strip by unit, with spares and read-data registers, run W4](doc/placement.png)

The compact outline keeps the analysis lines and the coefficient memory on
the north edge and the synthesis lines on the south edge. The routing
buffer is centred in the logic band, mirrored so that its pins face north,
and with its keep-out it is a wall that only Metal4 and Metal5 cross.

![Routed compact outline, run X3](doc/layout_compact.png)

![Placement of the compact outline by unit, with the routing buffer's keep-out, spares and read-data registers, run X3](doc/placement_compact.png)

## Status

Release 1.5 adds the compact outline of stepping B0 beside the strip, and
both are **signed off** at both speed grades with the power goals of the
specification's limits. The function, register map, ID (0x43485203),
ports, macros and synthesized netlist are release 1.4's. The strip's
layout changed from release 1.4's only by 18 spare clusters in its pin
channels (specification section 15), so its pins, pin order, die and
straps are unchanged. Runs W4 (strip) and X1 (compact), both on commit
32c19a5, gave SIGNOFF PASS at both grades and recorded the figures
([record](runs/w4_x1_signoff.rst)). Release run R8 on commit 0b33382
([record](runs/r8_release.rst)) rebuilt both layouts from a fresh clone to
the same DEFs and passed all four configurations under the release bars,
with the kit's extra DRC rules clean on both GDS files. The figures name the run in
[runs/](runs/README.rst) and its commit; where both grades share a figure
it is given once.

| Target | Limit | Strip, 137.5 MHz | Strip, 160 MHz | Compact, 137.5 MHz | Compact, 160 MHz | Run, commit |
|---|---|---|---|---|---|---|
| Die outline | strip 3457.92 x 884.52 um; compact 2,400 to 2,460 by 1,200 to 1,245 um, at most 3,024,000 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same | 2437.92 x 1232.28 um, 3,004,206 um2 | same | W4, X1 (32c19a5) |
| Workload power | at most 57.5 mW and 66.9 mW | 55.13 mW | 64.10 mW | 55.27 mW | 64.26 mW | W4, X1 (32c19a5) |
| Power budget for the chip, macros from their accesses | none | 63.87 mW | 74.26 mW | 64.00 mW | 74.43 mW | W4, X1 (32c19a5) |
| Sample period per stream, latency | at most 40 and 700 cycles | 40, 529 | same | 40, 529 | same | W4, X1 (32c19a5) |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.456 ns | +0.433 ns | +1.367 ns | +0.344 ns | W4, X1 (32c19a5) |
| Setup, shift | no negative slack | +19.276 ns | same | +19.372 ns | same | W4, X1 (32c19a5) |
| Hold, slow and fast, 50 ps | no negative slack | +0.225 ns slow, +0.035 ns fast | same | +0.181 ns slow, +0.028 ns fast | same | W4, X1 (32c19a5) |
| Transition | 1.0 ns on every net | no pin over its limit | same | no pin over its limit | same | W4, X1 (32c19a5) |
| Core clock skew | 0.6 ns | 0.307 ns (sign-off); 0.288 slow, 0.126 fast (own) | same | 0.357 ns (sign-off); 0.350 slow, 0.140 fast (own) | same | W4, X1 (32c19a5) |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.23 to 0.45 ns | same | 0.14 to 0.36 ns | same | W4, X1 (32c19a5) |
| Read-data register to its data pin | within 75 um | 50.5 um at most | same | 50.5 um at most | same | W4, X1 (32c19a5) |
| Starting utilization | 52% | 51.29% (56.16% final) | same | 51.97% (57.00% final) | same | W4, X1 (32c19a5) |
| Spare cells | about 2% of the cells, each logic cell within 250 um of a cluster | 1,326 in 78 clusters, all free, 225.8 um at most | same | 1,241 in 73 clusters, all free, 243.0 um at most | same | W4, X1 (32c19a5) |
| Static IR drop | 3% per rail | 0.057% | 0.066% | 0.058% | 0.067% | W4, X1 (32c19a5) |
| Hold buffers | under 8% of cell area | 1.85% | same | 2.05% | same | W4, X1 (32c19a5) |
| Cells outside the approved list | zero in every netlist | zero | same | zero | same | W4, X1 (32c19a5) |
| Clock gate enables | timed in func and shift | 411 of 411 | same | 406 of 406 | same | W4, X1 (32c19a5) |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS clean | same | 0 markers (main and extra rules), LVS clean | same | W4, X1 (32c19a5); extra rules R8 (0b33382) |
| Timing models against sign-off | no port optimistic | +5.9 ps least at sign-off, +3.5 ps least at four other points | same | +6.3 ps least at sign-off, +0.9 ps least at four other points | same | R8 (0b33382) |
| Size | about 33,000 cells | 38,948 cells at synthesis | same | same netlist | same | W4, X1 (32c19a5) |
| Mutants caught | 85% and 70% | 96.7% and 95% | same bench | 96.7% and 95% | same bench | W4, X1 (32c19a5) |
| Line and branch coverage | 90% | 100% and 99.1% | same bench | 100% and 99.1% | same bench | W4, X1 (32c19a5) |

The compact outline against the strip ([record C5](runs/c5_compact_outline.rst),
tables written by `make outline-compare`) is the following.

| Figure | Strip (W4) | Compact (X1) |
|---|---|---|
| Die area | 3,058,599 um2 | 3,004,206 um2 (-1.8%) |
| Routed wire | 3.447 m | 3.333 m (-3.3%) |
| Horizontal (Metal3, Metal5) and vertical (Metal2, Metal4) wire | 2.018 m and 1.429 m | 1.724 m and 1.609 m |
| Ungated `clk` tree buffers, `clk` load | 296, 45,190 fF | 346, 46,938 fF |
| Clock network power, 137.5 and 160 MHz | 10.76 and 12.50 mW | 11.47 and 13.32 mW |
| Workload power, 137.5 and 160 MHz | 55.13 and 64.10 mW | 55.27 and 64.26 mW |
| Worst setup path, 160 MHz | SRAM read, +0.433 ns | butterfly sum, +0.344 ns |
| Global route: first overflow, edges over capacity at the end | 1,716 tracks, 0 | 3,553 tracks, 1 |
| Nets over 500 um | 911 (583 mm) | 643 (406 mm) |

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` holds only the locked row. The points below are known and
written down.

- In the compact outline the placer puts stream 2's output interface in
  the middle of the band, about 500 um from its pins, and `out2_tready`'s
  input wire is 468 um long. The port budgets hold, but with the models'
  reserve of release 1.4 that port's hold model was 1.1 ps optimistic at
  the strongest driver point of the views check, so the reserve of every
  model is now 6 ps (+0.9 ps least pessimism left there).
- In both outlines the placer puts the synthesis transforms north and the
  analysis transforms south, opposite the lines that they read and write
  (design review Z2). The compact outline's worst setup path is a butterfly
  sum of the synthesis transform of stream 2.
- The compact outline's global route ends with one vertical gcell edge
  over capacity by one track, beside the routing buffer's wall; detailed
  routing is clean.
- The design is 18% over the planned 33,000 cells (38,948), within the
  specification's `cells` limit. Synthesis also keeps 30 write-data
  registers that nothing reads, for a later metal-only change.
- Sign-off prices the SRAM clock pins from independent enable duties, so
  its power figure holds the macros at 7.3 and 8.5 mW where their accesses
  give 16.0 and 18.6 mW. The chip is given the budget figures above; their
  IR drop is scaled from sign-off's, not analysed again, and they leave
  out the macros' address and data pin power.
- The port proof assumes func mode (`scan_en` and `test_mode` low), cuts
  the unchanged APB slave at its crossings, abstracts the SRAM arrays and
  needs one lemma per output stream; shift mode is not covered. No planted
  fault narrows the output register's gate, because its counterexample
  needs a full frame, beyond the proof's depth.
- The spare reach is measured as a Manhattan distance between cell and
  cluster centres, not as routed wire.
- The drill of the metal-only means (records D1 and D2) is mapped, routed
  and proved on both outlines' kept databases, but not signed off.
- The butterfly's sequential proof says nothing of whether the sequencer
  keeps its index-0 assumption beyond the bench's runs.
- The IR drop is fed at every TopMetal1 strap of the block; the rows have
  no Metal5 straps (specification section 11).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).
- The views' reserve and interpolation guard are estimates from the tables
  and five points, not a proven bound.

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
their faults. Beside B0's chain, from the start, it runs stepping C0's
chain (`make STEPPING=c0 ci-c0`, log in `build/c0/ci.log`): the sign-off
function checks on C0's RTL, the bench in the simulator with its planted
faults, the four-state reset simulation, the read-gate proof of the pair
wrapper, the port proof of C0 against B0 under its 300 s wall limit, and
C0's synthesis and placement with the audit, floorplan, spare, placement
and stream port reach checks and their faults. When both have ended, B0's
synthesized netlist is checked against its signed-off digest (`make
b0-unchanged-ci`, with a planted digest). It needs the full git history,
since the proofs read stepping A1's RTL from release 1.2's commit and B0's
from release 1.3's.

`make signoff` rebuilds every stage of the three layouts from a clean
checkout, side by side: B0's strip and compact outline once B0's synthesis
is built, and stepping C0 from its own synthesis. Each layout goes to
the GDS with its ECO stage, its kept database with the drill of the
metal-only means on it, the project's own checks, the whole sign-off at
each grade beside the extra-rule DRC run, the hand-off views checked
against the DEF, the RTL and each grade's sign-off run, the worst hold
paths and the power analysis. The strip's run also holds the proofs
against earlier RTL (`make port-proof` against release 1.3, `make
equiv-release` and `make equiv-butterfly`, which need release 1.0's commit
in the history, and `make rtl-difference`) and the checks of the
synthesized netlist, and C0's run holds C0's netlist proof, its benches
and its port proof against B0 with the planted faults. In the sign-off
phase each layout runs its two grades at three threads and its extra-rule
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
and [doc/pin_order_c0.rst](doc/pin_order_c0.rst). `make outline-compare`
writes the comparison of B0's two outlines, and `make compare-c0` that of
C0 with B0's strip.
