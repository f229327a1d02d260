=================
Integration notes
=================

Barito-VRS goes into the chip as one hardened block, ``vrs_top``, in ASAP7.
It holds the eight ``vrs_slice`` partitions as hard macros, in two rows of
four around a west-east spine that carries the top's logic and wiring.
The fetch and AHB-Lite ports enter at the west edge, the primitive channels
leave at the east edge, and each shader cluster meets the block at the mouth
of a channel between two slices on the north or south edge. The block runs on
the core clock ``clk`` and the fabric clock ``hclk`` and has one supply, fed
through the M9 straps of its mesh.

Both revisions show the chip the same outline, pins, pin order, power grid
and M6 reservation, so the chip floorplan does not change when the final
revision replaces the base revision.

Release 1.0 (commit bfa7ca5) is signed off in both revisions: one ``make
signoff`` from a clean checkout gave SIGNOFF PASS for the slice and the top
of the base and the final revision and passed the reset check, the scan
shift of every chain, flat timing across the hierarchy and the level checks
of both (run record "Release runs", Clean-checkout run). The views below
were built from that run's databases by ``make handoff`` and ``make handoff
REV=final``.

- Base: setup +24.3 ps (slice) and +12.3 ps (top) at SS, hold +2.8 ps and
  +12.9 ps at FF; flat timing +12.3 ps setup at SS and +2.8 ps hold at FF.
- Final: setup +11.3 ps (slice) and +15.0 ps (top) at SS, hold +1.2 ps and
  +6.1 ps at FF; flat timing +14.0 ps setup at SS and +1.4 ps hold at FF.

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - Value
     - Source
   * - Die
     - 562.518 x 218.7 um, 123,023 um2
     - top abstract of run I, top sign-off run 5
   * - Die area limit
     - 125,700 um2, frozen at RTL freeze
     - the specification's limits
   * - Slices
     - 134.082 x 84.78 um each. Slices 0 to 3 form the north row (R0), 4 to 7
       the south row (MX), west to east, pin edges facing the spine
     - slice abstract of slice run 7
   * - Spine
     - 41.04 um high
     - run E ("Top clock tree and routing, base revision")
   * - Channels
     - 5.98 to 6.03 um between slices, 4.05 to 4.12 um to the die edge
     - ``make levels-check`` on run I
   * - Signal routing
     - M2 to M7
     -
   * - Power mesh
     - M8 and M9, supply pins on M9
     -

The top's abstract covers the layers M1 to M9 over the whole outline, pin
shapes included, as the slice's abstract covers the slice's layers. The
OpenROAD router reaches pins under such a cover, as the top reaches the
slices' M5 pins. The chip therefore routes nothing over the block and
reaches it only at its pins.

Ports
=====

Each port of ``vrs_top`` is on ``clk`` or ``hclk``, and the rules for each
interface are given in the Interface specification, Handshakes and
Transaction rules. Each input is captured by a register next to its pin and
each output is driven by one. The one exception is ``disp_ready``, which
also drives the load enable of the dispatch output registers in the cycle in
which it arrives.

