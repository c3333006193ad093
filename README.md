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

![Routed layout with its clock wiring, run C2](doc/layout.png)

The picture shows the routed strip of run C2 with the supply and signal
wiring hidden: analysis lines and the coefficient memory along the north
edge, synthesis lines and the routing buffer along the south edge, and the
clock tree spread over the cell rows between them.

## Status

Both speed grades are **signed off** on one layout. The whole sign-off run
C2 on commit 1c946fc gave SIGNOFF PASS for `signoff/carrier_router.toml`
(137.5 MHz) and for `signoff/carrier_router_160.toml` (160 MHz), each with
every check of both modes at the slow, typical and fast corners, and the
project's own checks passed on the same layout, rebuilt from a clean
checkout of commit 942f126 in release run R2. The figures below name the
run in [runs/](runs/README.rst) and the commit that produced them; where
both grades share a figure it is given once.

| Target | Limit | 137.5 MHz | 160 MHz | Run, commit |
|---|---|---|---|---|
| Die outline | 3457.92 x 884.52 um, at most 3,058,600 um2 | 3457.92 x 884.52 um, 3,058,599 um2 | same die | C2, 1c946fc |
| Sample period per stream | at most 40 cycles | 40 cycles (3.4375 MS/s) | 40 cycles (4.0 MS/s) | C2, 1c946fc |
| Latency, last input to first dependent output | at most 700 cycles | 529 cycles | 529 cycles | C2, 1c946fc |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.258 ns | +0.235 ns | C2, 1c946fc |
| Setup, shift | no negative slack | +19.354 ns | +19.354 ns | C2, 1c946fc |
| Hold, slow and fast, 50 ps | no negative slack | +0.201 ns slow, +0.047 ns fast | the same | C2, 1c946fc |
| Transition | 1.0 ns on every net | 0.932 ns worst, func and shift | the same | C2, 1c946fc |
| Core clock skew | 0.6 ns | 0.205 ns (sign-off); 0.229 ns slow, 0.080 ns fast (own script) | the same | C2, A3, 1c946fc |
| SRAM clock offsets | 0 to 0.6 ns ahead of their registers | 0.18 to 0.49 ns | the same | A3, 1c946fc |
| Starting utilization in the frozen outline | 52% | 51.39% (55.59% after the tree and repair) | the same | A3, 1c946fc |
| Static IR drop | 3% per rail | 0.052% (0.622 mV) at 62.1 mW | 0.060% (0.724 mV) at 72.3 mW | C2, 1c946fc |
| Hold buffers | under 8% of cell area | 1.70% | the same | A3, 1c946fc |
| Cells outside the approved list | zero in every netlist | zero in all 8 netlists | the same | C2, 1c946fc |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | the same | C2, 1c946fc |
| Size | about 33,000 cells | 39,358 cells at synthesis | the same | C2, 1c946fc |
| Mutants caught | 85% and 70% | 93.3% and 95% | the same bench | C2, 1c946fc |
| Line and branch coverage | 90% | 100% and 99.1% | the same bench | C2, 1c946fc |

No check stands open, so the project has no `signoff/pending` file, and
`tb/pending` lists nothing. The points below are known and written down.

- The design is 19% over the planned 33,000 cells, because the transform
  registers (2,048 bits a bank) do not fit the plan's bank estimate
  (records S1 and T2). It lies within the specification's `cells` limit.
- The worst 160 MHz path is a butterfly sum whose 18-bit add synthesis
  built as a carry chain behind a swap select with a 32-load fan-out
  (record C2, section 3).
- One SRAM read-data register lies 154 um from its macro, where the plan
  puts them at the pins; no cell sits on any read data net. Four layouts
  that moved the registers to the pins broke the 1.0 ns transition limit
  or setup, and a scripted ECO on the routed database that would have
  mended them was not built (record C2, section 4).
- Register copies and retimed registers cannot be proved equal to release
  1.0 by the equivalence checker, so `make equiv-release` proves every
  other change, and `make equiv-butterfly` proves the butterfly's rotation
  by a sequential proof of that unit, under the input rules that record T2
  states (section 3).
- The DRC of run C2 used the kit's main rules, which a release of this
  size uses. The extra rules last ran in release 1.0 (run F1).
- The IR drop is fed at every TopMetal1 strap of the block. The chip's grid
  drop adds to it within the 3% (doc/integration.rst, section 6).
- The rows have no Metal5 straps (specification section 11).
- The timing models are optimistic against sign-off by up to 93 ps at the
  slow corner, because a Liberty check arc carries no derate
  (doc/integration.rst, section 9).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).

## Release 1.1

Release 1.1 is commit 942f126. It adds the 160 MHz grade on the die of
release 1.0. Rebuild it with `make release` in a checkout of that commit,
with an empty `build/`. Its release run R2 ([record](runs/r2_release.rst))
rebuilt the layout of sign-off run C2 ([record](runs/c2_closure_160.rst))
in 27.7 minutes and gave SIGNOFF PASS under the release bars for both
grades (30 checks passed, 4 with nothing to judge, in each), then built
the hand-off set and passed its check at both grades.

Closed in this release: the 1.0 layout timed at 6.25 ns by endpoint class
(run T1); a 1.0 ns transition limit in every mode; function-preserving
RTL changes for the classes that missed, with the restructured ones proved
equal to release 1.0 (record T2); SRAM clock offsets derived from each
macro's read budget; one layout signed off by both configurations (run
C2); views, constraints and the views check for both grades
([integration notes](doc/integration.rst)).

## Release 1.0

Release 1.0 is commit e5c667b. Rebuild it with `make release` in a checkout
of that commit, with an empty `build/`. Its release run R1
([record](runs/r1_release.rst)) took 13.6 minutes and gave SIGNOFF PASS
under the release bars at 137.5 MHz.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (eleven runs), scan shift and four-state reset benches |
| `model/` | bit-exact reference model, its check and the vector generator |
| `tests/cases/` | vector sets written by the model |
| `constraints/` | SDC for the layout flow and for the modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, clock tree, repair, routing |
| `scripts/` | approved cell list and audit, floorplan and scan check, skew, hold share, utilization, chain trace |
| `tools/` | the tool layer: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each grade and the specification's limits |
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
mutants and coverage, and the bench again at the 160 MHz grade's period),
the four-state reset simulation, the flow through detailed placement with
the approved-list audit, the floorplan and scan check and the scan shift
simulation (each also shown failing on a planted fault), the equivalence
proofs of the synthesized and placed netlists, and the early sign-off run
of both grades on the placed design.

`make signoff` rebuilds every stage from a clean checkout to the GDS, runs
the project's own checks, the proof against release 1.0's RTL (`make
equiv-release`, which needs that commit in the checkout's history) and the
whole sign-off of both grades, and then builds and checks the hand-off
views against the DEF, the RTL and each grade's sign-off run. `make
release` does the same with the release bars. `make views` alone builds the
views for chip integration (GDS, LEF, netlist, func SDC of each grade and
the shift SDC, Liberty and SPEF at three corners, pin order, scan chain
order and the audit of every netlist), described in
[doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst).
