# Carrier channelizing router

`carrier_router` is the carrier channelizing router of a public-safety DAS hub
chip. It splits four wideband AXI4-Stream inputs into 16 channels each with a
2x oversampled polyphase analysis bank and a 16-point FFT, moves the 64
carrier slots by an APB-written map, and rebuilds four wideband outputs with
an inverse FFT and a polyphase synthesis bank. Eight 16x16 multiply-accumulate
lanes run a fixed 320-cycle frame schedule at 137.5 MHz. The block is one flat
level in IHP SG13G2, on the fab's approved cell list, with ten SRAM macros.

![Routed layout with its clock wiring, run F2](doc/layout.png)

The picture shows the routed strip of run F2 with the supply and signal
wiring hidden: analysis lines and the coefficient memory along the north
edge, synthesis lines and the routing buffer along the south edge, and the
clock tree spread over the cell rows between them.

## Status

The block is **signed off** and released as 1.0: the whole sign-off run C1
gave SIGNOFF PASS with the release bars on commit fd3959d, whose
specification limits hold the frozen outline, with every check of both
modes at the slow, typical and fast corners, and the project's own checks
passed on the same layout. The release run R1 rebuilt that layout from a
clean checkout of commit e5c667b and passed again. The layout is the one
of runs F2 and F3, unchanged. The RTL is frozen
(specification section 13). Each figure below names the run in
[runs/](runs/README.rst) that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die outline | at most 3,058,600 um2 | 3,058,599 um2 (3457.92 x 884.52 um) | C1 |
| Sample period per stream | at most 40 cycles | 40 cycles | C1 |
| Latency, last input to first dependent output | at most 700 cycles | 529 cycles | C1 |
| Setup, slow corner, func and shift, 5% OCV, 220 ps | no negative slack | +0.778 ns func, +19.357 ns shift | C1 |
| Hold, slow and fast, 50 ps | no negative slack | +0.190 ns slow, +0.054 ns fast | C1 |
| Core clock skew | 0.6 ns | 0.155 ns (sign-off), 0.165 ns (own script) | C1, F2 |
| Starting utilization | 52% | 51.85% (55.8% after the tree and repair) | P1, F2 |
| Static IR drop | 3% per rail | 0.06% (0.72 mV) in the block, fed at its TopMetal1 straps; 2.94% left to the chip | C1 |
| Hold buffers | under 8% of cell area | 1.81% | F2 |
| Cells outside the approved list | zero in every netlist | zero in all 8 netlists, synthesis to the hand-off netlist | C1 |
| DRC and LVS | clean | 0 markers (main rules), LVS clean | C1 |
| Size | about 33,000 cells | 40,564 cells (33,213 at four lanes) | F2, S2 |
| Mutants caught | 85% and 70% | 93.3% and 95% | C1 |
| Line and branch coverage | 90% | 100% and 99.1% | C1 |

No check stands open, so the project has no `signoff/pending` file. The
points below are known and written down.

- The design is 23% over the planned 33,000 cells, because the transform
  registers (2,048 bits a bank) do not fit the plan's bank estimate
  (record S1). It lies within the specification's `cells` limit.
- The DRC of runs F2 and C1 used the kit's main rules, which a release of
  this size uses. Run F1, on the same DEF, also ran the extra rules and
  found no marker.
- The IR drop is fed at every TopMetal1 strap of the block. The chip's grid
  drop adds to it within the 3% (doc/integration.rst, section 6).
- The rows have no Metal5 straps (specification section 11).
- The placer packs the eight transforms between slices 1 and 2 (run V2);
  the specification describes the layout as placed.
- The timing models are optimistic against sign-off by up to 99 ps at the
  slow corner, because a Liberty check arc carries no derate
  (doc/integration.rst, section 9).
- The retimed registers' unreachable start states are argued from the RTL,
  not shown by a counterexample (record C1).

## Release 1.0

Release 1.0 is commit e5c667b. Its release run R1 ([record](runs/r1_release.rst))
rebuilt the block from a clean checkout with `make release` in 13.6 minutes
and gave SIGNOFF PASS under the release bars (30 checks passed, 4 with
nothing to judge), then built the hand-off set and passed its check.

Closed in this release: the whole sign-off at the frozen outline (runs C1
and R1); parasitic and timing views true to each corner and compared with
sign-off port group by port group; the constraints of both modes, the scan
chain order and an audit of every netlist in the hand-off set; the worst
paths of the signed-off layout (record C1); the unit placement, measured
and written into the specification (run V2), and slice regions tried and
not taken (run G1); the IR share and straps for the chip
([integration notes](doc/integration.rst)).

Open, and written down: the cell count over the estimate, the rows
without Metal5 straps, the model optimism of integration section 9, and
the retimed registers' start states argued rather than shown (list above).
No check stands open and there is no `signoff/pending` file.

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
| `signoff/` | sign-off configuration and the specification's limits |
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
mutants and coverage), the four-state reset simulation, the flow through
detailed placement with the approved-list audit, the floorplan and scan
check and the scan shift simulation (each also shown failing on a planted
fault), the equivalence proofs of the synthesized and placed netlists, and
the early sign-off run on the placed design. It takes about six minutes.

`make signoff` rebuilds every stage from a clean checkout to the GDS, runs
the project's own checks and the whole sign-off, and then builds and checks
the hand-off views against the DEF, the RTL and that sign-off run. `make
release` does the same with the release bars. `make views` alone builds the
views for chip integration (GDS, LEF, netlist, SDC for both modes, Liberty
and SPEF at three corners, pin order, scan chain order and the audit of
every netlist), described in [doc/integration.rst](doc/integration.rst)
with the pin order in [doc/pin_order.rst](doc/pin_order.rst).