.. list-table:: Ports of ``vrs_top`` (widths in parentheses)
   :header-rows: 1
   :widths: 14 36 18 10 11 11

   * - Interface
     - Ports
     - Edge and layer
     - Clock
     - Outside delay, func
     - Outside delay, shift
   * - Index fetch
     - ``fetch_valid``, ``fetch_ready``, ``fetch_index`` (256),
       ``fetch_survive`` (8), ``fetch_instance`` (16), ``fetch_stream`` (3),
       ``fetch_first``, ``fetch_last``
     - west, M6
     - ``clk``
     - 550 ps
     - 625 ps
   * - Wave dispatch
     - ``disp_valid`` (4), ``disp_ready`` (4), ``disp_slice`` (12),
       ``disp_block`` (16), ``disp_lane`` (20), ``disp_instance`` (64),
       ``disp_index`` (128), ``disp_last`` (4)
     - clusters 0 and 1 north, 2 and 3 south, M7
     - ``clk``
     - 600 ps
     - 625 ps
   * - Completion
     - ``cmpl_valid`` (4), ``cmpl_ready`` (4), ``cmpl_slice`` (12),
       ``cmpl_block`` (16)
     - beside each cluster's dispatch pins, M7
     - ``clk``
     - 625 ps
     - 625 ps
   * - Primitive output
     - ``prim_valid`` (8), ``prim_slot`` (216), ``prim_last`` (8),
       ``prim_null`` (8), ``prim_credit`` (8)
     - east, M6, channels 0 to 3 north of 4 to 7
     - ``clk``
     - 500 ps
     - 625 ps
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr`` (12), ``ahb_htrans`` (2), ``ahb_hwrite``,
       ``ahb_hsize`` (3), ``ahb_hwdata`` (32), ``ahb_hready``,
       ``ahb_hrdata`` (32), ``ahb_hreadyout``, ``ahb_hresp``
     - west, M6, north end
     - ``hclk``
     - 1,100 ps
     - 1,100 ps
   * - Clocks
     - ``clk``, ``hclk``
     - west, M6
     -
     -
     -
   * - Resets
     - ``rst_n``, ``hresetn``
     - west, M6
     - asynchronous
     - 1.25 ns bound, no hold check
     - held at 1
   * - Test control
     - ``scan_en``, ``test_mode``
     - west, M6
     - ``clk``
     - held at 0, 625 ps
     - held at 1
   * - Scan data
     - ``scan_in`` (36), ``scan_out`` (36)
     - west, M6, south end
     - ``clk``, bit 35 on ``hclk``
     - 250 ps
     - 3 ns

There are 987 signal pins: 451 on the west edge, 248 on the east edge, and
72 for each cluster (63 dispatch and 9 completion pins), two clusters on the
north edge and two on the south edge.

Budgets count from the mean clock arrival at the block's port registers,
with 40 ps of setup and 10 ps of hold uncertainty and 5% OCV. Sign-off times
every port, the clock pins included, as driven by a ``BUFx2_ASAP7_75t_R``
and each output with a load of 5 fF, so the chip must drive each pin at
least that strongly.

When the chip times the block by its timing models, the block's clock
insertion is part of each arc. For a budget split by hand, note that the
top's registers are clocked about 748 ps after the ``clk`` pin at SS (the
tree target of run I, an estimate, since the slices inside were timed by
their models).

Clocks
------

- ``clk`` is 1.25 ns in functional operation and 10 ns in shift. Its pin is
  the middle pin of the west edge, on the spine's centre line, and a trunk
  of buffers carries it east along the spine to the slices and the top's
  registers.
- ``hclk`` is 2.5 ns, asynchronous to ``clk``, and 10 ns in shift. Its pin
  is the northernmost of the west edge. It clocks the AHB-Lite registers and
  the fabric side of the crossings at the west end of the spine.
- The two clocks have no timing relation. Each path between them inside the
  block passes a synchronizer or is held by a synchronized toggle, and is
  bounded to 1.25 ns. The chip must not balance the two clocks against each
  other for the block's sake.

Resets and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Pin
     - Domain
     - Minimum length
     - At the chip
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (20 ns)
     - Asserted asynchronously, active low, released through a two-stage
       synchronizer inside the block. It clears the whole core domain. The
       shader clusters and setup must be reset by the same pin, because both
       sides drop their waves and credits together.
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles (20 ns)
     - Asserted asynchronously, active low. It closes the AHB-Lite slave at
       the first ``hclk`` edge after it falls, and it is released through a
       two-stage synchronizer. It clears the registers and the fabric side of
       every crossing, and the core keeps running. After power up the bus
       must show ``ahb_hready`` at 1 at some edge while ``hresetn`` is low.
       A bus whose ``ahb_hready`` during the reset is this slave's own
       ``ahb_hreadyout`` (a single slave, or a data phase select that is not
       reset to another slave) does not meet this, because
       ``ahb_hreadyout`` is 0 in reset.

