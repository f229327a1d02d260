# Barito-VRS

Barito-VRS is the deferred attribute-fetch and vertex re-shade scheduler of a
tile-based GPU. It takes the index fetch response of the position-only pass,
keeps the indices of surviving triangles, shades each unique vertex once in
32-lane attribute-shader waves and hands assembled triangles to setup in list
order. It is built in ASAP7 at 800 MHz as eight hardened slice partitions
(`vrs_slice`, one per tile stream) around a shared top (`vrs_top`), with 48
fakeregfile SRAMs, in SystemVerilog and OpenROAD-flow-scripts with our own Tcl
hooks.

![Routed top with its eight slices](runs/vrs_top_routed.png)

The routed top above (run I of "Closure of the base revision") has its
eight slices in two rows around the 41 um spine, which holds the top's own
cells and wiring. The cluster wiring crosses the rows at the channels between
slices 0 and 1 and slices 2 and 3.

## Status

Figures below come from the databases built by the flow of commit 7169ff0
(top run I, on slice run 7 of commit 01b4648) and from the sign-off runs on
them. The record is `runs/closure_base.rst`.

- **Both levels of the base revision pass sign-off, each in a run of its
  own.** Slice sign-off run 8 gives SIGNOFF PASS (setup +24.3 ps at SS, hold
  +2.8 ps at FF, IR drop 0.745%, 48.2% utilization). Top sign-off run 5 on
  run I passed every check; its verdict was FAIL only because the pending
  rows for slack and clocks no longer had a miss. Those rows are removed, and
  top sign-off run 6 on run I gives SIGNOFF PASS with `--record` (29
  checks): setup +12.3 ps at SS, hold +12.9 ps at FF, port register skew
  26.7 ps, clock pin slew 33.5 ps, IR drop 0.56% and 0.52%.
- **Not yet signed off as the specification asks:** one `make signoff` from
  a clean checkout has not run, and flat timing of the hierarchy misses
  setup by 3.2 ps at SS on `disp_ready[3]` (see the open items).
- **RTL.** One change since the freeze at e4126c5, with its report lines in
  commit 0864390: the dispatch clusters hold a stalled port through the
  registers' data input instead of the clock gate enable.
- **Final revision.** `eco/final.patch` and `make final-sources` build it,
  and `REV=final` builds both levels in the base's floorplan, read from the
  base's databases. Its bench passes on both levels' configurations. The
  final slice is placed (31,559 cells after synthesis, 47.4% placed
  utilization) and detail routed in that floorplan with no violation
  (`runs/final_slice.rst`); its ECO had not finished when this commit was
  made, and nothing of it is signed off.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice +24.3 ps; top +12.3 ps (`disp_ready[3]`); flat -3.2 ps on the same input | slice sign-off run 8, top sign-off runs 5 and 6, `make flat-timing` |
