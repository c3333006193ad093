# Carrier channelizing router

`carrier_router` is the carrier channelizing router of a public-safety DAS hub
chip. It splits four wideband AXI4-Stream inputs into 16 channels each with a
2x oversampled polyphase analysis bank and a 16-point FFT, moves the 64
carrier slots by an APB-written map, and rebuilds four wideband outputs with
an inverse FFT and a polyphase synthesis bank. Eight 16x16 multiply-accumulate
lanes run a fixed 320-cycle frame schedule at 137.5 MHz. The block is one flat
level in IHP SG13G2, on the fab's approved cell list, with ten SRAM macros.

![Placed layout, run P1](doc/layout.png)

The picture shows the placed strip of run P1: analysis lines and the
coefficient memory along the north edge, synthesis lines and the routing
buffer along the south edge, stream pins north and south, APB and test pins
on the west edge.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
to detailed placement are complete; clock tree, routing, GDS and the whole
sign-off run are the next work. The figures below come from commit 8f21aba;
each names the run in [runs/](runs/README.rst) that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample period per stream | at most 40 cycles | 40 cycles | B1 |
| Latency, last input to first dependent output | at most 700 cycles | 529 cycles | B1 |
| Setup, slow corner, func, 5% OCV, 220 ps | no negative slack | +1.142 ns, ideal clocks, placed | P1 |
| Hold, slow and fast | no negative slack | not yet measured (no clock tree) | |
| Core clock skew | 0.6 ns | not yet measured | |
| Starting utilization | 52% | 51.85% | P1 |
| Static IR drop | 3% per rail | not yet measured | |
| Hold buffers | under 8% of cell area | not yet measured | |
| Cells outside the approved list | zero in every netlist | zero in synthesis, floorplan and placement | S1, P1 |
| Size | about 33,000 cells | 40,574 cells (33,213 at four lanes) | S1, S2 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | B1 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, ten runs |
| `model/` | bit-exact reference model, its check and the vector generator |
| `tests/cases/` | vector sets written by the model |
| `constraints/` | SDC for the layout flow and for the modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, placement |
| `scripts/` | approved cell list and audit, floorplan and scan check |
| `tools/` | the tool layer: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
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

It runs the model check, the sign-off function checks (lock, design, bench
and mutants), the flow through detailed placement with the approved-list
audit and the floorplan and scan check (each also shown failing on a planted
fault), the equivalence proofs of the synthesized and placed netlists, and
the early sign-off run on the placed design.