Both resets may be asserted at any time while both clocks run, and no port
takes a transfer while the logic behind it is in reset. What each reset does
at the ports is given in the Interface specification, Resets. The block's
SDC bounds each reset pin to 1.25 ns from the pin, clock latency aside,
with no hold check.

``test_mode`` is 0 in functional operation. At 1 the reset pins drive the
resets directly, without their synchronizers, so that the tester controls
reset. The tester must hold both reset pins at 1 while it shifts.

The block has full scan on 36 chains at 100 MHz. Bits [4k+3:4k] of
``scan_in`` and ``scan_out`` carry the four chains of slice k, bits [34:32]
the top's three ``clk`` chains and bit 35 its ``hclk`` chain. ``scan_en`` is
also the SE input of each clock gate, so all gated clocks run in shift.
``make scan-top`` shifted all 36 chains of run I with no error and prints
each chain's length.

Supply
======

The block has one supply, VDD and VSS. The top's grid:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layer
     - Straps
     - Use
   * - M1, M2
     - rails at 0.54 um pitch in the spine
     - the top's cells
   * - M7
     - 0.544 um wide, 10.8 um pitch, north to south over the whole die
     - drops to the spine's rails and onto each slice's M6 supply pins
   * - M8
     - 1.6 um wide, 20 um pitch a net, west to east
     - mesh
   * - M9
     - 1.6 um wide, 20 um pitch a net, north to south
     - mesh and the block's supply pins

The supply pins are the M9 straps themselves, 28 for each net. VSS straps
are centred at x = 10.05 + 20k um and VDD straps at x = 14.05 + 20k um, for
k from 0 to 27. They run from y = 4.041 um to 214.659 um (VSS) and 214.85 um
(VDD). The chip's grid or bumps land on these straps.

Sign-off feeds the mesh at bumps on a 40 um pitch in both directions, 84 a
rail (14 columns by 6 rows), with VSS 20 um east of VDD. Each bump is taken
as the points of its rail's M9 straps under a 16 um pad, one point every
4 um (``signoff/vrs_top.bumps.toml``, written by ``make bumps``). The chip
must feed the mesh at least as densely and at the same positions, or the
drop inside the block is larger than sign-off measured.

Static IR drop is limited to 2% per rail, 14 mV at the 0.7 V at which it is
analyzed, with 1.5 mW added to each register file. The drops of the levels
add, so the limit is shared as 0.8% inside a slice and 1.2% in the top. Drop
in the chip's grid above the M9 pins, in the bumps and in the package comes
on top of this and belongs to the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Run
   * - Slice IR drop
     - 0.745% (5.2 mV)
     - slice sign-off run 8
   * - Top IR drop, VDD and VSS
     - 0.56% (3.94 mV), 0.52% (3.64 mV), estimate
     - top sign-off run 5
   * - Slice power, workload
     - 16.89 mW
     - slice sign-off run 8
   * - Block power
     - 143.8 mW, estimate
     - top sign-off run 5

The top's drop is an estimate because the top draws each slice's current at
the pin shapes of the slice abstract. The block's power is an estimate
because it counts each slice with the figure of the slice's sign-off run and the
register files with their typical-only models.

M6 reservation over the slices
==============================

Each slice keeps M6 free over its spine-facing third, 28.26 um deep from its
pin edge, by an M6 routing blockage and by having no M6 straps there. That
band is fed over M5 from the M6 straps behind it. The slice abstract covers
M1 to M6 whole except for M6 over the band, and leaves M7 open over the whole
slice. The top uses that room as follows:

