Closure of the base revision
============================

These runs took the misses of the first full pass (top sign-off run 3, slice
sign-off run 6) back to their causes: hold buffers and utilization in the
slice, the top's clock tree, the dispatch clock gate enables, the top's IR
drop, flat timing at the slice inputs and the fetch bus slew. Each cause got
its fix before the next full build, slice run 7 and top run H.

Hold buffers by class
---------------------

We counted the hold buffers of the tree stage by the endpoint that each chain
of them feeds, and by whether the launching and capturing registers hang
below the same clock gate. The counts come from the databases after the tree
(a script that walks each chain forward to its endpoint and each register's
clock back to its gate).

.. list-table:: Endpoints fed by hold buffers after the tree
   :header-rows: 1

   * - Database
     - Buffers
     - Shift, across gate branches
     - Shift, same branch
     - Functional
   * - Slice run 6 (chains by location)
     - 5,283
     - 1,949
     - 600
     - 876 at registers, 963 at logic and macro pins
   * - Slice trial (chains by clock gate)
     - 3,201
     - 57
     - 1,628
     - 881 at registers, 668 at logic and macro pins
   * - Top run F (chains by clock gate)
     - 7,510
     - 127
     - 3,659
     - 1,268 at registers, 844 at logic and macro pins

Ordering the slice's chains by clock gate removed nearly every shift path
between branches. What stayed were shift paths inside one branch, a Q output
straight into the next SI, which miss only the 15 ps flow margin on top of the
SDC's 10 ps hold uncertainty. The margin was then set from the measured drift
instead: in run 6 the worst hold slack fell by 6.8 ps from the tree's estimate
to the routed database (15.0 to 8.2 ps) and by 5.6 ps from the ECO's repair to
sign-off (15 to 9.4 ps). The slice now repairs to 8 ps after the tree and to
10 ps in the ECO. The top's drift was larger (15.0 to -5.8 ps to routing, 15
to 5.7 ps to sign-off), so it keeps 15 ps.

Slice run 7
-----------

Chains by clock gate, the margins above and supply pins cut per top strap
(below). The first start, with the old supply pins, reached global route and
was stopped for the pin change; the second ran from synthesis.

.. list-table:: Slice after the tree
   :header-rows: 1

   * - Run
     - Hold endpoints
     - Hold buffers
     - Setup WNS
     - Hold WNS
   * - 6
     - 3,947
     - 5,283
     - 18.2 ps
     - 15.0 ps
   * - 7, first start
     - 1,313
     - 1,406
     - 16.1 ps
     - 8.0 ps
   * - 7
     - not recorded
     - 1,269
     - 15.2 ps
     - 8.0 ps

The routed database read -32.7 ps of setup and -7.6 ps of hold before the
ECO: the hold drift from the tree's estimate was 15.6 ps this time, against
6.8 ps in run 6. The ECO inserted 546 hold buffers (run 6: 576) and routed
every signal net again (55 minutes, 0 markers).

Slice sign-off run 7 stopped twice: the sdc check failed on the shift port
budgets of the new configuration (a larger outside delay is the tighter one,
so 0.5 ns entries after a 3.5 ns '*' could not bind), and the run was then
killed by the kernel when the top's detailed route, beside it, reached
45.7 GB. Run 8, on the same database with the entries fixed, gave SIGNOFF
PASS with ``--record``:

.. list-table:: Slice sign-off
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Setup WNS, func SS / TT / FF
     - +1.6 / +262.4 / +376.2 ps
     - +24.3 / +281.5 / +406.1 ps
   * - Hold WNS, func SS / TT / FF
     - +37.6 / +24.2 / +9.4 ps
     - +29.1 / +16.3 / +2.8 ps
   * - Setup WNS, shift SS
     - +6,239 ps
     - +6,243 ps
   * - Cells, standard-cell area
     - 35,949, 4,754.4 um2
     - 31,899, 4,464.4 um2
   * - Utilization (make levels-check)
     - 51.3%
     - 48.2%
   * - IR drop
     - 0.64% (4.45 mV)
     - 0.745% (5.2 mV), now fed at the pin shapes
   * - Power, workload
     - 16.96 mW
     - 16.89 mW

``make scan-slice`` and ``make xcheck`` passed on run 7. The hold slack at FF
(+2.8 ps) is the smallest margin of the slice; the ECO's 10 ps margin left
7.2 ps to the change of wiring.