| Hold at FF, and in shift | 10 ps uncertainty | slice +2.8 ps; top +12.9 ps; flat +2.8 ps | same |
| Fabric clock | 2,500 ps | met | top sign-off run 5 |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | bench `test=workload`, both sign-off runs |
| Hit latency | at most 14 cycles | 14 | bench `test=latency` |
| Slice utilization | 50% routed | 48.2% (4,464.4 um2 of cells, 9,260.8 um2 of core less macros) | slice run 7, `make levels-check` |
| Die area (frozen outline) | slice 11,625 um2, top 125,700 um2 | slice 11,367 um2 (134.08 x 84.78 um); top 123,023 um2 (562.5 x 218.7 um) | sign-off runs, goals |
| Top channels | at most 10 um | 5.98 to 6.03 um between slices, 4.05 to 4.12 um to the die edge | `make levels-check` |
| SLVT share | at most 25% of cells | slice 12.2%, top 4.8%, chip 11.3% | `make levels-check` on runs 7 and I |
| Slice cells | 25,000 planned | 29,691 synthesized, 31,899 placed | slice run 7 |
| Top cells, own logic | 14,000 planned | 34,558 placed, with 9,531 hold buffers | top run I |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.745% (5.2 mV); top 0.56% VDD, 0.52% VSS | slice sign-off run 8, top sign-off run 5 |
| Power, workload | none given | slice 16.89 mW; block 143.8 mW (estimate, slices by their own runs) | slice sign-off run 8, top sign-off run 5 |
| Clock balance at port registers | 62.5 ps | top 26.7 ps at SS (run 4: 83.1 ps); slice 29.0 ps | top sign-off run 5, slice sign-off run 8 |
| Clock pin slew at TT | 60 ps | top 33.5 ps (run 4: 71.6 ps) | top sign-off run 5 |
| Top clock insertion at SS | planned about 740 ps | 748.1 ps target after the tree; 697 ps mean at the port registers after routing | top run I, top sign-off run 5 |
| Scan shift | every chain | 4 slice chains (run 7) and 36 top chains (run I) shift with no error | `make scan-slice scan-top` |
| Global route overflow, DRC | 0 | slice 0 and 0; top 0 and 0 | slice run 7, top run I |
| Mutants | 85% of all, 70% of control | slice 30 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | mutant runs of the bench of 0e1d424 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off runs |

The four-state reset check (`make xcheck`) passed on the RTL of 0864390. The CI steps of `make ci` passed 9 of 9
on a fresh clone of commit 4770b5f with an empty home folder, in 14.4
minutes, beside the final slice's ECO run (12.1 minutes on 002f9d9).

Open items:

- `make signoff` has not run from a clean checkout in one go, so the base
  revision is not signed off as the specification defines it.
- Flat timing of the hierarchy (`make flat-timing` on run I): setup -3.2 ps
  at SS from `disp_ready[3]` into cluster 3's skid registers, where the top's
  own sign-off reads +12.3 ps. The flat session places each port budget on
  the register nearest the mean clock arrival of all registers, the slices'
  included (760.5 ps against 744.9 ps in the top's run). Hold at FF passes
  (+2.8 ps, inside a slice). The shift mode is not timed flat.
- The top's ECO routes every signal net again, and in run I its detailed
  route peaked at 47.7 GB of the machine's 48.3 GB (the main detailed route
  peaked at 36.1 GB). A clean-checkout run can be stopped by the kernel here.
- Top hold buffers: 9,217 after the tree and 314 in the ECO (run H: 8,296
  and 1,577). Slice outputs launch about 20 ps ahead of the top's registers at
  FF although the two are balanced at SS, and the input ports' budgets start
  at the mean clock with no minimum delay.
- One slice mutant survives (96, the slice's `disp_last` loaded while
  `disp_valid` is low), which changes nothing that the interface fixes.
- `flow/vrs_top/outline.tcl` sizes the spine for 949 crossing wires; the plan
  now counts 965.
- Hand-off: `make handoff` built all 28 views of the base revision (slice
  run 7, top run I) and `make handoff-check` passes; no chip-level use of
  them has been tried.
- The top's `[frozen]` check of the final revision starts from the base top
  reduced to its slices (`make frozen-start`); it has not run yet.
- The final revision is not routed or signed off at either level.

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

It runs the lint, the document build, the four-state reset check, `signoff
run --only lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the slice, the slice flow through global and
detailed placement with its stage checks, our floorplan and scan check, and
`signoff run --early` on the placed slice and on the top's netlist.

`make signoff` builds both levels to GDS, runs the sign-off command on the
slice and then the top, and our own checks: the four-state reset check, the
scan shift through every chain (`make scan-slice scan-top`), flat timing
across the hierarchy at SS and FF (`make flat-timing`) and the level targets
(`make levels-check`: utilization, channels, Vt mix). It takes several hours.
Other targets: `make slice-place`, `make top-synth`, `make slice-views`,
`make bumps` (the top's supply bumps for the sign-off, after a floorplan
change), `make model` (Murphi models, outside CI).

`build/` may be a link to a folder elsewhere; every stage reruns when the
content of its inputs changes.
