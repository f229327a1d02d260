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

The placed slice above (run "Slice placement, base revision") has six
register files along its back edge, the M6 reservation band over the south
third and all pins on the south edge. Below it in Status is the placed top
with its eight slices around the spine.

## Status

The base revision is in its first full pass. The slice is clocked, routed to
GDS and judged by the sign-off command in full; the top is placed with its
clock tree but not routed. Nothing is signed off. The misses stand in
`signoff/pending` and the slice's run in `runs/slice_route_base.rst`.

Slice, sign-off run 2 (commit 1b703d4, the routed ECO with 5 ps margins):
setup +3.3 ps at SS, hold -1.7 ps at FF on eight register file inputs, 18
slew misses on the scan enable tree (337 ps against 320 ps), no router marker,
DRC and LVS pass, static IR drop 0.63% against the 0.8% share, 17.0 mW in the
workload, gate simulation, coverage (100% of lines and branches) and mutants
pass. The third ECO round is routed and not judged yet.

Top: after its tree, setup is -558.7 ps and hold -134.1 ps on the estimate,
because the tree does not carry the slices' internal insertion of about
345 ps; global routing stopped at 228 overflow. Balancing the top's registers
to the slices' insertion is the next work.

RTL freeze is not declared yet.

![Placed top, density map](runs/vrs_top_placed.png)

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice +39.0 ps, top +36.4 ps, placed, ideal clocks | placement runs |
| Hold at FF | 10 ps uncertainty | not repaired yet (placed, ideal clocks: slice -13.7 ps, top -3.1 ps) | placement runs |
| Fabric clock | 2,500 ps | +663 ps on the hclk group, placed, ideal clocks | top placement run |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | bench run `test=workload` |
| Hit latency | at most 14 cycles | 14 | bench run `test=latency` |
| Slice utilization | 50% routed | 45.0% placed | slice placement run |
| Top channels | at most 10 um | 6 um between slices, 4.05 um to the die edge | top placement run |
| Die | none given | 563.6 x 205.7 um (plan 506 x 182) | top placement run |
| SLVT share | at most 25% of cells | slice 12.1%, top 6.7%, placed | placement runs |
| Slice cells | 25,000 planned | 29,691 synthesized | slice placement run |
| Top cells, own logic | 14,000 planned | 17,666 synthesized | top synthesis |
| Static IR drop | 0.8% slice, 1.2% top | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff --only mutants`, top |

Bench and mutant figures come from commit e4126c5 and were repeated by the
CI steps on commit c379b25 (9 steps passed, 27 minutes). The slice figures come
from the second slice placement run, on commit cee37a8; the top figures from
the top placement run on the RTL of commit 1823c38, before the wave-timeout
and configuration-crossing fixes. The spine had to grow from the planned
15 um to 28.08 um to route globally (77 overflow left), which is why the die
is taller than planned.

Open items:

- Clock trees, hold repair, routing, extraction, timing at both corners with
  parasitics, power, IR drop, DRC and LVS at both levels.
- The fetch bus reaches the far slices with a 411 ps slew at the placed top,
  over the 320 ps limit of one port buffer; repair after placement must fix it.
- With the flow's constraints, which leave `scan_en` free, the top's worst
  placed path is the `scan_en` fanout at -373 ps; placement repairs no timing,
  so this waits for repair after the clock tree. Functional mode holds it at 0.
- Hit latency sits exactly at the limit of 14 cycles; an added register stage
  on the slice's fast path would break it.
- Two control mutants survive (the cluster pointer of the crossbar and the
  acknowledge toggle's reset); both change only timing that the interface
  specification leaves free.
- Coverage has not joined CI yet (it reaches 100% of lines and 97% of
  branches on an earlier bench).
- Hand-off views, `make signoff`, the final revision.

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