Top clock tree
--------------

The tree builder put the 103 clock gates of ``clk`` on one tree with the eight
slices, and balanced every gate and the ungated register tree against the
slices' internal insertion delay with its own chains of delay buffers (185 on
run F's placement). The script after the tree then delayed every gate to the
latest gate (793 ps). Run F's registers stood at 896 ps at SS, on paths that
part at the root. We measured the tree on run F's placed database and views,
each variant through the tree stage alone:

.. list-table:: Clock at SS on run F's placement
   :header-rows: 1

   * - Variant
     - Slice pins
     - Register groups (means)
     - Target
     - Hold buffers
   * - Stock tree (as run F)
     - 395 to 433 ps
     - 740 to 896 ps
     - 896 ps (gates at 793 ps)
     - 7,510
   * - Stock tree with ``-balance_levels``
     - the same
     - the same
     - not built
     - not run
   * - Delay chains taken out
     - 347 to 453 ps
     - 433 to 622 ps
     - not built
     - not run
   * - Trunk, balance to the latest group, per-gate delay
     - 122 to 434 ps
     - 741 ps
     - 741 ps
     - 5,520
   * - Trunk, with delay on the shared path first (adopted)
     - 122 to 434 ps
     - 741 ps
     - 741 ps
     - 4,978

The trunk is a chain of BUFx12f stages along the spine's centre line, one a
slice column, each driving its column's two slice pins. The east end is
reached in about 430 ps (52 ps a buffer and about 52 ps a 140 um stage on the
M5 estimate), and the slices' registers sit about 300 ps further in, so the
target is set by the east slices. Before routing the registers on port paths
were within 45 ps of their mean (701 to 760 ps, 62.5 ps allowed).

A trial of the new tree on the new placement with views written from the
slice's tree-stage database (estimated wires, ideal clock) inserted 12,988
hold buffers and stopped on RSZ-0060. Such a model leaves the slice's clock
tree out of its clock-to-output arcs, so 4,124 paths from slice outputs read
up to -278 ps of hold. The views are written from the routed slice with its
extracted parasitics, as before.

Dispatch clock gates
--------------------

Sign-off run 3 and run G read::

  u_dispatch.g_cluster[3].u_skid_gate.u_icg/ENA  setup -34.3 ps (run F), -18.1 ps (run G)
  startpoint disp_ready[3], input budget 600 ps from the port registers' mean clock

The gate is clocked about 228 ps ahead of the port registers. The out and skid
gates of every cluster now open on registered state alone, and ``disp_ready``
selects load or hold at the registers' data input. Synthesis had to be kept
from gating those registers again on ``disp_ready`` (it put four nested gates
in the first try); the enable is marked ``data_enable`` and mapped to a
multiplexer ahead of the clock gating pass. The top's bench passed 16 of 16
items with the change.

Top IR drop
-----------

Sign-off run 3 read 27.84 mV on VDD at ``u_slice6`` (3.98%) and 24.35 mV on VSS
at ``u_slice7``. From the command's own files (``ir/VDD.tcl``,
``ir/VDD.current.csv``, ``ir/VDD.voltage.csv``):

- Each slice was drawn at 26.0 mW (``"u_slice6" "0.026"``, 37.1 mA). The
  slice's run gives 16.958 mW, which already holds 6 x 1.5 mW for its
  register files, so 9 mW was counted twice. The key is gone and the top takes
  the slice run's figure.
- The command ties a hardened block's current to the middle of each of its pin
  shapes. The slice had one 132 um M6 shape a strap row, so the current entered
  at the slice's centre line: 60% of ``u_slice6``'s current went through two
  of its twelve M7 straps. Along the worst row, the M6 pin from its middle to
  the first strap took 10.5 mV, the six-cut V6 array 3.5 mV and the M8 run to
  the bump column about 12 to 13 mV (the last figure from a resistor model of
  our own, which read the worst slice 5% high).
- The slice's supply pins are now 1.6 um shapes at every crossing of a top M7
  strap (132 VDD and 139 VSS a slice). All of them land: the top's floorplan
  has 1,056 more V6 arrays on VDD than the spine's stacks, eight slices of
  132.

The resistor model predicted 3.2 mV on VDD and 3.3 mV on VSS (0.46% and 0.47%)
with both changes, and 18.2 mV (2.6%) with the power figure alone. These are
predictions, not sign-off figures.

