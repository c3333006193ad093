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

![Routed layout of stepping B0 with its clock wiring, run W2](doc/layout.png)

The picture shows the routed strip of stepping B0 (run W2) with the supply
and signal wiring hidden: analysis lines and the coefficient memory along
the north edge, synthesis lines and the routing buffer along the south
edge, and the clock tree spread over the cell rows between them. The
placement picture below, from the same layout, colours the units, the 58
spare clusters and the 304 SRAM read-data registers.

![Placement of stepping B0 by unit, with spares and read-data registers, run W2](doc/placement.png)

## Status

Release 1.3 is stepping B0 of the die of release 1.2, on all layers, and it
is **signed off** at both speed grades. Its RTL is release 1.1's with the
change of release 1.2's metal-only stepping A1 written in (ID 0x43485203,
FLAGS bit 16 COMMIT_APPLIED). The whole sign-off run W2 on commit 9d270f1
gave SIGNOFF PASS at both grades and recorded the figures, and the release
run R5 (8839849) rebuilt B0 from a clean checkout to the same DEF and passed
again under the release bars, with the kit's extra DRC rules clean on the
same GDS. The figures name the run in [runs/](runs/README.rst) and its
commit; where both grades share a figure it is given once.

| Target | Limit | 137.5 MHz | 160 MHz | Run, commit |
|---|---|---|---|---|
| Die outline | 3457.92 x 884.52 um, at most 3,058,600 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same | W2 (9d270f1); R5 (8839849) |
| Sample period per stream | at most 40 cycles | 40 | 40 | W2 (9d270f1); R5 (8839849) |
| Latency | at most 700 cycles | 529 | 529 | W2 (9d270f1); R5 (8839849) |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.374 ns | +0.351 ns | W2 (9d270f1); R5 (8839849) |
| Setup, shift | no negative slack | +19.272 ns | same | W2 (9d270f1); R5 (8839849) |
| Hold, slow and fast, 50 ps | no negative slack | +0.204 ns slow, +0.036 ns fast | same | W2 (9d270f1); R5 (8839849) |
| Transition | 1.0 ns on every net | no pin over its limit | same | W2 (9d270f1); R5 (8839849) |
| Core clock skew | 0.6 ns | 0.177 ns (sign-off); 0.187 ns slow, 0.080 ns fast (own script) | same | W2 (9d270f1) |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.17 to 0.43 ns | same | W2 (9d270f1) |
| Read-data register to its data pin | within 75 um | 50.5 um at most | same | L2, W2 (9d270f1) |
| Starting utilization in the frozen outline | 52% | 51.50% (56.44% final, spares included) | same | W2 (9d270f1) |
| Spare cells | about 2% of the cells | 928 in 58 clusters (2.36% of 39,363), 12,839 um2 (1.11%), all free | same | W2 (9d270f1) |
| Static IR drop | 3% per rail | 0.053% at 64.0 mW | 0.062% at 74.4 mW | W2 (9d270f1); R5 (8839849) |
| Hold buffers | under 8% of cell area | 1.85% (spares in the base) | same | W2 (9d270f1) |
| Cells outside the approved list | zero in every netlist | zero | same | W2 (9d270f1); R5 (8839849) |
| DRC and LVS | clean | 0 markers (main rules), LVS clean; 0 markers with the extra rules | same | W2 (9d270f1); R5 (8839849) |
| Timing models against sign-off | no port optimistic | every port 3.4 to 40.9 ps pessimistic, setup and hold, three corners | same | W2 layout (models of 8839849); R5 (8839849) |
| Size | about 33,000 cells | 39,363 cells at synthesis | same | W2 (9d270f1) |
| Mutants caught | 85% and 70% | 93.3% and 95% | same bench | W2 (9d270f1); R5 (8839849) |
| Line and branch coverage | 90% | 100% and 99.1% | same bench | W2 (9d270f1); R5 (8839849) |

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` lists nothing. The points below are known and written down.

- The design is 19% over the planned 33,000 cells, because the transform
  registers do not fit the plan's bank estimate (records S1 and T2). It
  lies within the specification's `cells` limit. Synthesis also keeps 30
  write-data registers that nothing reads, for a later metal-only change.
- The drill of the metal-only means (records D1 and D2) is mapped, routed
  and proved, but not signed off. The router found one spare inverter
  output shut in by held wiring in run W1, and on release 1.4's layout it
  moved one extended net's Metal5 wire for another, so that three spares
  were left out. A later change must expect a few spares near dense wiring
  to be unusable.
- Sign-off prices each SRAM's clock pin from the duties of its enables
  taken as independent. From the accesses per frame and Liberty's energy
  per access the macros would draw about 8.5 mW more at 137.5 MHz (power
  analysis of run W2). The IR drop would stay far within its limit.
- On B0's layout the ECO stage sized the `turn[0]` drivers, as it always
  does, and mended one real slew miss (1.092 ns at sign-off) with a
  buffer. Its setup and hold edits have run only on trial layout A7 and on
  planted limits (records M1, M2).
- The butterfly's sequential proof, now with its index-0 assumption
  asserted in the RTL, says nothing of whether the sequencer keeps that
  assumption beyond the bench's runs.
- The IR drop is fed at every TopMetal1 strap of the block. The chip's grid
  drop adds to it within the 3% (doc/integration.rst, section 6).
- The rows have no Metal5 straps (specification section 11).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).
- The bench is no longer locked. It must return to the lock, as B0's,
  before any job that pushes speed, power or area.

## Release 1.3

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
| `formal/` | sequential proof of the butterfly against release 1.0, RTL difference proof against stepping A1 |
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
the proof that B0's RTL differs from stepping A1's only in ID bit 0 with
its planted faults, the bench in the simulator at both grades with the
planted FLAGS faults and the planted butterfly index fault, the four-state
reset simulation, the flow through detailed placement with the
approved-list audit, the floorplan and scan check, the spare count and the
scan shift simulation (each also shown failing on a planted fault), the
equivalence proofs of the synthesized and placed netlists, and the early
sign-off run of both grades on the placed design. It needs the full git
history, since the RTL difference proof reads stepping A1's RTL from
release 1.2's commit.

`make signoff` rebuilds every stage from a clean checkout: B0 to the GDS
with its ECO stage, and B0's kept database with the drill of the
metal-only means on it. It runs the project's own checks, the proofs
against earlier RTL (`make equiv-release` and `make equiv-butterfly`,
which need release 1.0's commit in the history, and `make
rtl-difference`), the whole sign-off at each grade beside the extra-rule
DRC run, then builds and checks the hand-off views against the DEF, the
RTL and each grade's sign-off run, and writes the power analysis. `make
release` does the same with the release bars. `make views` alone builds
the views for chip integration (GDS, LEF, netlist, func SDC of each grade
and the shift SDC, Liberty and SPEF at three corners, pin order, scan
chain order and the audit of every netlist), described in
[doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst).