- The through wires of the spine run west to east on M4 and M6 across the
  spine and both bands: the fetch bus to all eight slices, dispatch and
  primitive wires from the slices, completion masks, events, configuration,
  scan and reset. The plan counts 965 wires at the spine's middle cut
  (estimate).
- The west and east edge pins are spread on M6 over the spine and both
  bands.
- The cluster wires run north to south on M7 from the channel mouths over the
  channels and the slice edges beside them.
- The top's M7 supply straps cross every slice at a 10.8 um pitch and land on
  the slice's M6 supply pins behind the band.

The global routes of runs H and I finished with no overflow. The reservation is
internal to ``vrs_top``, and the chip sees only the top's whole-layer cover.
The final revision keeps it.

Views
=====

``make handoff`` writes the views of each level to
``build/handoff/REV/LEVEL``, where LEVEL is ``vrs_top`` or ``vrs_slice``.
``views.tsv`` in each folder lists the views and what each was made from.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - File
     - View
     - Corner
   * - ``LEVEL.odb``
     - routed database
     -
   * - ``LEVEL.gds``
     - layout. The top's GDS contains the slices' layout
     -
   * - ``LEVEL.lef``
     - abstract
     -
   * - ``LEVEL.v``
     - netlist. The top's netlist has the eight slices as instances of
       ``vrs_slice``
     -
   * - ``LEVEL_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``LEVEL_typical.lib``
     - timing model
     - TT, 0.70 V, 25 C
   * - ``LEVEL_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``LEVEL_slow.spef``
     - extracted parasitics
     - all three
   * - ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - links to ``LEVEL_slow.spef``
     - TT, FF
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
     -
   * - ``LEVEL_pins.tsv``
     - pin order
     -

The register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) are kit
macros inside the slice. Their LEF and Liberty come from the PDK and are not
part of the hand-off, and our simulation models of them are in
``rtl/models/``.

Timing models
-------------

Each timing model holds the port arcs of the routed level with its
extracted parasitics and built clock tree. It is written in an OpenROAD
session that has loaded that corner alone, because with two corners
loaded the fast model takes the slow corner's clock-to-output. The constraint
behind it has the clocks alone (``constraints/vrs_slice_model.sdc`` and
``flow/handoff/vrs_top_model.sdc``) and no driving cell on the clock, because
the model writer would count the clock driver into each arc. The chip
applies its drivers, loads, uncertainty and derates. The top's models
contain the slices by their models.

Note these limits of the models:

- Their hold arcs hold the block's internal clock tree without the 5% late
  derate that a flat run applies, about 10 ps at FF. Flat timing of run F
  read -3.0 ps of hold into ``u_slice4/prim_credit``, a path that the top
  passed by the slice's model with +5.7 ps or more ("Closure of the base
  revision", Slice inputs at the top). A chip that times the block by its
  models should keep about 10 ps of extra hold margin at the block's ports,
  or time the block flat.
- The register files have a typical-only Liberty, which the sign-off SDC
  derates by 10%. No port arc passes through a register file, since each
  port is registered next to its pin, but the slacks inside the slice rest
  on that view and are estimates.

SPEF and SDC
------------

ASAP7 has one set of extraction rules, so each level has one SPEF, and the
typical and fast files are links to it. Sign-off extracts its parasitics afresh
from the database.

The SDC of each mode is the file that sign-off reads, with the constraint
files that it sources from the project root written in place. It still
sources ``/opt/signoff/sdc.tcl``, the sign-off command's helper, whose
``at_mean_arrival`` sets each port budget against the mean clock arrival at
the registers: with ``-clock`` alone before the tree, and with a reference
register once ``clock_tree_built`` is set. These are the constraints by
which the block was built and judged.

Pin order file
==============