Slice inputs at the top
-----------------------

Flat timing of run F read -3.0 ps of hold at FF into ``u_slice4/prim_credit``,
which the top passed by the slice's model with +5.7 ps or more. The model's
hold arcs include the slice's clock tree (156 to 200 ps at FF) without the 5%
late derate that a flat run applies, about 10 ps. The top's repair after the
tree and in the ECO keeps 10 ps more at every slice input as a minimum delay,
which is taken off again before the SDC is written (on run F's tree database:
the path read +69.9 ps without it and +59.9 ps with it).

Spine repeaters
---------------

On the placement of run H's RTL, repair at placement had found 27 slew
violations and inserted 59 buffers. With repeaters at most 140 um apart first
it found 630 long wires and inserted 847 buffers in 639 nets.

Top run H
---------

The RTL of commit 0864390 (the dispatch data enables), the tree, repeaters,
cluster input buffers and slice input margin of commits 2621d2f and 01b4648,
and the new slice pins. To start the top before the slice's ECO had finished,
the top was built from views written from the slice's routed database before
its ECO (``SLICE_VIEWS_AS_BUILT=1`` with those views; the LEF was byte for
byte the final one), and signed off with the final views.

.. list-table:: Top run H through the flow
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 864 repeaters on 555 long wires; 36 cluster inputs buffered at the spine's edge
   * - Tree
     - 176 delay buffers of the tree builder taken out; target 754.6 ps at SS;
       3 shared delay buffers, 869 gate delay buffers; slices at 757.6 to
       775.2 ps; 8,296 hold buffers at 7,049 endpoints (run F: 7,510)
   * - Global route
     - overflow 0; estimated setup on disp_ready -8.9 to +52.9 ps
   * - Detailed route
     - 0 markers, 54 minutes, peak 45.7 GB (run F: 38.5 GB)
   * - ECO
     - routed setup -49.8 ps and hold -38.6 ps before repair; 1,577 hold
       buffers at 3,442 endpoints (run F: 592); 33,879 nets routed again,
       0 markers, 56 minutes, peak 40.9 GB
   * - Cells
     - 35,976 standard cells, 5,281.3 um2 (run F: 31,402, 4,811.8 um2)

The hold buffers after the tree did not fall on this placement as they had on
run F's (4,978): the functional endpoints fed from logic doubled (3,037
against 1,268), most of them the fetch skid's port registers behind their
input buffers. The 60 ps late clock of the dispatch cluster registers (since
taken out) accounts for part of the ECO's hold repair on ``disp_ready``.

Top sign-off run 4 on run H passed lock, placement, size, structure, design,
parasitics, electrical, corners, crossings, grid, LVS, routing, equivalence,
constraints, exceptions, sdc, macros, power, coverage, bench, gate-level
simulation, RTL comparison and mutants. Its misses::

  setup/func/SS  -114.6 ps, disp_ready[0] to _28638_/D; 134 of 15802 endpoints, -7.179 ns in all
  hold/func/FF   -6.4 ps, u_slice4/disp_instance[6] to u_dispatch.g_queue[4].g_entry[1].entry_q[39]/D
  port_skew/func/SS/clk  83.1 ps, _28618_/CLK at 805.6 ps, mean 722.5 ps; 126 of 1352 port registers
  slew/func/TT   71.6 ps, u_cdc.u_core_reset_sync.stage1_q/CLK; 4 of 6593 pins

The ir check failed only on its pending row, which no longer has a miss: 0.56%
on VDD (3.89 mV) and 0.55% on VSS (3.82 mV), each slice drawn at 16.89 mW at
its pin shapes (the model had predicted 0.46% and 0.47%). The row is removed.

The setup miss comes from the late clock of the dispatch registers: the port's
hold budget counts from the same mean clock, so hold repair put three buffers
at ``disp_ready[0]`` and two in its fanout, one a BUFx2 driving 32 loads
(126 ps). The port skew miss is the same registers, 83 ps after the mean. The
late clock is taken out of the committed flow (commit 7092e7b); what the
cluster inputs' edge buffers gain without it is not yet measured on a routed
top. The hold miss is a slice output: run H was built on views from before the
slice's ECO, and the extra hold margin covers slice inputs only.

Own checks on run H: ``make scan-top`` passed (36 chains), ``make
levels-check`` as above, ``make flat-timing`` failed with setup -92.6 ps at
SS and hold -11.1 ps at FF on the same two paths.

