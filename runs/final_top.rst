Final top in the frozen floorplan
=================================

The final revision's top was built with ``REV=final`` from the patched
sources and the views of the first final slice (``runs/final_slice.rst``),
in the floorplan read from top run I's routed database. Ahead of it, a
floorplan of the final top on the base slice's views, in a scratch checkout,
showed that the hooks in ``flow/final`` rebuild the floorplan exactly::

  [INFO FLW-1225] Pins copied from the base: 987, compared with it: 2.
  [INFO FLW-1206] Supply shapes: 58969 shapes, as in the base.
  [INFO FLW-1206] Rows: 150 shapes, as in the base.

The slices stand where run I put them, and the port register hook placed
each cluster's 120 registers at the spine's edge as in run I.

Trial to global route
---------------------

The run was stopped after global route, once the first final slice failed
its IR drop, because the slice's fix changes the views that the top is built
from. Its figures against run I at the same stage:

.. list-table:: Final top trial against run I
   :header-rows: 1

   * - Figure
     - Run I (base)
     - Final trial
   * - Slice insertion delay from the slow model
     - 314.8 ps
     - 311.9 ps
   * - Clock target at SS
     - 748.1 ps
     - 744.7 ps
   * - Gate balance buffers
     - 744
     - 803
   * - Hold buffers after the tree
     - 9,217
     - 8,044
   * - Slice output hold slack before repair, with the margin
     - -86.1 ps
     - -53.5 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after global route
     - -43.2 ps
     - -42.4 ps, TNS -1,060.7 ps

The worst path at global route is again ``disp_ready`` into a cluster's
skid registers, which run I's ECO closed to +12.3 ps at sign-off. The trial
adds nothing that the base top did not meet, so the final top is expected to
close by the same flow once the slice is final. It has not been routed, and
the frozen start (``make frozen-start``, 8 slices kept and 121,291 cells
taken out of run I) has not yet been compared by a sign-off run.

First run on the final slice's views
------------------------------------

Once the third final slice passed sign-off (run 4 in ``runs/final_slice.rst``),
``make REV=final top-final`` started from its views. The stages to global
route took 14 minutes, since the top's synthesis was unchanged.

.. list-table:: Final top against run I at global route
   :header-rows: 1

   * - Figure
     - Run I (base)
     - Final, first run
   * - Slice insertion delay from the slow model
     - 314.8 ps
     - 314.3 ps
   * - Clock target at SS
     - 748.1 ps
     - 754.8 ps
   * - Hold buffers after the tree
     - 9,217
     - 8,395
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after global route
     - -43.2 ps
     - -44.4 ps, TNS -874.8 ps

Its detailed route took 53 minutes (0 markers, peak 40.8 GB). The routed
database read setup -43.9 ps and hold -16.5 ps. The ECO's repair reached
+20.1 ps with 34 resized cells and added 854 hold buffers (run I: 314), and
its reroute of all 33,641 signal nets took 52 minutes (0 markers, peak
37.7 GB, against 47.7 GB in run I). The finish wrote the final top's
database and GDS.