``LEVEL_pins.tsv`` has one row for each pin shape, below a header row,
with tab-separated columns:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``pin``
     - port name, a bus bit as ``name[k]``
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``layer``
     - layer of the shape
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``, or ``area`` for a shape
       that does not touch exactly one edge (the supply straps)
   * - ``x_um``, ``y_um``
     - centre of the shape in the level's coordinates
   * - ``order``
     - position along its edge from 1. West and east edges count from south
       to north, north and south edges from west to east, and area shapes
       row by row from the south-west corner

``flow/handoff/pin_order.tcl`` writes it from the routed database. Written
from run I's database, the top's table holds the 987 signal pins and the 56
M9 supply straps. Written from slice run 7's database, the slice's table holds
425 signal pins, all on the south edge on M5, and 271 M6 supply shapes (132
VDD and 139 VSS).

Building the views
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make handoff REV=base``
     - both levels of a revision (``REV=final`` for the final revision)
   * - ``make handoff-slice``
     - the slice's views, from the routed slice (``make slice-final``) and
       the abstract and models that the top is built from (``make
       slice-views``)
   * - ``make handoff-top``
     - the top's views, from the routed top (``make top-final``). Its
       abstract and its three timing models are written here
   * - ``make handoff-check``
     - fails when a view of a level in ``HANDOFF_LEVELS`` (both by default)
       is missing or empty, or a pin table has no rows

Each stage of the flow runs again only when the content of its inputs
changes, so on an unchanged checkout ``make handoff`` only copies and
writes the views. A changed input of the top rebuilds the top from that
stage on, which takes hours, and the ECO's detailed route of run I peaked
at 47.7 GB. ``HANDOFF_AS_BUILT=1`` takes the routed databases and slice views
as they stand, without asking the flow for them.

What is built of the base revision:

- All views of the slice, from slice run 7 and the slice views written from
  it. ``make handoff-check HANDOFF_LEVELS=vrs_slice`` passes.
- All views of the top, from run I: the database, GDS, netlist and SPEF
  copied, and the abstract, the pin order and the three timing models
  written by ``make handoff-top``. ``make handoff-check`` then passes on both
  levels (28 views).

Revisions
=========

The final revision adds the instance ID to the tag key of the reuse cache
(Barito-VRS specification, Levels and revisions). It keeps the base
revision's outline, pins, pin order, top floorplan, power grid and M6
reservation, and its sign-off configuration holds it to the base database
by a ``[frozen]`` table. Its ports, budgets and resets are those of the base
revision. For the chip the differences are the ID register, which reads
0x5652_5302 instead of 0x5652_5301, and the hits across instances of a draw
(Interface specification, Reuse).

The same targets build its views with ``REV=final``, into
``build/handoff/final``. The final slice that passed sign-off (run 4 of its
configuration) has its abstract and timing models built by ``make
slice-views REV=final``. Its pin shapes are those of the base, and the
abstract differs only in its obstruction cover, which reaches 84.371 um
instead of 83.831 um of the 84.78 um height. ``make handoff-slice
REV=final`` built the slice's 14 views from that database, ``make
handoff-check REV=final HANDOFF_LEVELS=vrs_slice`` finds all of them, and the
pin order table equals the base's. ``make handoff-top REV=final`` built the
top's 14 views from the final top of sign-off runs 4 and 5 (``runs/final_top.rst``),
``make handoff-check REV=final`` finds all 28 views of the revision, and the
top's pin order table equals the base's line for line.

Reusing the slice alone
=======================

A design that takes ``vrs_slice`` without the top needs the views in
``build/handoff/REV/vrs_slice`` and must give the slice what the top gives
it. Each slice port is registered next to its pin and runs on ``clk``.

