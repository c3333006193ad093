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

![Routed layout of stepping A0 with its clock wiring, run E2](doc/layout.png)

The picture shows the routed strip of stepping A0 (run E2) with the supply
and signal wiring hidden: analysis lines and the coefficient memory along
the north edge, synthesis lines and the routing buffer along the south
edge, and the clock tree spread over the cell rows between them.

## Status

Release 1.2 has two steppings of the same die, pins, macros and straps,
and both are **signed off** at both speed grades. Stepping A0 (all layers,
ID 0x43485201) has the function of release 1.1, 58 spare clusters, every
SRAM read-data register at its macro's pins and a scripted ECO stage on
the routed database. Stepping A1 (metal only, ID 0x43485202, FLAGS bit 16
COMMIT_APPLIED) is wired from A0's spare cells without adding, removing,
moving or resizing a cell. The whole sign-off runs E2 (A0) and N2 (A1) on
commit db44f60 gave SIGNOFF PASS for all four configurations, and the
release runs R3 (d4186ee) and R4 (d97e6ac, the whole `make release`
with exit 0) rebuilt both steppings from clean checkouts to the same DEFs
and passed again with the release bars. The figures name the run in
[runs/](runs/README.rst) and the commit; where both grades or both
steppings share a figure it is given once.

| Target | Limit | A0, 137.5 MHz | A0, 160 MHz | A1, 137.5 MHz | A1, 160 MHz | Run, commit |
|---|---|---|---|---|---|---|
| Die outline | 3457.92 x 884.52 um, at most 3,058,600 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same | same | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Sample period per stream | at most 40 cycles | 40 | 40 | 40 | 40 | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Latency | at most 700 cycles | 529 | 529 | 529 | 529 | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.330 ns | +0.307 ns | +1.330 ns | +0.307 ns | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Setup, shift | no negative slack | +19.352 ns | same | same | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Hold, slow and fast, 50 ps | no negative slack | +0.198 ns slow, +0.055 ns fast | same | same | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Transition | 1.0 ns on every net | no pin over its limit | same | same | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Core clock skew | 0.6 ns | 0.299 ns (sign-off); 0.336 ns slow, 0.129 ns fast (own script) | same | same layout clocks | same | E2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| SRAM clock offsets | 0 to 0.6 ns ahead | 0.18 to 0.48 ns | same | same | same | E2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Read-data register to its data pin | within 75 um | 68.3 um at most | same | same cells | same | E1 (36993a9); R3 (d4186ee), R4 (d97e6ac) |
| Starting utilization in the frozen outline | 52% | 51.55% (56.28% final, spares included) | same | same cells | same | E2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Spare cells | about 2% of the cells | 928 in 58 clusters (2.35% of 39,462), 12,839 um2 (1.12%) | same | 26 used | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Static IR drop | 3% per rail | 0.051% at 63.8 mW | 0.060% at 74.1 mW | 0.051% at 63.8 mW | 0.060% at 74.1 mW | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Hold buffers | under 8% of cell area | 1.89% (spares in the base) | same | same cells | same | E2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Cells outside the approved list | zero in every netlist | zero | same | zero | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | same | same | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Metal-only change | no cell added, removed, moved or resized; at most the patch's 51 nets rerouted | - | - | 0, 0, 0, 0; 51 nets; Via4 and above unchanged | same | N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Size | about 33,000 cells | 39,462 cells at synthesis | same | 39,396 (A1's RTL) | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Mutants caught | 85% and 70% | 93.3% and 95% | same bench | 93.3% and 95% (A1 bench) | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |
| Line and branch coverage | 90% | 100% and 99.1% | same bench | 100% and 99.1% | same | E2, N2 (db44f60); R3 (d4186ee), R4 (d97e6ac) |

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` lists nothing. The points below are known and written down.

- The design is 20% over the planned 33,000 cells, because the transform
  registers do not fit the plan's bank estimate (records S1 and T2). It
  lies within the specification's `cells` limit. Synthesis of A0 also
  keeps 32 unread write-data registers for metal-only changes.
- The ECO stage of A0 found no item to mend on its own layout beyond the
  `turn[0]` drivers that it always sizes, so its slew, buffer and hold
  edits ran only on trial layout A7 and on planted limits (record M2).
- The sequential proof of the butterfly's rotation assumes that the first
  input after a reset has index 0, which the RTL gives and the bench does
  not assert (record T2, section 3).
- In A1, three spare flops near the register file count as used because
  A0's hold repair buffered their scan outputs, so the flag took a flop
  one cluster further (record N1).
- The A1 bench's new run meets a FLAGS clear with a map copy by timing an
  APB write against the boundary, which relies on every register write
  taking the same number of cycles (record A1F).
- The DRC used the kit's main rules, which a release of this size uses.
  The extra rules last ran in release 1.0 (run F1).
- The IR drop is fed at every TopMetal1 strap of the block. The chip's grid
  drop adds to it within the 3% (doc/integration.rst, section 6).
- The rows have no Metal5 straps (specification section 11).
- The timing models are optimistic against sign-off at the slow corner,
  because a Liberty check arc carries no derate (doc/integration.rst,
  section 9).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).

## Release 1.2

Release 1.2 is commit 0d07689, which is d4186ee with A1's chain order
rule restored. Rebuild it with `make release` in a checkout of that commit, with an empty `build/`. That rebuilds stepping
A0 with its ECO stage, keeps A0's final database in `build/a0/`, applies
`eco/rtl.patch` and `eco/bench.patch` to a copy in `build/a1/src`, maps
`eco/netlist.patch` onto A0's spares, routes the changed nets with every
other net held, runs the project's checks of both steppings, the four
sign-off runs and both hand-off sets (`build/views/` for A0,
`build/a1/views/` for A1). Its release run R3
([record](runs/r3_release.rst)), in a fresh clone of d4186ee, rebuilt both
steppings to the DEFs of runs E2 and N2 and gave SIGNOFF PASS under the
release bars in all four configurations (30 checks passed for A0 and 31,
frozen included, for A1, in each grade), then built and checked A0's
views. It stopped at A1's views on a rule lost from the Makefile, which
commit 0d07689 restores, and that step then passed in the same clone. Run R4,
a whole `make release` in a fresh clone of d97e6ac (0d07689 with records
and README only added), ended with exit 0 after 76 minutes: the same
DEFs, SIGNOFF PASS under the release bars in all four configurations,
and both steppings' views checked (record R4 in the same file).

Closed in this release: spare clusters (specification section 15); the
read-data registers at their pins with the floorplan check failing again
beyond 75 um; the ECO stage on the routed database (specification section
16, record M2); the butterfly's rotation proved against release 1.0
(record T2); stepping A1 (records A1F and N1, N2; specification section
14 and doc/interface.rst). The review findings X1 to X3 and E1 to E5 are
in [doc/design_review.rst](doc/design_review.rst), section 3.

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
| `rtl/` | SystemVerilog RTL of stepping A0, one module per file |
| `eco/` | stepping A1: RTL, bench and netlist patches, its make includes and routing scripts |
| `formal/` | sequential proof of the butterfly against release 1.0 |
| `tb/` | self-checking top-level testbench (eleven runs), scan shift and four-state reset benches |
| `model/` | bit-exact reference model, its check and the vector generator |
| `tests/cases/` | vector sets written by the model |
| `constraints/` | SDC for the layout flow and for the modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, clock tree, repair, routing |
| `scripts/` | approved cell list and audit, floorplan and scan check, skew, hold share, utilization, chain trace |
| `tools/` | the tool layer: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each stepping and grade, and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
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
mutants and coverage, the bench again at the 160 MHz grade's period, and
lock, design and bench of stepping A1's configurations on the patched
copy), the proof that A1's RTL differs from A0's only in ID bits 1:0 and
FLAGS bit 16, the four-state reset simulation, the flow through detailed
placement with the approved-list audit, the floorplan and scan check, the
spare count and the scan shift simulation (each also shown failing on a
planted fault), the equivalence proofs of the synthesized and placed
netlists, and the early sign-off run of both grades on the placed design.

`make signoff` rebuilds every stage of both steppings from a clean
checkout: A0 to the GDS with its ECO stage, A0's kept database, and A1
wired from A0's spares and routed with every other net held. It runs the
project's own checks of both steppings, the proofs against earlier RTL
(`make equiv-release`, which needs release 1.0's commit in the checkout's
history, and `make equiv-butterfly`), the whole sign-off of each stepping
at each grade, and then builds and checks the hand-off views of each
stepping against its DEF, its RTL and each grade's sign-off run. `make
release` does the same with the release bars. `make views` alone builds
A0's views for chip integration (GDS, LEF, netlist, func SDC of each grade
and the shift SDC, Liberty and SPEF at three corners, pin order, scan
chain order and the audit of every netlist) and `make a1-views` A1's,
described in [doc/integration.rst](doc/integration.rst) with the pin
order in [doc/pin_order.rst](doc/pin_order.rst).
