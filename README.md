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

The routed top above (the mended base top of sign-off run 6 in "Fabric
reset at the AHB-Lite port", `make top-routed-image`) has its
eight slices in two rows around the 41 um spine, which holds the top's own
cells and wiring. The cluster wiring crosses the rows at the channels between
slices 0 and 1 and slices 2 and 3.

## Status

**Both revisions are signed off again after the fabric reset mend, at
every level, each level by its own sign-off run.** Release 1.0 (commit bfa7ca5)
is signed off, but its AHB-Lite port had two faults, mended in commit
04c9b6f (`runs/fabric_reset.rst`):

- A transfer whose address phase was sampled while the fabric was in reset
  completed with OKAY after the reset and was never taken.
- A write held in its data phase when `hresetn` fell could still reach the
  core in the two or three edges that the reset synchronizer took.

The pin, ANDed with its synchronizer's output, now closes the fabric at the
first `hclk` edge after it falls, and an address phase sampled in the reset
waits in a register of its own and is taken when the fabric opens. New bench
cases (70 resets around transfers of five kinds and 48 falls into a held
write) fail 2 of the bench's 12 runs on the old RTL (base revision) and pass all 12 on the
new one in both revisions. Three more sweeps of those cases (commit
9230327) sample transfers at the edges just before the fall, at a second
clock ratio (`hclk` 3.302 ns) and with draws running; all 12 runs pass in
both revisions on RTL (`signoff run --only bench`, 21.8 s base and 37.9 s
final against the bench's 40 s). The mend changes the top's RTL in both
revisions, so both tops must be laid out again. The slices do not change.

State of the mended design (figures from this machine):

- **Base slice: signed off.** Its RTL and flow are release 1.0's, and it
  was rebuilt from an empty build folder. `make signoff-slice` at 7340714
  gives SIGNOFF PASS (29 checks), with the first fabric reset cases run on
  its netlists inside the top (not the three sweeps of 9230327), and the
  record check passes against release 1.0's figures. `make scan-slice`
  passes on its 4 chains.
- **Base top: signed off.** It was laid out again on the flow of commit
  42acec8. Its routed ECO first gives a repeater to the far loads of every
  signal net that repair leaves over the slew target, and its finish takes
  the final top's threshold and clock swaps. Global route overflow is 0, and
  the detailed route and the ECO end with 0 markers. `make signoff-top` at
  c833e01 gives SIGNOFF PASS (30 checks, sign-off run 6 of the mend), with
  setup +5.8 ps at SS, hold +6.4 ps at FF and the worst slew at 285.0 ps
  against 320 ps. The run before it failed only the record check, on the
  number of excepted endpoints (302 against 188), because the `hresetn` pin
  now reaches the reset of every fabric register under its `set_max_delay`.
  `signoff run --only exceptions --record` renewed that figure. `make
  flat-timing`, `make scan-top` (36 chains) and `make levels-check` pass.
- **Final slice: signed off.** Its RTL does not change with the mend. It was
  laid out again on the same flow, and `make signoff-slice REV=final` at
  c833e01 gives SIGNOFF PASS (30 checks) with the frozen outline, pins and
  pin order unchanged. `make scan-slice REV=final` passes on its 4 chains.
- **Final top: signed off.** It was laid out again on the flow of
  c833e01, whose ECO takes the far-load step after the clock repeaters
  (0 clock repeaters and 6 far-load repeaters here, 955 hold buffers).
  Global route overflow is 0. The ECO's detailed route kept one spacing
  marker between VSS and a scan enable via, which the finish moved. The
  first sign-off of that database failed on an open, because the moved
  riser also carried the net's only wire to its driver. From 060abbf the
  repair keeps such joints in place. `make signoff-top REV=final` at 060abbf
  gives SIGNOFF PASS (31 checks), with setup +4.9 ps at SS
  (`disp_ready[0]`), hold +2.2 ps at FF and the frozen outline, pins and
  slice places unchanged. `make flat-timing REV=final`, `make scan-top
  REV=final` (36 chains) and `make levels-check REV=final` pass.

**Release 1.0 is commit bfa7ca5.** One `make signoff` from a clean checkout
of it, in a clone of its own with an empty build folder, gave SIGNOFF PASS at
all four levels (base slice, base top, final slice, final top) and passed
every own check of both revisions, with the summary line `signoff: 0 of 14
steps failed` (2026-12-26, carried across two working sessions in one clone,
`runs/release.rst`, Clean-checkout run). `signoff run --release` then passed
on all four configurations on that run's databases, and `make handoff` and
`make handoff-check` passed on them for both revisions. `git checkout
bfa7ca5` rebuilds it. The Base column of the table below gives the mended
base revision's figures from this machine: the base slice's sign-off at
7340714 and the base top's sign-off run 6, `make flat-timing`, `make
scan-top` and `make levels-check` at c833e01. The Final column gives the
mended final revision's: the final slice's sign-off and `make scan-slice
REV=final` at c833e01, and the final top's sign-off, `make flat-timing
REV=final`, `make scan-top REV=final` and `make levels-check REV=final` at
060abbf. No `make signoff` from a clean checkout has run on the mended
design. The base top's finish ran again with the repair of 060abbf, which
moved no via there, and gave a byte-identical `6_final.odb` and
`6_final.v`.

**Release 1.1 (the top's clock and hold power) is deferred.** Its tree trial
L took the base top's hold buffers after the tree from 9,217 to 2,199, but
the routed clock drifted from the tree's estimate and the sign-off of its
base top failed port skew (73.9 to 83.6 ps against 62.5 ps) and setup at SS
(-35.6 ps from `disp_ready[3]`), with hold at +1.9 ps at FF
(`runs/top_hold_base.rst`). From commit 725c2ea the top's tree script and
`config.mk` are release 1.0's again, and trial L's flow runs at commit
34e58c3. `make top-clock-report` and the ECO script's optional hold margin
for shift paths, which both levels leave unset, stay.

- **RTL.** Two changes since the freeze at e4126c5: the dispatch clusters
  hold a stalled port through the registers' data input instead of the
  clock gate enable (commit 0864390, in release 1.0), and the fabric reset
  mend (04c9b6f). The final revision is `eco/final.patch` on a copy of it
  (`make final-sources`).
- **Finish scripts.** The finish of release 1.0's final top moved one via
  of the scan enable net away from a VSS via stack
  (`flow/vrs_top/route_repair.tcl`) and slowed the two clock buffers that
  brought slice 3's clock early (`flow/vrs_top/finish_swaps.tcl`). From
  42acec8 both run in the finish of both tops. In the mended base top no via
  needed to move, and two of slice 3's clock buffers were slowed.

| Target (specification) | Limit | Base (mended) | Final (mended) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1,250 ps | slice +24.3 ps; top +5.8 ps (`disp_ready[2]`); flat +5.8 ps in func, +912.8 ps in shift | slice +11.3 ps; top +4.9 ps (`disp_ready[0]`); flat +4.9 ps in func, +883.1 ps in shift | mended base: slice sign-off at 7340714, top sign-off run 6 and `make flat-timing` at c833e01; final: slice sign-off at c833e01, top sign-off and `make flat-timing REV=final` at 060abbf |
| Hold at FF | 10 ps uncertainty | slice +2.8 ps; top +6.4 ps; flat +1.4 ps in both modes | slice +1.2 ps; top +2.2 ps; flat +2.2 ps in both modes | mended base: as above; final: as above |
| Fabric clock | 2,500 ps | met | met | mended base: top sign-off run 6; final: top sign-off at 060abbf |
| Lookups per 1,000 cycles | at least 8,000 | 8,000 | 8,000 | mended base: bench `test=workload` in top sign-off run 6; final: top sign-off at 060abbf |
| Hit latency | at most 14 cycles | 14 | 14 | mended base: bench `test=latency` in top sign-off run 6; final: top sign-off at 060abbf |
| Slice utilization | 50% base, about 54% final, routed | 48.2% | 50.0% | mended base: `make levels-check` at c833e01; final: `make levels-check REV=final` at 060abbf |
| Die area (frozen outline) | slice 11,625 um2, top 125,700 um2 | slice 11,367 um2 (134.08 x 84.78 um); top 123,023 um2 (562.5 x 218.7 um) | slice 11,367 um2 and top 123,023 um2, frozen outline, pins, pin order and slice places unchanged | mended base: sign-off goals; final: goals and frozen checks of the final slice's sign-off at c833e01 and the final top's at 060abbf |
| Top channels | at most 10 um | 5.98 to 6.03 um between slices, 4.05 to 4.12 um to the die edge | same | mended base: `make levels-check` at c833e01; final: `make levels-check REV=final` at 060abbf |
| SLVT share | at most 25% of cells | slice 12.2%, top 5.0%, chip 11.3% | slice 18.5%, top 5.0%, chip 17.0% | mended base: `make levels-check` at c833e01; final: `make levels-check REV=final` at 060abbf |
| Slice cells | 25,000 planned, about 27,000 final | 29,691 synthesized, 31,899 placed | 31,559 synthesized (+6.3%), 32,755 routed | mended base: slice runs at 7340714; final: slice runs at c833e01 |
| Top cells, own logic | 14,000 planned | 34,994 placed, with 8,842 hold buffers after the tree and 820 in the ECO | 34,025 placed, with 8,150 hold buffers after the tree and 955 in the ECO | mended base: `make levels-check` and flow logs at c833e01; final: `make levels-check REV=final` and flow logs at 060abbf |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.745% (5.2 mV); top 0.61% VDD, 0.68% VSS | slice 0.56% VDD (3.89 mV), 0.79% VSS (5.53 mV); top 0.57% VDD, 0.47% VSS | mended base: slice sign-off at 7340714, top sign-off run 6; final: slice sign-off at c833e01, top sign-off at 060abbf |
| Power, workload | none given | slice 16.89 mW; block 143.8 mW (estimate, slices by their own runs) | slice 16.92 mW; block 143.9 mW (estimate) | mended base: as above; final: as above |
| Clock balance at port registers | 62.5 ps | top 38.2 ps at SS; slice 29.0 ps; across the slice boundary at most 39.4 ps (slice 2 at SS) | top 33.6 ps at SS; slice 44.8 ps; across the slice boundary at most 56.5 ps (slice 0 at FF; 42.0 ps at SS, slice 2) | mended base: top sign-off run 6, `make flat-timing` at c833e01; final: slice sign-off at c833e01, top sign-off and `make flat-timing REV=final` at 060abbf |
| Clock pin slew at TT | 60 ps | top 31.6 ps; slice under 60 ps | top 31.4 ps; slice 58.6 ps | mended base: top sign-off run 6, slice sign-off at 7340714; final: slice sign-off at c833e01, top sign-off at 060abbf |
| Top clock insertion at SS | planned about 740 ps | 715.4 ps mean at the port registers after routing | 713.4 ps mean at the port registers after routing | mended base: top sign-off run 6; final: top sign-off at 060abbf |
| Scan shift | every chain | 4 slice chains and 36 top chains | 4 slice chains and 36 top chains | mended base: `make scan-slice` at 7340714, `make scan-top` at c833e01; final: `make scan-slice REV=final` at c833e01, `make scan-top REV=final` at 060abbf |
| Global route overflow, DRC | 0 | slice 0 and 0; top 0 and 0 | slice 0 and 0; top overflow 0, DRC deck 0 in the 251 windows judged, router markers 0 (one moved in the finish) | mended base: flow runs and top sign-off run 6; final: flow runs, slice sign-off at c833e01, top sign-off at 060abbf |
| Mutants | 85% of all, 70% of control | slice 30 of 30 and 19 of 20 (survivor 96, as in the final slice, also in the rebuilt slice's sign-off at 7340714); top 30 of 30 and 20 of 20 (top sign-off run 6 at c833e01; on the mended RTL the draw first left survivor 109, which the bench's empty-epoch case now kills) | slice 30 of 30 and 18 of 20 (survivor 96 proved equivalent by `make wave-dispatch`; survivor 99 proved equivalent by `make compactor-group`); top 30 of 30 and 19 of 20 (survivor 93, proved equivalent by `make fill-bypass`) | mended base: slice sign-off at 7340714, top sign-off run 6 at c833e01; final: slice sign-off at c833e01, top sign-off at 060abbf |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | mended base: top sign-off run 6; final: top sign-off at 060abbf |

The base slice's sign-off on this machine, at commit 7340714, repeats every base slice figure of the table (its record check passes against `runs/signoff.csv`). The final slice's sign-off at c833e01 repeats every final slice figure of release 1.0's clean run. The four-state reset check (`make xcheck`) passes on the RTL of both revisions in CI. `.ci/run` passed on a fresh clone of commit 9a93d60 with an empty environment and home folder: `ci: 0 of 11 steps failed` in 14.9 minutes, with `make formal` (three proofs) and `make lock-order` among the steps. `.ci/run` passed again on a fresh clone of 4f725ad, which holds trial L's clock tree: `ci: 0 of 11 steps failed` in 10.5 minutes. On a fresh clone of 04c9b6f, the fabric reset mend, it gave `ci: 0 of 11 steps failed` in 26.3 minutes, on a machine that was also routing the base slice. On a fresh clone of c833e01 it gave `ci: 0 of 11 steps failed` in 28.7 minutes, while the machine ran the sign-off of the base top and the final slice. On a fresh clone of 060abbf it gave `ci: 0 of 11 steps failed` in 25.2 minutes, beside the final top's sign-off. Later commits change only documents and records.

Surviving mutants. Mutants 96 (the slice's `disp_last` loaded while `disp_valid` is low) and
99 (the compactor's `group_break` enable, final revision) survive. `make
wave-dispatch` proves 96 equivalent at the slice's ports under the
Interface specification's rule that a field travelling with a valid is
defined only while the valid is 1. `make compactor-group` proves 99
equivalent at the slice's ports, every output in every cycle, on the RTL
of both revisions (k-induction on smtbmc z3: base 170 s and final 225 s,
side by side, on the RTL of release candidate bfa7ca5, which later commits
do not change); a copy with `push_valid` held at 1 fails it
(doc/plan.rst, Formal checks). Mutant 93 of the final top (the newer fill bypass register's
tag compare forced false) survives too. `make fill-bypass` proves it
equivalent: a lookup can only meet its own vertex in that register if it
was a follower of the first lookup, which is never picked (doc/plan.rst,
Formal checks). Mutant 23 of the final top survived runs 3 and
4 and is caught since the bench's instance pairs one bit apart.

Open items:

- `signoff/pending` is empty: every level of both revisions signs off in
  its own run. No item is waived or skipped. A clean-checkout `make
  signoff` of the mended design has not run.
- The ECO's slew margin (`VRS_ECO_SLEW_MARGIN`, 30) is a percentage for
  `repair_design`, which therefore repairs to about 224 ps, while
  `flow/vrs_top/far_loads.tcl` and the comments of the top's `config.mk`
  read it as 30 ps below the 320 ps limit (290 ps). Both tops' ECOs run with
  it as it is, because a change would rebuild the signed-off base top's ECO.
- The final top's ECO reads the parasitics of the routed database on disk
  twice, once for its clock repeaters and again for the far signal loads, so
  in the second step each clock net that the first one split keeps its old
  wire (OpenSTA warns STA-1651). That step times only signal nets, and the
  routed ECO then extracts the session's wires.
- Weaknesses of the fabric reset cases (`runs/fabric_reset.rst`): the
  busy sweep drives three streams and two access kinds and lets a probe's
  wave leave up to 12 cycles late, a bound derived from the crossbar's
  round-robin rather than given by the specification, so a one-cycle error
  of the core's timeout was missed at 7 of 18 edges when the expected value
  was broken on purpose. One other clock ratio runs, slower than the
  specified `hclk`. No fall coincides with an `hclk` edge, and the data of
  an abandoned read is not checked. The monitor checks only that
  `ahb_hreadyout` is low from the fourth edge of a reset. The bench's final
  revision runs take 37.9 s of the 40 s that the sign-off asks for. The
  Interface specification leaves open the read data and `ahb_hreadyout` of
  a data phase that ends exactly at the first edge in reset, whether a write
  completed just before the fall reaches the core before the reset cuts the
  crossing (the bench accepts both), when the defaults reach the core after
  the release, and whether counters read 0 after a fabric reset alone until
  the next LOOKUPS read. After power up the slave needs
  `ahb_hready` at 1 at some edge while `hresetn` is low, or an address phase
  register left from power up may be taken when the fabric opens (Interface
  specification, Resets, and doc/integration.rst). The crossing check takes
  the raw pin's path into the fabric registers on its written reason and
  does not verify it.
- Found while correcting the documents and not changed: the plan's Top units
  and Latency tables give `vrs_prim_out` at most three stages where the RTL
  has two.
- The finish of both tops mends what the ECO left: a via of a signal net
  that the detailed route put too close to a supply via stack moves along
  its pin (`flow/vrs_top/route_repair.tcl`), and the clock buffers of an
  early slice take a slower flavour. The repair handles only a signal via beside a
  supply's spacing marker. Another ECO reroute could leave a marker of
  another kind, which would stop sign-off again. Its trials ask the
  router's checker for markers, which does not find opens. In the mended
  final top a moved riser left the net's wire to its driver open, and the
  sign-off's routing and lvs checks found it. From 060abbf the riser's lower
  part stays with a via that lands on it, and any other path on the riser
  stops the repair (`runs/fabric_reset.rst`).
- The slices' clock pins are balanced by their models with placement
  estimates of the trunk, so the routed trunk differs by up to 112 ps from
  the estimate (slice 3). The finish corrects an early slice by threshold
  swaps only, which can slow a pin but never speed it up.
- `make signoff` takes its memory lock stage by stage, and in the clean run
  of bfa7ca5 `flock` gave a waiting exclusive lock no precedence over new
  shared holders: the final slice's route came between the base top's route
  and its ECO, and the final top's ECO waited 60 minutes behind the base
  top's sign-off. Memory stayed inside the machine; only the order moved,
  which delayed the base top's sign-off by about an hour (`runs/release.rst`,
  Weaknesses found). Since release 1.0 every recipe passes a turnstile,
  so the lock goes to recipes in the order of asking (`make lock-order`
  passes, and its `-bad` goal shows the old order). No full `make signoff`
  has run with it, and the lock is still taken stage by stage.
- Thin margins of the final slice (clean run, as in sign-off runs 4 and 5): VSS drop 5.53 mV
  against 5.6 mV, clock pin slew 58.6 ps against 60 ps, hold +1.2 ps at FF.
  The VSS figure sits in the row below the halo of tag banks 2 and 3, whose
  VSS rail has no via to the straps for about 22 um and where the clock tree
  placed three delay buffers. In the final hierarchy, slice 0's flat
  boundary skew at FF is 56.5 ps against 62.5 ps.
- The final slice reaches 50.0% routed utilization, not the plan's about
  54%, because its netlist grew 6.2% in cell area rather than 8%.
- In shift, OpenSTA passes no rising edge through a clock gate whose SE is
  held at 1, so a session that reads the shift SDC as written leaves the
  registers behind gates without a clock. The sign-off command times them
  itself. The flat check moves the constant to the scan flops' SE pins.
- The ECO routes every signal net again: 66 minutes and 47.7 GB of the
  machine's 48.3 GB at the top (run I), 2 h 15 min and 44.2 GB at the
  mended base top, and 54 minutes to 2 h 41 min at the slice. A reroute
  that kept the wires of unchanged nets did not work, because the detailed
  router reassigned every net from the incremental global route's guides
  (`runs/closure_base.rst`, ECO reroute trial).
- Top hold buffers in release 1.0: 9,217 after the tree and 314 in the ECO
  (run H: 8,296 and 1,577). The mended base top takes 8,842 after the tree
  and 820 in the ECO, and the mended final top 8,150 after the tree and 955 in
  the ECO.
  Tree trial L of the deferred release 1.1 took 2,199 after the tree and
  4,633 after its ECO, and failed sign-off on port skew and setup
  (`runs/top_hold_base.rst`).
- `flow/vrs_top/outline.tcl` sizes the spine for 949 crossing wires and the
  plan counts 965. The script stays, because the frozen outline rests on it.
  The 965 wires take 40.6% of the spine's counted tracks instead of 40%, and
  both tops routed with no overflow (doc/plan.rst, Spine).
- Code repeated between files that the build stamps cover, so that sharing
  it would rebuild a signed-off database: the spine bounds in
  `flow/vrs_top/port_registers.tcl` and `long_wires.tcl`, the leaf search in
  `flow/scripts/after_clock_tree.tcl` and `routed_eco.tcl`, the band edge in
  `flow/vrs_slice/abstract.tcl` and `flow/final/band_registers.tcl`, and the
  routed extraction in `flow/scripts/vt_swap.tcl`,
  `flow/vrs_top/clock_repeaters.tcl` and `flow/vrs_top/far_loads.tcl`, and
  the legalization of new cells in `far_loads.tcl`, `clock_repeaters.tcl`
  and `flow/scripts/routed_eco.tcl`. The formal miters in `tests/formal`
  also repeat the port lists of the modules that they compare, once for
  each copy.
- Hand-off: `make handoff` and `make handoff REV=final` built all 28 views
  of each revision from the clean run's databases, and `make handoff-check`
  passes on both; the pin tables of the two revisions are equal. On the mended
  databases `make handoff` has not run. No
  chip-level use of the views has been tried.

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
`$FLOW_HOME`, Yosys with read_slang, SymbiYosys with z3, Verilator, Icarus Verilog, rumur (for
`make model`) and the `signoff` command, which is the project's sign-off. Only
a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It runs the lint, the document build, the four-state reset check, the order
in which the memory lock of `make signoff` is granted (`make lock-order`), `signoff
run --only lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the slice, the slice flow through global and
detailed placement with its stage checks, our floorplan and scan check,
`signoff run --early` on the placed slice and on the top's netlist, and the
formal checks of surviving mutants (`make formal`).

`make signoff` builds both levels of both revisions to GDS, runs the
sign-off command on each slice and then its top, and our own checks: the
four-state reset check, the scan shift through every chain (`make scan-slice
scan-top`), flat timing across the hierarchy in both modes at SS and FF
(`make flat-timing`) and the level targets (`make levels-check`:
utilization, channels, Vt mix). The final revision (`REV=final`) is built in
the base's floorplan. Steps that do not depend on each other run side by
side (`scripts/signoff_schedule.sh`), and the top's detailed route, routed
ECO and finish, which take up to 48 GB, hold a lock file alone while they
run, and the lock is granted in the order of asking (a turnstile ahead of
it, added after release 1.0; the clean run of bfa7ca5 ran without it). Each step leaves its log and result in `build/signoff_steps`. The
clean run of bfa7ca5 ran 7.8 hours in its first session (11:19 to the stop
at about 19:06, `make slice-final` and then `make signoff`) and 3.1 hours in
its second, of which one hour redid the final top's ECO that the stop had
cut short (`runs/release.rst`). `make
handoff` builds the hand-off views of a revision and `make handoff-check`
checks them (doc/integration.rst). Other targets: `make slice-place`, `make
top-synth`, `make slice-views`, `make final-sources`, `make frozen-start`,
`make bumps` (the top's supply bumps for the sign-off, after a floorplan
change), `make model` (Murphi models, outside CI).

`build/` may be a link to a folder elsewhere; every stage reruns when the
content of its inputs changes.