A sign-off run of ``signoff/vrs_top_final.toml`` with ``--only
slack,frozen`` on it passed the frozen check (pins, pin order, outline and
the slices' placement against the base top reduced to its slices) and failed
setup in the same class as the base::

  fail setup/func/SS: -0.011875 ns (at least 0), disp_ready[1] to _28510_/D; 18 of 15802 endpoints miss, by 0.1371 ns in all

The input reaches the dispatch output registers' load enables through a
buffer tree of fanout 29, 76 and 35, whose last buffer (BUFx3, 136 ps slew)
takes 111 ps. The final top's finish now takes the same threshold swaps as
the final slice (``VRS_VT_SETUP_MARGIN = 5`` in ``flow/vrs_top/final.mk``),
and only the finish ran again::

  [INFO FLW-1051] VT swap round 1: 41 cells to a faster flavour, setup before -11.1 ps.
  [INFO FLW-1052] VT swap: 41 cells in all, setup 11.8 ps, hold 1.7 ps, 1552 SLVT cells.

A second ``--only slack,frozen`` run then passed both (30 of 30 slack
items).

.. list-table:: Final top, sign-off ``--only slack,frozen`` after the swaps
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, setup WNS
     - +11.1 ps
     - +134.9 ps
     - +202.9 ps
   * - func, hold WNS
     - +8.9 ps
     - +7.1 ps
     - +1.7 ps
   * - shift, setup WNS
     - +881.3 ps
     - +1,003.6 ps
     - +1,070.0 ps

Full sign-off runs
------------------

Run 1 of ``signoff/vrs_top_final.toml``, with ``--record``, on the database
above passed 29 checks and failed the electrical check on two clock pins::

  fail slew/func/SS: 2 pins over; worst clock_near_10/A 0.324 ns (at most 0.32), clock_near_11/A 0.3202 ns (at most 0.32)

Both are near leaf buffers that the clock tree hook puts beside registers
far from their leaf. Their inputs hang on the parent net of four leaf
buffers, driven by a BUFx16f at (389, 110 um), and stand 175 um west of it.
The net carries 51.9 fF of wire. Its slew is 15.4 ps at the driver, 271 to
289 ps at the four leaf buffers and 324 ps at the far pair. The ECO's repair
leaves clock nets alone. The final top's ECO now starts with
``flow/vrs_top/clock_repeaters.tcl``, which extracts the routed database in
a session of its own and gives the loads of a clock net over 290 ps a
repeater of the driver's master, placed at the remaining load nearest to
them, before the shared ECO runs::

  [INFO FLW-1063] net12675: 2 loads up to 327.4 ps, repeater clock_repeater_121912 64.2 um from them.

The script finds the timing pin of each load by its database name and skips
a name that does not resolve. On the final database all 11,201 pins of clock
nets resolve, escaped bus indices included (a probe session).

Only the final top's ECO and finish ran again. The repair added 843 hold
buffers, and the reroute of 33,640 nets took 55 minutes (peak 37.9 GB). It
ended with one M3 spacing marker, which it held for its last 40 of 64
iterations. The finish's threshold swaps took setup from -15.3 to +11.1 ps
(43 cells).

Run 2 then failed two checks::

  fail slew/func/SS: 2 pins over; worst u_dispatch.g_cluster[3].u_skid_gate.u_icg/SE 0.3203 ns (at most 0.32), ...
  fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net11743 at 221.985 123.906 um

The first is the scan enable net of cluster 3's clock gates. A BUFx2 drives
about 40 scan flops beside it at 303 ps and the two gates 93 um away at
320.3 ps. The finish of the final top now runs
``flow/vrs_top/finish_swaps.tcl`` after the setup swaps: the driver of each
signal net with a load over 315 ps takes the next faster threshold flavour,
which moves no wire::

  [INFO FLW-1067] Slew swap round 1: 2 of 2 drivers to a faster flavour, worst load 320.3 ps before.
  [INFO FLW-1068] Slew swaps: setup 11.1 ps, hold 6.1 ps.

The second is the marker that the reroute left. The scan enable net
net11743 reaches the SE pin of ``u_dispatch.g_queue[1].credit_q``, which
lies under a VSS via stack from the M7 strap down to the rail. We tried to
route that net alone again on a copy of the routed database, with the
guides of every other net removed, and the router stopped on a pin of the
net without an access point (``DRT-1231``), both with a new pin access and
with the stored one. The marker stays in the pending list.

Run 3, after the slew swaps, passed the electrical check (worst
``place10096/A`` at 309 ps) and every other check except the routing marker
above, which the pending list holds, so its verdict is SIGNOFF OPEN (29
checks passed, routing open). It was run with ``--record``.

.. list-table:: Final top, sign-off run 3
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, setup WNS
     - +15.0 ps
     - +139.8 ps
     - +204.3 ps
   * - func, hold WNS
     - +14.4 ps
     - +14.9 ps
     - +6.1 ps
   * - shift, setup WNS
     - +880.1 ps
     - +1,002.8 ps
     - +1,069.8 ps

.. list-table:: Final top against the base top (run I, top sign-off run 6)
   :header-rows: 1

   * - Figure
     - Base
     - Final, sign-off run 3
   * - Placed cells of the top
     - 34,558
     - 34,039
   * - Port register skew at SS
     - 26.7 ps
     - 29.5 ps
   * - Clock pin slew at TT
     - 33.5 ps
     - 29.1 ps
   * - Static IR drop, VDD and VSS
     - 0.56% and 0.52%
     - 0.54% and 0.62%
   * - Power, workload at TT
     - 143.8 mW
     - 143.9 mW
   * - Wire length
     - 638,604 um
     - 645,166 um
   * - Frozen pins, pin order, outline, slices' placement
     - (base)
     - 0 changes each

Own checks on this database:

- ``make scan-top REV=final SCAN_BUILD=build/scan/final``: 36 chains,
  45,329 scan flops, longest 2,176, SCAN PASS.
- ``make xcheck REV=final``: XCHECK PASS.
- ``make levels-check REV=final``: slice 50.0% routed, SLVT 18.5% in the
  slice, 4.6% in the top and 16.9% over the chip, channels 5.98 to 6.03 um
  between slices and 4.05 to 4.12 um to the die edge. Level checks pass.
- ``make handoff-top REV=final``: 14 views of the top, ``make handoff-check
  REV=final`` finds all 28 views of the revision, and the top's pin table
  equals the base's.
- ``make flat-timing REV=final`` on the exports of run 3 fails one of its
  four sessions. Setup and hold pass in both modes (func: +14.0 ps at SS,
  +1.4 ps at FF; shift: +880.1 ps and +1.4 ps), but in func at SS the
  boundary skew of slice 3 is over its bound::

    FAULT: top and u_slice3 port registers differ by 73.5 ps in mean clock arrival

.. list-table:: Flat boundary skew at SS, top registers' mean less the slice port registers' mean
   :header-rows: 1

   * - Slice
     - Base (run I)
     - Final (run 3)
   * - u_slice0
     - +7.2 ps
     - +27.7 ps
   * - u_slice1
     - +13.5 ps
     - +47.0 ps
   * - u_slice2
     - -14.0 ps
     - +46.6 ps
   * - u_slice3
     - +19.1 ps
     - +73.5 ps
   * - u_slice4
     - +7.6 ps
     - +31.2 ps
   * - u_slice5
     - +1.4 ps
     - +12.5 ps
   * - u_slice6
     - -61.0 ps
     - -1.2 ps
   * - u_slice7
     - -59.5 ps
     - +3.8 ps

The tree balanced each slice by its model and put slice 3's registers at
775.4 ps (one delay buffer), while the routed hierarchy has them at
663.3 ps, 112 ps earlier. The same estimate erred by 81.5 ps for slice 3 in
the base (768.5 against 687.0 ps), where the top's registers ran 14.7 ps
earlier than in the final top and the difference stayed at 19.1 ps. The
error therefore lies in the estimate of the trunk's wires to the slice clock
pins at the tree stage, which the ECO's full reroute changes again. The port
budgets themselves pass, since flat setup and hold pass. The next section
closes the miss on the routed database.

Finish repairs and sign-off run 4
---------------------------------

Both misses of run 3 were closed in the final top's finish, on the routed
database of the ECO above. Only the finish ran again (``final: inputs
changed``, 9 minutes with the GDS). No cell moved, and one branch of one net
is the only wire that changed.

The routing marker lies at the SE pin of ``u_dispatch.g_queue[1].credit_q``.
The SE pin of an SDFH flop is an M2 bar, 1.02 um long, along the cell's VSS
rail. The east half of this bar lies under a VSS via stack of a spine M7
strap, whose VIA23 landing spans x 221.790 to 222.310 um on every VSS rail.
The router put the scan enable's via to M3 at x 221.985 um, under that
landing, and did not move it in its last 40 iterations. The finish now runs
``flow/vrs_top/route_repair.tcl`` last. The router's own checker
(``drt::check_drc``) lists the spacing markers between a supply net and one
signal net. At each one, the signal net's via moves along the pin's bar,
with its M3 riser and M2 feed, to the nearest M3 track that the checker
finds clean. Tracks under the supply's M3 shapes are not tried. The checker
keeps the wires that it first read in a session, so each trial is checked
in a session of its own::

  [INFO FLW-1074] Supply via clearance: 1 spacing markers between a supply and a signal net.
  [INFO FLW-1086] net11743: via at x 221.553 um, checker not clean.
  [INFO FLW-1086] net11743: via at x 221.517 um, checker clean.
  [INFO FLW-1083] net11743: via on u_dispatch.g_queue\[1\].credit_q$_SDFF_PN0_/SE moved from x 221.985 to 221.517 um, riser foot at y 123.471 um.

Six tracks between the landing and x 221.517 um failed, because other nets'
risers use them. Before the change went into the flow, the script ran on a
copy of run 3's database, and a run of the checker over the whole die then
found 481 of its 482 markers of run 3 and no new one. The marker at the via
was the only one gone. The other 481 are corner, end-of-line, width and
spacing markers of the checker alone. The router did not report them, and
in run 3 sign-off's routing check flagged only the marker at the via and its
DRC check passed.

The slice 3 boundary skew comes from the trunk. A session of the routed top
at SS with the slice models read the slice clock pins at 417.4, 392.2,
389.8, 364.7, 419.9, 435.9, 441.6 and 442.9 ps (``u_slice0`` to
``u_slice7``). The top's registers on each slice's ports have their mean
between 704.9 and 718.4 ps. So the flat skew of a slice is about 30 ps plus
the time by which its pin comes before the slices' mean. Slice 3 hangs on
``clock_trunk_3`` with a single delay buffer, and its pin came 48.6 ps
early. In the same session, the R flavour of that buffer and of
``clock_trunk_3`` moved slice 3's pin by +25.2 ps and slice 7's by +14.5 ps.
The top's worst setup and hold did not change, and the smallest slack on
slice 3's and slice 7's ports fell to 18.2 ps (hold at FF, into slice 7). Flat
timing on a copy of run 3's netlist with the two swaps put slice 3 at
48.0 ps. The finish now gives the buffers on an early slice's clock path
the next slower threshold flavour, from the pin toward the root, while its
pin is more than ``VRS_SLICE_CLOCK_EARLY`` (30 ps) before the mean::

  [INFO FLW-1071] u_slice3/clk: u_slice3_clock_delay_113482 to BUFx4_ASAP7_75t_R, pin 39.1 ps before the slices' mean.
  [INFO FLW-1071] u_slice3/clk: clock_trunk_3 to BUFx12f_ASAP7_75t_R, pin 28.1 ps before the slices' mean.
  [INFO FLW-1087] Slice clock balance: 2 buffers slowed, setup 11.1 ps, hold 6.1 ps.

Run 4 of the sign-off, with the routing row taken off the pending list,
Run 4 of the sign-off, with the routing row taken off the pending list,
gives SIGNOFF PASS with 30 checks passed (``--record``). The routing check
finds no marker. Every figure that run 3 reported is unchanged (setup
+15.0 ps at SS, hold +6.1 ps at FF, IR drop 0.54% and 0.62%, power
143.9 mW), since the two swaps sit on clock paths with large slack in the
top's own view and the moved via is on the scan enable net.

``make flat-timing REV=final`` on the exports of run 4 passes all four
sessions: func +14.0 ps setup at SS and +1.4 ps hold at FF, shift +880.1 ps
and +1.4 ps. The boundary skews:

.. list-table:: Flat boundary skew, top registers' mean less the slice port registers' mean (bound 62.5 ps)
   :header-rows: 1

   * - Slice
     - SS, run 3
     - SS, run 4
     - FF, run 4
   * - u_slice0
     - +27.7 ps
     - +27.7 ps
     - +56.5 ps
   * - u_slice1
     - +47.0 ps
     - +47.0 ps
     - +47.8 ps
   * - u_slice2
     - +46.6 ps
     - +46.6 ps
     - +33.8 ps
   * - u_slice3
     - +73.5 ps
     - +48.0 ps
     - +22.4 ps
   * - u_slice4
     - +31.2 ps
     - +31.2 ps
     - +50.8 ps
   * - u_slice5
     - +12.5 ps
     - +12.5 ps
     - +22.7 ps
   * - u_slice6
     - -1.2 ps
     - -1.2 ps
     - +4.8 ps
   * - u_slice7
     - +3.8 ps
     - -9.8 ps
     - -15.3 ps

Slice 0 at FF, 56.5 ps, is the closest to the bound. Its pin is driven
through twelve BUFx4 delay buffers, which speed up more from SS to FF than
the top's tree does. No swap touched it.

Own checks on the database of run 4: ``make scan-top REV=final
SCAN_BUILD=build/scan/final`` gives SCAN PASS on 36 chains, ``make
levels-check REV=final`` passes with the figures of run 3 (slice 50.0%
routed, SLVT 18.5%, 4.6% and 16.9%), and ``make handoff-top REV=final``
wrote the top's views again, of which ``make handoff-check REV=final`` finds
all 28, with the top's pin table equal to the base's. The reset check's
sources did not change. The flow change of this section touches only the
final top's finish stamp, so the base and the final slice stand as built.


Mutants of the final revision
-----------------------------

The mutants check of runs 3 and 4 passed its bars (29 of 30 and 19 of 20)
with two survivors in the final RTL::

  survivor 23 (all): vrs_steer.sv:164: u_slice3.g_bank[3].u_tag_bank.lookup_instance[6] stuck at 0 in 'lookup_instance[entry_bank[e]]', in the logic of u_slice3.u_steer.g_merge[9].bank_instance
  survivor 93 (control): vrs_tag_bank.sv:182: 'recent_tag == lookup_tag' stuck at 0, in the logic of u_slice7.g_bank[1].u_tag_bank.recent_key_match

Mutant 23 lets a pending window entry at entry 9 follow the bank 3 lookup in
S3 when the two instances differ only in bit 6. The bench's instance pairs
used instances 0 and 1, so no case had two instances one bit apart other
than bit 0. The final bench now has ``instance_bit_case`` in the instanced
test (``eco/final.patch``). Two beats of one draw carry
(8, 9, 10, 10, 9, 11) back to back for instances that differ in one bit,
with either one first, for each of the 16 bits. A rotation of the second beat
and a two-triangle draw ahead of the pair put each bank's index on every one
of the 12 window entries. The slices take their turn, because with all eight
at once the fetch port spaced some pairs apart and the cases of four slices
missed entry 9. Every vertex must be dispatched once, 3,072 cases in all.

We checked the case on a copy of the RTL in which only entry 9's compare
with bank 3 sees bit 6 of the lookup's instance at 0, in every slice. The
bench before the change passes that copy, and the new bench fails it at the
first five slices before it stops at ten failures::

  BENCH FAIL cycle 80603: instance bit: slice 3 dispatched 7 lanes for 8 vertices (bit 6, high first 1, pad 0, rotation 2)
  BENCH FAIL: stopped after 10 failures

The instanced test now runs 252 us of simulated time instead of 21 us, and
its watchdog is 250,000 cycles. The twelve bench runs stay under 15 seconds
together.

Both final configurations were then signed off again with the new bench,
each with ``--record``, side by side at seven threads. Run 5 of the final
top gives SIGNOFF PASS with 30 checks passed, and its mutants check catches
30 of 30 mutants and 19 of 20 control mutants, with 93 the only survivor.
Run 5 of the final slice gives SIGNOFF PASS with 29 checks passed, with its
survivors 96 and 99 as before (``runs/final_slice.rst``). Every timing, IR
and power figure of both equals the run before, to the last digit but one
of the top's power (143.94 mW).

Mutant 93 forces the key compare against the newer bypass register to
false. We take it as equivalent. That compare can only be true for a lookup
of the same vertex in the same bank one cycle after its fill. Such an entry
was pending while the first lookup sat in S3, so it is a follower of that
lookup and never a candidate (``candidate`` excludes ``follower`` in
``vrs_steer``). A lookup of a new epoch meets a flush in that cycle, which
blocks a hit anyway. So the forced false gives the result of the real
compare in every reachable state. This is an argument from the RTL and was
not proved formally.
