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

The routed top above (run F of "Top clock tree and routing, base revision")
has its eight slices in two rows around the 41 um spine, which holds the top's
own cells and wiring. The cluster wiring crosses the rows at the channels
between slices 0 and 1 and slices 2 and 3.

## Status

The base revision has been through the whole flow at both levels, the top
twice.

- **The slice is signed off.** `signoff run signoff/vrs_slice.toml` gives
  SIGNOFF PASS (slice sign-off run 6, database of the routed ECO round 3,
  built by the flow of commit 3d86d2a with the ECO margins of 1b703d4, checked
  with the bench of commit ea8ff4c). Its figures are in `runs/signoff.csv`
  and its record in `runs/slice_route_base.rst`.
- **The top is routed to GDS and not signed off.** Its second sign-off run
  (run F, built by the flow of commit d114c4b from the slice views of slice
  run 6) passes DRC, LVS, parasitics, power, hold in both modes and every
  functional check, and misses four targets: setup by 34.3 ps on two clock
  gate enables behind `disp_ready[3]`, slew by 9.3 ps on one fetch bus
  buffer, the clock checks (port register skew 64.3 ps against 62.5 ps, and
  130.9 ps of clock pin slew at TT against 60 ps on five pins of one leaf
  net), and static IR drop (3.98% against the 1.2% share). Sign-off run 3
  repeated it on the same database with the shift SDC corrected and wrote
  the top's row of `runs/signoff.csv`. The ECO then ran again with wider
  margins and a fix for far clock leaves (run G). A run of the slack,
  electrical and clocks checks alone on run G passed slew and clock pin
  slew and left setup at -18.1 ps and port register skew at 66.1 ps; run G
  has had no full sign-off. Every miss stands in `signoff/pending` and in
  `runs/top_route_base.rst`.
- **RTL freeze.** The RTL is frozen at commit e4126c5; `rtl/` has not changed
  since. None of the runs above called for an RTL change. From here on an RTL
  change needs a reason from a report, a review or a failing test, written in
  its commit.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice +1.6 ps; top -34.3 ps on two clock gate enables; flat -50.0 ps on the same paths | slice run 6, top run 3, flat timing |
| Hold at FF, and in shift | 10 ps uncertainty | slice +9.4 ps; top +5.7 ps in both modes; flat -3.0 ps on one top-to-slice path | same |
| Fabric clock | 2,500 ps | met | top run 3 |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | bench `test=workload`, top run 3 |
| Hit latency | at most 14 cycles | 14, also failed by the bench if exceeded | bench `test=latency`, top run 3 |
| Slice utilization | 50% routed | 51.3% (4,754.4 um2 of cells, 9,260.8 um2 of core less macros); 49.0% at global route in a trial with chains ordered by clock gate | slice run 3, `make levels-check`, slice trial |
| Top channels | at most 10 um | 5.98 to 6.03 um between slices, 4.05 to 4.12 um to the die edge | `make levels-check` |
| Die | none given yet | 562.5 x 218.7 um, spine 41.04 um | top run F |
| SLVT share | at most 25% of cells | slice 10.7%, top 5.8%, chip 10.2% | `make levels-check` |
| Slice cells | 25,000 planned | 29,691 synthesized, 26,588 logic cells routed | slice run 6 |
| Top cells, own logic | 14,000 planned | 17,861 synthesized, 31,267 routed with 8,098 hold buffers | top run 3 |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.64% (4.45 mV); top 3.98% VDD, 3.48% VSS at the slices' supply nodes, 0.5% at the top's own cells | slice run 6, top run 3 |
| Power, workload | none given | slice 16.96 mW; top's own cells 8.24 mW, 216.2 mW with the slices | slice run 6, top run 3 |
| Clock balance across levels | 62.5 ps | top 64.3 ps of port register skew (34 of 1,111 registers); slice 24.5 ps | top run 3, slice run 3 |
| Scan shift | every chain | 4 slice chains and 36 top chains shift with no error | `make scan-slice scan-top` |
| Global route overflow, DRC | 0 | slice 0 and 0; top 0 and 0 | slice run 6, top run 3 |
| Mutants | 85% of all, 70% of control | slice 28 of 30 and 18 of 20; top 30 of 30 and 19 of 20 | mutant runs of the bench of ea8ff4c |
| Coverage | 90% of lines and branches | 100% and 100% | slice run 6 |

Top figures are from top sign-off runs 2 and 3 on the database of run F,
built by the flow of commit d114c4b, and from `make flat-timing`,
`make levels-check` and `make scan-top` on it. The CI steps of `make ci` passed on
a fresh clone of commit 0ed4972 with an empty home folder (9 of 9 steps, 56
minutes with the top's sign-off and routing running beside it). The later
commits change the ECO script, which CI does not reach, the records and
this README.

Open items:

- Top setup: after two ECO rounds the enable of cluster 3's skid clock gate
  still misses by 18.1 ps (run G). The gate is clocked about 228 ps ahead of
  the port registers that the `disp_ready` budget counts from, so the gate's
  clock or the enable's logic needs restructuring.
- Top clocks: the port register skew misses by 3.6 ps on 54 registers of the
  east primitive channels (run G).
- Flat timing of run F: setup -50.0 ps at SS on the same two top endpoints,
  and hold -3.0 ps at FF on one path from the top into slice 4, which the
  top's own run, reading the slice's timing model, sees as met.
- Top IR drop: each slice's 26 mW enters single M6 nodes of its pins in the
  sign-off's model, and the split of the 3.98% between the top's grid and
  the slice's own pins is not measured. Denser M7 over the slices is the
  first change to try.
- The top's register tree is 900 ps deep at SS, because every branch is
  delayed to the latest clock gate. A shallower tree would need far fewer hold
  buffers (8,098 at the top).
- The slice exceeds its utilization target by 1.3 points, mostly from the
  5,283 hold buffers after its tree. Chains ordered by clock gate cut them to
  3,201 in a trial (49.0% at global route); adopting it needs a new slice
  sign-off, new views and a new top.
- Four slice mutants survive (19 and 23 in the primitive queue's held-block
  decode, 95 in the next-block choice, 96 in the dispatch output register).
  None changes a port behaviour that the interface specification fixes. The
  held-block decode of 19 and 23 saves at most a stall cycle and may be
  logic that the design does not need. One top mutant survives (103, the
  crossbar's cluster pointer), whose choice the specification leaves free.
- `make signoff` has not run from a clean checkout in one go. Both levels'
  databases come from the committed stages, but were reached in steps, and
  the scan stitching and ECO scripts have changed since the slice was built,
  so make would rebuild the slice from global placement.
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
