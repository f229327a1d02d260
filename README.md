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

The routed top above (run E of "Top clock tree and routing, base revision")
has its eight slices in two rows around the 41 um spine, which holds the top's
own cells and wiring. The cluster wiring crosses the rows at the channels
between slices 0 and 1 and slices 2 and 3.

## Status

The base revision has been through the whole flow at both levels once.

- **The slice is signed off.** `signoff run signoff/vrs_slice.toml` gives
  SIGNOFF PASS (slice sign-off run 6, database of the routed ECO round 3,
  built by the flow of commit 3d86d2a with the ECO margins of 1b703d4, checked
  with the bench of commit ea8ff4c). Its figures are in `runs/signoff.csv`
  and its record in `runs/slice_route_base.rst`.
- **The top is routed to GDS and not signed off.** Its first sign-off run
  (database of commit c52f343 with the slice GDS named for the merge, bench
  of ea8ff4c) failed ten checks. Every miss stands in `signoff/pending` and
  in `runs/top_route_base.rst`. The timing and slew misses wait for a routed
  ECO at the top, the power and parasitics misses for plain names on the
  post-tree buffers (fixed in the flow, not rebuilt), and the DRC markers for
  a via pitch in the top grid. The AHB-Lite allowances and the clock
  crossings, listed since, pass in a run of those two checks alone, and the
  levels check passes once the slice's own run has finished.
- **RTL freeze.** The RTL is frozen at commit e4126c5; `rtl/` has not changed
  since. None of the runs above called for an RTL change. From here on an RTL
  change needs a reason from a report, a review or a failing test, written in
  its commit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice +1.6 ps; top -29.0 ps on one output (`cmpl_ready[3]`); flat -13.6 ps on the same path | slice run 6, top run 1, flat timing |
| Hold at FF, and in shift | 10 ps uncertainty | slice +9.4 ps; top -18.5 ps at FF (59 endpoints, the same in shift); flat -10.1 ps | same |
| Fabric clock | 2,500 ps | met in top run 1 | top run 1 |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | bench `test=workload`, top run 1 |
| Hit latency | at most 14 cycles | 14, now also failed by the bench if exceeded | bench `test=latency`, top run 1 |
| Slice utilization | 50% routed | 51.3% (4,754.4 um2 of cells, 9,260.8 um2 of core less macros) | slice run 3, `make levels-check` |
| Top channels | at most 10 um | 5.98 to 6.03 um between slices, 4.05 to 4.12 um to the die edge | `make levels-check` |
| Die | none given yet | 562.5 x 218.7 um, spine 41.04 um | top run E |
| SLVT share | at most 25% of cells | slice 10.7%, top 6.1%, chip 10.2% | `make levels-check` |
| Slice cells | 25,000 planned | 29,691 synthesized, 26,588 logic cells routed | slice run 6 |
| Top cells, own logic | 14,000 planned | 17,861 synthesized | top run 1 |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.64% (4.45 mV); top not measured (power stopped) | slice run 6, top run 1 |
| Power, workload | none given | slice 16.96 mW; top not measured | slice run 6 |
| Clock balance across levels | 62.5 ps | top registers within 18.6 ps of each slice's port registers at SS | flat timing |
| Scan shift | every chain | 4 slice chains and 36 top chains shift with no error | `make scan-slice scan-top` |
| Global route overflow, DRC | 0 | slice 0 and 0; top 0 overflow, 37,742 V6 spacing markers | runs |
| Mutants | 85% of all, 70% of control | slice 28 of 30 and 18 of 20; top 30 of 30 and 19 of 20 | mutant runs of the bench of ea8ff4c |
| Coverage | 90% of lines and branches | 100% and 100% | slice run 6 |

The CI steps of `make ci` passed on a fresh clone of commit 2f8c9f2 with an
empty home folder (9 of 9 steps, 29 minutes); the later commits change the
top's shift SDC, which a run of the constraint checks passed, and documents.

Open items:

- Top: routed ECO (slew and hold), plain buffer names (power, IR,
  parasitics), the M2 to M7 via pitch (DRC), a second full sign-off run,
  then `--record`.
- The shift SDC of the top lacked the reset pins' exceptions of the
  functional SDC, so `rst_n` into its synchronizer missed hold in shift by
  69.3 ps. With them, a run of the constraint and slack checks alone leaves
  shift with the functional misses only.
- The top's register tree is 900 ps deep at SS, because every branch is
  delayed to the latest clock gate. A shallower tree would need far fewer hold
  buffers (7,196 at the top).
- The slice exceeds its utilization target by 1.3 points, mostly from the
  5,283 hold buffers after its tree, on shift paths between clock branches.
  Keeping each clock gate's registers together in the chains, as the top now
  does, was not tried at the slice.
- Four slice mutants survive (19 and 23 in the primitive queue's held-block
  decode, 95 in the next-block choice, 96 in the dispatch output register).
  None changes a port behaviour that the interface specification fixes. The
  held-block decode of 19 and 23 saves at most a stall cycle and may be
  logic that the design does not need. One top mutant survives (103, the
  crossbar's cluster pointer), whose choice the specification leaves free.
- `make signoff` has not run from a clean checkout in one go. The slice's
  database comes from the committed stages, but was reached in steps, and
  the scan stitching script has changed since (for the top), so make would
  rebuild the slice from global placement.
- The final revision has not started.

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