Top run I
---------

The flow of commit 7169ff0, on the final slice views, with no late clock
gate. Synthesis, the floorplan and the first placement came out as run H's.
Four changes went in at the causes of sign-off run 4's misses:

- Sign-off run 4 read ``slew/func/TT 71.599 ps (at most 60),
  u_cdc.u_core_reset_sync.stage1_q$_DFF_P_/CLK``. Its leaf buffer,
  ``clkbuf_leaf_0_clk_regs``, stood 97 um from it. After the tree, every
  sink more than 40 um from its leaf buffer now gets a buffer of the leaf's
  size beside it, fed from the leaf's input (26 groups in run I).
- Sign-off run 4 read hold -6.4 ps at FF from ``u_slice4/disp_instance[6]``
  into the dispatch queue, and flat timing -11.1 ps on the same path. Repair
  after the tree keeps 10 ps more hold through every slice output, as it
  already did at the inputs. Before repair the worst slice output read
  -76.5 ps of hold without the margin and -86.1 ps with it.
- The first placement of run I put cluster 3's output and skid registers
  100 um west of its pins, and global route read::

    disp_ready[3] -> _28576_/D  slack -43.41  (BUFx24 with 134 loads, OA211x2 105.8 ps)

  A hook ahead of global placement now sets each cluster's 120 port
  registers in a 30 um block at the spine's edge by the cluster's channel
  and holds them there while the rest is placed. We stopped that run's
  detailed route and placed again. Global route then read -43.24 ps on the
  same input, now through shorter wiring but against a capture register
  that the setup check clocks early by the 5% derate: the budget counts
  from the mean arrival with the late derate, about 75 ps apart at 750 ps
  of insertion. The ECO's setup repair closed it on the routed wires.
- The floorplan stamp no longer hashes the scripts of later stages.

.. list-table:: Top run I through the flow
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 480 dispatch port registers placed at the four channels; 536 long
       wires repeated; 36 cluster inputs buffered at the spine's edge
   * - Tree
     - target 748.1 ps at SS; 3 shared delay buffers, 744 gate delay
       buffers, 8 root buffers; slices at 750.7 to 768.5 ps; 26 distant
       sink groups; 9,217 hold buffers at 6,878 endpoints (run H: 8,296)
   * - Global route
     - overflow 0; estimated setup -43.24 ps from ``disp_ready[3]``
   * - Detailed route
     - 0 markers, 57 minutes, peak 36.1 GB (run H: 45.7 GB)
   * - ECO
     - routed setup -42.9 ps and hold -27.4 ps before repair; 82 cells
       resized to a worst setup of +20.0 ps on the extracted wires; 314 hold buffers
       (run H: 1,577); 34,676 nets routed again, 0 markers, 66 minutes,
       peak 47.7 GB
   * - Cells
     - 34,558 standard cells, 5,153.4 um2, 20.0% of the core less the
       slices (``make levels-check``)