.. list-table:: Ports of ``vrs_slice``
   :header-rows: 1
   :widths: 16 50 8 26

   * - Interface
     - Ports (widths in parentheses)
     - Pins
     - Outside delay
   * - Index fetch
     - ``fetch_valid``, ``fetch_index`` (256), ``fetch_survive`` (8),
       ``fetch_instance`` (16), ``fetch_first``, ``fetch_last``,
       ``fetch_credit``
     - 284
     - 500 ps
   * - Wave dispatch
     - ``disp_valid``, ``disp_block`` (4), ``disp_lane`` (5),
       ``disp_instance`` (16), ``disp_index`` (32), ``disp_last``,
       ``disp_credit``
     - 60
     - 500 ps
   * - Completion
     - ``cmpl_done`` (16)
     - 16
     - 500 ps
   * - Primitive
     - ``prim_valid``, ``prim_slot`` (27), ``prim_last``, ``prim_null``,
       ``prim_credit``
     - 31
     - 500 ps
   * - Configuration
     - ``cfg_timeout`` (8)
     - 8
     - 500 ps
   * - Events
     - ``evt_lookups`` (4), ``evt_misses`` (3), ``evt_wave``,
       ``evt_triangle``, ``evt_null``, ``evt_error`` (5)
     - 15
     - 500 ps
   * - Clock, reset and test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (4), ``scan_out`` (4)
     - 11
     - 500 ps, scan data 3.5 ns in shift

The budgets hold in both modes, with the same driver and load as at the top.
The 500 ps assume a register of the parent across up to 480 um of spine.
The parent must provide:

- Placement with the south edge, which carries all signal pins on M5, facing
  the parent's routing. The slice is built for R0 and MX, and its even
  number of rows keeps the rail order when mirrored. ``clk`` is at the middle
  of the edge.
- M7 and the layers above for itself, and M6 over the 28.26 um band at the
  pin edge.
- M7 supply straps across the slice at a 10.8 um pitch, VDD between 4.11 and
  5.07 um and VSS between 1.97 and 2.93 um east of the slice's west edge
  (plus multiples of 10.8 um). They land on the slice's M6 pin shapes, 1.6 um
  long, on the M6 straps behind the band at a 5.4 um pitch. The slice's IR
  share of 0.8% (5.6 mV) is measured with the slice fed at these shapes.
- ``rst_n`` synchronous to ``clk``, active low, already synchronized. The
  slice registers it once more. The Interface specification gives no
  minimum length for the slice's reset. In the top it follows the core
  synchronizer, so only the top's 16 cycles have been tested.
- The credit rules of the Interface specification, Slice ports: four fetch
  credits for each slice, a dispatch FIFO of eight entries that returns
  ``disp_credit`` on each pop, one ``prim_credit`` pulse for each returned
  setup credit in transfer order, and ``cfg_timeout`` changed only by the
  configuration crossing.

The slice has no testbench of its own. It is tested where it stands in the
top, by the top's testbench, and its sign-off takes its power from
``u_slice0`` in the top's workload run.

Known limits
============

The open items of release 1.0, as the README states them:

- Flat timing of the hierarchy passes in both modes with thin margins: in
  the base, the ``disp_ready`` inputs have 12.3 ps of margin inside their
  600 ps budget at SS, and the top's registers on the ports of slices 6 and
  7 run 61.0 and 59.5 ps ahead of the slices' own port registers, against a
  bound of 62.5 ps; in the final revision, slice 0's boundary skew at FF is
  56.5 ps.
- The final slice's margins are thin: 0.79% VSS drop against 0.8%, clock
  pin slew 58.6 ps against 60 ps and hold +1.2 ps at FF. The final top's
  finish moved one scan enable via away from a VSS via stack of the spine
  grid and slowed slice 3's two clock buffers, after which routing and flat
  timing pass.
- The top's ECO routes every signal net again and peaked at 47.7 GB.
- ``flow/vrs_top/outline.tcl`` sizes the spine for 949 crossing wires, and
  the plan counts 965. The script stays as it is, since the frozen outline
  rests on it, and the 965 wires take 40.6% of the counted tracks instead of
  40% (plan, Spine). Both revisions' tops routed with no overflow.
- No chip-level connection to the top's abstract, and no chip-level timing
  with the top's models, has been tried.
