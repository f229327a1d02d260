# Barito-VRS

Barito-VRS is the deferred attribute-fetch and vertex re-shade scheduler of a
tile-based GPU. It takes the index fetch response of the position-only pass,
keeps the indices of surviving triangles, shades each unique vertex once in
32-lane attribute-shader waves and hands assembled triangles to setup in list
order. It is built in ASAP7 at 800 MHz as eight hardened slice partitions
(`vrs_slice`, one per tile stream) around a shared top (`vrs_top`), with 48
fakeregfile SRAMs, in SystemVerilog and OpenROAD-flow-scripts with our own Tcl
hooks.

![Placed slice, density map](runs/vrs_slice_placed.png)

The placed slice above (run "Slice placement, base revision"): six register
files along the back edge, the M6 reservation band over the south third, all
pins on the south edge.

## Status

The base revision is at the trial netlist: full RTL of both levels, the
testbench, constraints, and the slice flow through detailed placement. Nothing
is signed off. Routing, clock trees, hand-off views and the final revision are
open.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice placed WNS +59.6 ps, ideal clocks | slice placement run |
| Hold at FF | 10 ps uncertainty | not repaired yet (placed, ideal clocks: -14.3 ps) | slice placement run |
| Fabric clock | 2,500 ps | not timed yet | |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | bench run `test=workload` |
| Hit latency | at most 14 cycles | 14 | bench run `test=latency` |
| Slice utilization | 50% routed | 44.7% placed | slice placement run |
| SLVT share | at most 25% of cells | 16.8% placed slice | slice placement run |
| Slice cells | 25,000 planned | 29,542 synthesized | slice placement run |
| Top cells, own logic | 14,000 planned | 17,666 synthesized | top synthesis |
| Static IR drop | 0.8% slice, 1.2% top | not run | |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only mutants`, top |

Figures come from commit 1823c38 (RTL, bench) and b8c0bd5 (flow); see
`runs/` for each run's record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` holds our simulation models of the register files |
| `tb/`, `model/` | self-checking testbench and its transaction-level reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, make rules in `flow/flow.mk` |
| `scripts/` | our own floorplan and scan check |
| `signoff/`, `designs/` | sign-off configuration by level; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface specification, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Tools: OpenROAD, OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, rumur (for
`make model`) and the `signoff` command, which is the project's sign-off. Only
a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It runs the lint, the document build, `signoff run --only
lock,design,bench,mutants` on the top and `--only lock,design,bench` on the
slice, the slice flow through global and detailed placement with its stage
checks, our floorplan and scan check, and `signoff run --early` on the placed
slice and on the top's netlist. Other targets: `make slice-place`,
`make top-synth`, `make model` (Murphi models, outside CI).

`build/` may be a link to a folder elsewhere; every stage reruns when the
content of its inputs changes.