We counted the hold buffers of the tree stage by the driver of the net that
each chain starts from: 4,519 behind top registers, 2,206 behind slice
outputs, 2,204 behind input ports and their buffers, and 388 behind other
logic (run I's first tree, 9,317 buffers). At FF a slice's clock pin is at
217 ps and its output arcs add about 216 ps, while the top's registers stand
at 453 ps, so slice outputs launch about 20 ps ahead of the registers that
capture them, although the two are balanced at SS. We have not changed that.

The ECO's detailed route peaked at 47.7 GB of the machine's 48.3 GB, which
leaves no room for anything beside it. It routes every signal net again,
because keeping the untouched nets' wires broke them on this database
before (see the ECO's comments).

Top sign-off run 5 on run I (``--record``) passed every check of the slack
and clocks groups. It failed those two groups only on their pending rows,
which no longer had a miss, and the rows were removed:

.. list-table:: Top sign-off run 5, worst slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +12.3
     - +153.5
     - +231.0
     - +14.0
     - +16.1
     - +12.9
   * - shift
     - +826.7
     - +963.8
     - +1,042.3
     - +14.0
     - +16.1
     - +12.9

The worst setup is ``disp_ready[3]`` into cluster 3's skid registers, and the
worst hold a completion mask register into its neighbour.

Sign-off run 6, the same database with the two rows removed, gave::

  SIGNOFF PASS vrs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off runs 4 and 5 or 6
   :header-rows: 1

   * - Figure
     - Run 4 (run H)
     - Runs 5 and 6 (run I)
   * - Setup at SS, func
     - -114.6 ps, TNS -7.18 ns
     - +12.3 ps
   * - Hold at FF
     - -6.4 ps
     - +12.9 ps
   * - Port register skew at SS
     - 83.1 ps
     - 26.7 ps
   * - Clock pin slew at TT
     - 71.6 ps
     - 33.5 ps
   * - Mean clock arrival at the port registers, SS
     - 722.5 ps
     - 697.2 ps
   * - IR drop, VDD and VSS
     - 0.56%, 0.55%
     - 0.56%, 0.52%
   * - Power, workload
     - 143.95 mW
     - 143.8 mW

Own checks on run I: ``make scan-top`` passed (36 chains, 44,297 scan flops
with the slices', the longest 2,176), ``make levels-check`` passed, and
``make flat-timing`` failed at SS::

  FAULT: setup WNS -3.2 ps at SS
  top  14544 endpoints  8 violating  WNS -3.2 ps  TNS -15.2 ps

The flat path is the same ``disp_ready[3]`` input. The helper that the SDC
sources places the port budget on the register nearest the mean clock
arrival of all registers, and in the flat session those include the slices'.
The reference register stood at 760.5 ps there against 744.9 ps in the top's
sign-off, which accounts for the 15.5 ps between the two results. Hold at FF
passed flat (+2.8 ps inside the slices, +9.8 ps at the top; run H: -11.1 ps).
The flat check times the func mode only. The miss stays in the pending list
with that cause. The base revision is not signed off until one ``make
signoff`` from a clean checkout passes, which has not run.

Flat timing in shift
--------------------

``make flat-timing`` now runs each mode's SDC, func and shift, at SS and FF.
The first shift session on run I's exports stopped in its clock statistics,
and with a guard added it failed on its own sinks::

  FAULT: 35476 clock sinks have no single clock or no arrival, first _28506_/CLK (no clock arrival)

A top-only session on the same netlist showed the cause. The shift SDC holds
``scan_en`` at 1 by case analysis, which reaches the SE pin of every ICG, and
OpenSTA then passes only the falling edge through the gate::

  _28506_/CLK  arrival_max_rise -INF  arrival_max_fall 5773.7

5,892 of the top's 6,601 register clock pins had no rising arrival, and a
path into their scan inputs reported "No paths found". The sign-off command
times these registers itself, so only the project's own sessions were
affected. In shift the flat session now moves the constant from ``scan_en``
to the SE pins of the scan flops, and leaves the gates' SE pins, which the
constant held, out of timing. The scan shift simulation holds ``scan_en`` at
1 for the whole shift, as the mode's case analysis does. Every sink then has
a rising arrival.

.. list-table:: Flat timing of run I in shift (exports of sign-off run 5)
   :header-rows: 1

   * - Corner, check
     - Top
     - Slices
   * - SS, setup WNS
     - +826.7 ps
     - +6,181.8 ps
   * - FF, hold WNS
     - +9.8 ps
     - +2.8 ps

Both sessions pass. The setup figure equals the top's own shift result in
sign-off run 6 (+826.7 ps, ``ahb_hrdata[1]``).

ECO reroute trial
-----------------

The ECO routes every signal net again, which costs as much as the main
detailed route (slice run 7: 79 minutes; top run I: 66 minutes and a peak of
47.7 GB). We tried a reroute that keeps the wires of every net whose pins are
unchanged (same instances, masters, places and orientations), on a copy of
slice run 7's routed database with the ECO of this commit otherwise
unchanged::

  [INFO FLW-1041] ECO: 546 nets routed again, 31063 kept.
  [INFO DRT-0184] Done with 153464 vertical wires in 5 frboxes and 111662 horizontal wires in 3 frboxes.
      Completing 100% with 1253462 violations.

The incremental global route gives guides to every net, and the detailed
router assigned tracks to all of them on top of the kept wires, so the first
iteration ended with 1.25 million markers, against 16,492 after the first
iteration of the final slice's full reroute. We stopped it after that iteration. Keeping wires needs the held
nets out of the router's view (for instance as special nets whose wires come
back after the route), which is not written. The ECO still routes every net
again.

Flat timing reference
---------------------

The func session of ``make flat-timing`` on run I's exports (top sign-off run
6, slice sign-off run 8) had read setup -3.2 ps at SS from ``disp_ready[3]``
into cluster 3's skid registers, where the top's own sign-off reads
+12.3 ps. The SDC places each port budget on the register nearest the mean
clock arrival of the registers that the session sees. In the top's sign-off a
slice is a block and only the top's registers count; in the flat session the
37,704 slice registers counted too, and they sit later in the tree::

  clk    slices     register    37704     658.2     716.6     809.4
  clk    top        register     6528     655.5     697.2     759.8

The budget of the specification counts from the top's port registers, so the
flat session was the one that moved it. The flat session now disables the
cells on each slice's clock input while the SDC is read, so that the chosen
reference is a register of the top, as in sign-off. It enables them again
before any timing is reported, and it fails if a reference lies inside a
slice or if the SDC placed none.

We ran the guard once on a bad input: a copy of ``scripts/flat_timing.tcl``
without the two lines that disable and enable the slice clock inputs, in
the func session at SS on the same exports. It failed on both faults::

  FAULT: the port budgets of clk count from u_slice3/u_wave_batcher.funnel_instance[4]$_DFF_P_/CLK, which is not a register of the top
  FAULT: setup WNS -3.2 ps at SS
  Error: flat_timing_no_disable.tcl, 348 flat timing in func at SS (extracted): 2 faults

.. list-table:: Flat timing of run I (exports of top sign-off run 6 and slice sign-off run 8)
   :header-rows: 1

   * - Mode, corner, check
     - Before
     - After
   * - func, SS, setup WNS
     - -3.2 ps (8 endpoints, TNS -15.2 ps)
     - +12.3 ps
   * - func, FF, hold WNS
     - +2.8 ps
     - +2.8 ps
   * - shift, SS, setup WNS
     - +826.7 ps
     - +826.7 ps
   * - shift, FF, hold WNS
     - +2.8 ps
     - +2.8 ps

All four sessions pass. The func setup figure and its path now equal the
top's own sign-off result. The boundary skew table is unchanged; its largest
figures are slices 6 and 7, whose registers run 61.0 and 59.5 ps after the
top's registers on their ports, against the bound of 62.5 ps.

Mutant 96
---------

Survivor 96 holds the load enable of the wave batcher's dispatch output
register for ``disp_last`` at 1, so ``disp_last`` takes ``read_last`` in
every cycle. ``read_last`` changes only in the cycle after a ``send``, which
is the cycle in which ``read_valid`` is 1, and the register then loads in both
designs. The only other change of ``read_last`` is a ``send`` in the first
cycle of a core reset, whose ``read_valid`` the reset clears. Then the mutant
loads ``disp_last`` while ``disp_valid`` is 0, and the next lane loads it
again before ``disp_valid`` rises. So the mutant differs from the RTL only in
cycles in which ``disp_valid`` is 0, and we take it as equivalent at the
slice's ports. The Interface specification now states that a field which
travels with a valid signal is defined only in a cycle in which that valid
is 1. No bench change can catch the mutant without reading a field in such a
cycle, so none was made.

Empty beat of another instance
------------------------------

A probe of the final RTL had found a stream that the bench never sends, on
which the RTL and the reference model differed: a beat of instance 1 with
seven indices and ``fetch_first``, a beat of instance 2 with no survivor, and
a beat of instance 1 with five indices and ``fetch_last``. The compactor
keeps an instance change of a dropped beat for the next kept beat, so the RTL
starts a group there (3 triangles, 1 null transfer, 2 errors); the model
dropped the beat before its group rule (4 triangles, no error). The Interface
specification supported both readings. It now decides for the RTL's: a beat
with no survivor adds no index, but its instance counts in the group rule,
and when it changes the instance the next kept beat starts a group. The
model follows, and ``test=culled`` sends the stream above on every stream in
both revisions. The RTL is unchanged.

Both benches pass (``signoff run ... --only bench``: base 15 of 15 in 248 s,
final 15 of 15 in 271 s). The directed part of ``test=culled`` now counts 40
errors, 16 more than before, two for each stream's new case. The same bench
with the earlier model, built by hand from the sign-off's build command, fails
``test=culled`` at the new case::

  BENCH FAIL cycle 222: channel 1: transfer with null 1 last 1 where null 0 last 1 was due (indices 16777224 16777236 16777242)
