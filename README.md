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

![Routed layout of stepping B0, release 1.4, with its clock wiring, run W3](doc/layout.png)

The picture shows the routed strip of stepping B0 in release 1.4 (run W3)
with the supply and signal wiring hidden: analysis lines and the
coefficient memory along the north edge, synthesis lines and the routing
buffer along the south edge, and the clock tree spread over the cell rows
between them. The placement picture below, from the same layout, colours
the units, the 60 spare clusters and the 304 SRAM read-data registers, and
marks each transform's centre.

![Placement of stepping B0 by unit, with spares and read-data registers, run W3](doc/placement.png)

## Status

Release 1.4 is stepping B0 with clock gating, and it is **signed off** at
both speed grades with the power goals of the specification's limits. Its
function, register map, ID (0x43485203), die, pins, pin order, macros and
straps are release 1.3's, and its layout replaces release 1.3's as B0's
hand-off. The whole sign-off run W3 on commit 48241de gave SIGNOFF PASS at
both grades and recorded the figures. Release run R6 (30a3d02) rebuilt B0 from a clean checkout to the same DEF
and passed under the release bars, with the kit's extra DRC rules clean on
the same GDS, and release run R7 repeated it on the release commit 962ae4b
after the timing models' reserve grew by 1 ps. The figures name the run in
[runs/](runs/README.rst) and its commit; where both grades share a figure
it is given once, and W2 is release 1.3's run.

| Target | Limit | 137.5 MHz | 160 MHz | Run, commit |
|---|---|---|---|---|
| Workload power | at most 57.5 mW and 66.9 mW | 54.98 mW (63.96 in W2) | 63.92 mW (74.38 in W2) | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Power budget for the chip, macros from their accesses | none | 63.71 mW | 74.09 mW | W3 (48241de) |
| Die outline | 3457.92 x 884.52 um, at most 3,058,600 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Sample period per stream | at most 40 cycles | 40 | 40 | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Latency | at most 700 cycles | 529 | 529 | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.431 ns | +0.409 ns | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Setup, shift | no negative slack | +19.265 ns | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Hold, slow and fast, 50 ps | no negative slack | +0.171 ns slow, +0.020 ns fast | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Transition | 1.0 ns on every net | no pin over its limit | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Core clock skew | 0.6 ns | 0.340 ns (sign-off); 0.312 ns slow, 0.139 ns fast (own script) | same | W3 (48241de) |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.19 to 0.31 ns | same | W3 (48241de) |
| Read-data register to its data pin | within 75 um | 50.5 um at most | same | W3 (48241de) |
| Starting utilization in the frozen outline | 52% | 51.29% (56.07% final, spares included) | same | W3 (48241de) |
| Spare cells | about 2% of the cells | 1,020 in 60 clusters (2.62% of 38,948), 15,132 um2 (1.33%), all free | same | W3 (48241de) |
| Static IR drop | 3% per rail | 0.063% at 55.0 mW | 0.073% at 63.9 mW | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Hold buffers | under 8% of cell area | 1.88% (spares in the base) | same | W3 (48241de) |
| Cells outside the approved list | zero in every netlist | zero | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Clock gate enables | timed in func and shift | 393 of 393 at both corners | same | W3 (48241de) |
| DRC and LVS | clean | 0 markers (main rules), LVS clean; 0 markers with the extra rules | same | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Timing models against sign-off | no port optimistic | every port 4.3 to 43.1 ps pessimistic, setup and hold, three corners; at least +0.5 ps at four other points | same | R6 layout, models of 962ae4b; R7 (962ae4b) |
| Size | about 33,000 cells | 38,948 cells at synthesis | same | W3 (48241de) |
| Mutants caught | 85% and 70% | 96.7% and 95% | same bench | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |
| Line and branch coverage | 90% | 100% and 99.1% | same bench | W3 (48241de); R6 (30a3d02), R7 (962ae4b) |

The power analysis of W3 ([record](runs/w3_power_analysis.rst)) compares
every group and unit with W2 and finds each saving in the unit and group
where its change was made; the macros' power from their accesses is
unchanged (16.02 and 18.64 mW) and every SRAM port makes only the accesses
that the schedule needs. The port proof (`make port-proof`) shows every
output port equal to release 1.3's in every cycle from reset.

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` holds only the locked row. The points below are known and
written down.

- The design is 18% over the planned 33,000 cells (38,948), within the
  specification's `cells` limit. Synthesis also keeps 30 write-data
  registers that nothing reads, for a later metal-only change.
- Sign-off prices the SRAM clock pins from independent enable duties, so
  its power figure holds the macros at 7.3 and 8.5 mW where their accesses
  give 16.0 and 18.6 mW. The chip is given the budget figure above; its IR
  drop is scaled from sign-off's, not analysed again, and it leaves out the
  macros' address and data pin power.
- The port proof assumes func mode (`scan_en` and `test_mode` low), cuts
  the unchanged APB slave at its crossings, abstracts the SRAM arrays and
  needs one lemma per output stream; shift mode is not covered. No planted
  fault narrows the output register's gate, because its counterexample
  needs a full frame, beyond the proof's depth.
- The skew at the registers grew from 0.187 to 0.312 ns at the slow corner
  (own script) with the gates placed beside their registers, within the
  0.6 ns limit.
- The layout has 60 spare clusters, two more than release 1.3, because the
  rule of specification section 15 follows the placed sequencer registers.
- The drill of the metal-only means (records D1 and D2) is mapped, routed
  and proved, but not signed off. On this layout it splices in its fourth
  round, after leaving out spares whose pins were shut in or whose new
  branch moved another net's held wire; a larger change in a dense area
  could run out of rounds.
- The butterfly's sequential proof says nothing of whether the sequencer
  keeps its index-0 assumption beyond the bench's runs.
- The IR drop is fed at every TopMetal1 strap of the block; the rows have
  no Metal5 straps (specification section 11).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).
- The views' reserve and interpolation guard are estimates from the tables
  and five points, not a proven bound.

## Release 1.4

Release 1.4 is commit 962ae4b; the commits after it add records and
documents only. Rebuild it with `make release` in a checkout of that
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
| `rtl/` | SystemVerilog RTL of stepping B0, one module per file |
| `tb/` | self-checking top-level testbench (twelve runs), scan shift and four-state reset benches |
| `formal/` | port proof against release 1.3, sequential proof of the butterfly against release 1.0, RTL difference proof against stepping A1 |
| `eco/` | metal-only means on the kept database: drill patch, scratch routing scripts, make include |
| `model/` | bit-exact reference model, its check and the vector generator |
| `tests/cases/` | vector sets written by the model |
| `constraints/` | SDC for the layout flow and for the modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, clock tree, repair, routing, ECO stage, views |
| `scripts/` | approved cell list and audit, floorplan and scan check, skew, hold share, spares, views check, power analysis, pictures |
| `tools/` | the tool layer: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each grade and of the extra DRC rules, and the specification's limits |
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
reset simulation, the flow through detailed placement with the
approved-list audit, the floorplan and scan check, the spare count and the
scan shift simulation (each also shown failing on a planted fault), the
equivalence proofs of the synthesized and placed netlists, and the early
sign-off run of both grades on the placed design. It needs the full git
history, since the proofs read stepping A1's RTL from release 1.2's
commit and B0's from release 1.3's.

`make signoff` rebuilds every stage from a clean checkout: B0 to the GDS
with its ECO stage, and B0's kept database with the drill of the
metal-only means on it. It runs the project's own checks, the proofs
against earlier RTL (`make port-proof` against release 1.3, `make
equiv-release` and `make equiv-butterfly`, which need release 1.0's
commit in the history, and `make rtl-difference`), the whole sign-off at each grade beside the extra-rule
DRC run, then builds and checks the hand-off views against the DEF, the
RTL and each grade's sign-off run, and writes the power analysis. `make
release` does the same with the release bars. `make views` alone builds
the views for chip integration (GDS, LEF, netlist, func SDC of each grade
and the shift SDC, Liberty and SPEF at three corners, pin order, scan
chain order and the audit of every netlist), described in
[doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst).
