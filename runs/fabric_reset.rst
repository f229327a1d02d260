Fabric reset at the AHB-Lite port
=================================

Two faults of the fabric side showed once the testbench modelled a real
AHB-Lite bus. Until then it tied ``ahb_hready`` to ``ahb_hreadyout``, so an
address phase could never be sampled while the slave held its output low,
and its master stopped at the fall of ``hresetn``. The bench now has a
second slave with no wait states, an HREADY multiplexer selected by the
owner of the data phase, and a master that either keeps running through the
reset or is reset with it.

Cases
-----

- ``+test=ahb`` (``reset_access_sweep``): the reset falls at a random phase
  between two edges and lasts 8 ``hclk`` cycles. With the master running, a
  transfer is sampled at every edge from the first after the fall to the
  third after the rise (11 edges). With the master reset too, its first
  transfer is sampled at the first, second or third edge after the rise.
  Each of a WAVE_TIMEOUT write of 147, an ID read, a WAVE_TIMEOUT read, a
  STATUS read and a LOOKUPS read, 70 resets in all. The bench checks the
  edge that sampled the transfer, its wait states, OKAY, the value read, and
  after the write that WAVE_TIMEOUT reads 147 and the core closes waves after
  147 cycles.
- ``+test=resets`` (``held_write_resets``): WAVE_TIMEOUT at 200 and sent, a
  wave opened by three new vertices, then writes of 200 and 2, the second
  held in its data phase by the busy crossing. ``hresetn`` falls 0.1 to
  11.9 ns into that data phase in 24 steps, with the master reset (its write
  data a random word) and with it still driving. The open wave must close
  after 64 to 200 cycles and WAVE_TIMEOUT must read 64 afterwards.

- ``+test=ahb`` also runs three further sweeps of the same cases. Edge 0 is
  the last edge before the fall.

  .. list-table::
     :header-rows: 1

     * - Sweep
       - Clocks and core
       - Kinds
       - Edges
       - Cases
     * - At the fall
       - ``hclk`` 2.5 ns, core idle
       - all five
       - -2 to 0 in both master modes, LOOKUPS also -6 to -3
       - 38
     * - Other ratio
       - ``hclk`` 3.302 ns against ``clk`` 1.25 ns, core idle
       - write, STATUS, LOOKUPS
       - those of the first two sweeps
       - 68
     * - Busy core
       - ``hclk`` 2.5 ns, draws on streams 0 to 2
       - write, LOOKUPS
       - those of the first two sweeps
       - 48

  In the sweep at the fall a transfer to the other slave just before the
  one under test gives HREADY, and a running master follows with
  WAVE_TIMEOUT reads up to edge 1. A data phase that meets edge 1 is
  abandoned: it must end with OKAY at edge 1 or at edge 12, once
  ``ahb_hreadyout`` has risen, and a write must have no effect. One that
  ends by edge 0 completes as usual. Afterwards WAVE_TIMEOUT must read 64,
  MISSES 0, and the core must close waves after 64 cycles, or after the
  written value only where the write completed. At 3.302 ns the ``hclk``
  edges step through the core cycle 2 ps at a time. In the busy sweep the
  probes use slices 3 to 7, a probe's wave may leave up to 12 cycles late
  (one round-robin pass for each busy slice at each cluster), and a
  LOOKUPS snapshot must lie between the bench's count when the read was
  sampled, less 1,024 lookups on their way, and its count at completion.

The monitor's check that ``ahb_hreadyout`` is 1 at the fourth edge after the
rise is skipped while a transfer sampled in the reset still waits, since a
waiting WAVE_TIMEOUT write or LOOKUPS read takes its own wait states there
(Interface specification, Resets).

Before the mend
---------------

``signoff run signoff/vrs_top.toml --only bench`` on the RTL of 725c2ea with
the new bench: 10 of 12 runs passed. Lines from the two that failed::

    ahb: WAVE_TIMEOUT write sampled around a fabric reset, master running: failed at 11 of 11 edges after
      the fall (1 2 3 4 5 6 7 8 9 10 11), first at edge 1, 0 wait states, at least 10 expected,
      WAVE_TIMEOUT then reads 64, 147 expected, the core then closes waves after 64 cycles, 147 expected
    ahb: LOOKUPS read ... master running: 11 of 11 ... read 0x00000000, 0x00001e99 expected
    ahb: BENCH FAIL: stopped after 10 failures
    resets: fabric reset into a held WAVE_TIMEOUT write, master reset: 5 of 24 steps failed, first at
      8.157 ns, the open wave closed after 20 cycles, 64 to 200 expected
    resets: fabric reset into a held WAVE_TIMEOUT write, master driving: 9 of 24 steps failed, first at
      7.883 ns, the open wave closed after 20 cycles, 64 to 200 expected
    resets: ID read in the first cycle after the fabric reset gave 0x00000000

Causes
------

- The slave registered an address phase only at an edge where its own
  ``hreadyout`` was 1, and its data phase state was cleared while in reset,
  so a transfer sampled in reset was completed with OKAY after the reset and
  never taken. The read data register was held at 0 in reset.
- The fabric reset acted only through its two-stage synchronizer, so for two
  or three edges after the fall a held write still landed and its value was
  sent to the core.

Mend
----

- The pin, ANDed with the synchronizer output, is the fabric's reset. The
  slave and the fabric side of each crossing close at the first edge after
  the fall, and no send starts while it is low. The release still comes
  through the synchronizer. The extra fabric reset register is gone.
- An address phase sampled while the fabric is closed is kept in a register
  of its own and taken as an address phase at the first edge with the fabric
  open, while its master still waits. A data phase under way at the fall is
  never kept, so it is abandoned.
- The slave takes an address phase at any edge with ``ahb_hready`` at 1,
  whichever slave drove it. With the earlier condition (its own
  ``hreadyout``) a write sampled at the third edge after the rise, with
  HREADY from the other slave, was lost: the first mended RTL failed
  ``+test=ahb`` at edge 11 in both master modes on 7 seeds.

The crossing check's reset scheme holds a raw reset to synchronizer chains,
so the new path from the pin is listed under the scheme ``other`` with its
reason in ``signoff/vrs_top.toml``, which the check takes on the reason and
prints as not verified. The bench cases above test that path. On the base
top's placed database of the mend (``signoff run --only crossings`` with the
placed database standing in for the final one), the check passed with the
note ``listed with a reason, and not verified: other/hresetn``. Without the
entry it failed with ``58 crossings with no [[crossing]] entry: hresetn
(asynchronous) to u_cdc.cfg_request_q (hclk)``, and with the entry's scheme
set to ``reset`` it failed with ``hresetn reaches
u_ahb.u_hrdata_gate.u_icg.ENA, which is no flip-flop``. The minimum length of ``hresetn`` follows from the
crossings as built (Barito-VRS specification, Resets): 4 ``hclk`` cycles
against the 8 specified.

After the mend
--------------

``signoff run --only bench`` on the mended RTL (the commit that adds this
record) passed all 12 runs in both revisions: 16 of 16 items, 518 s for the
base and 608 s for the final revision (``eco/final.patch`` on a copy, run
side by side on three threads each). The ``resets`` run printed::

    # fabric reset into a held write, master reset: held at the fall in 24 of 24 steps
    # fabric reset into a held write, master driving: held at the fall in 24 of 24 steps

The ``ahb`` run takes 16 us of simulated time against 8 us before, and the
``resets`` run 44 us against 35 us. ``make xcheck`` passes in both
revisions.

The base slice, whose RTL and flow the mend does not change, was rebuilt
from an empty build folder on the flow of commit 7340714. Its sign-off runs
the bench through the top with the slice's netlists in place of its RTL, so
the new cases ran at gate level there: SIGNOFF PASS with 29 checks, and the
record check passed against release 1.0's figures (setup +24.3 ps at SS,
hold +2.8 ps at FF, 16.893 mW).

The base top was laid out again with the mend on release 1.0's top flow up
to global route: overflow 0, setup +1.8 ps and hold -24.8 ps at the flow's
estimate before the routed ECO (a slice output into the error counter),
and 8,842 hold buffers after the tree against 9,217 in release 1.0 (run I).
Its detailed route ended with 0 markers after 107 minutes at 8 threads,
with 28 iterations on its last stubborn tiles.

The routed ECO then stopped in its incremental global route::

    worst slack max -28.0
    worst slack min -18.4
    [INFO RSZ-0032] Inserted 760 hold buffers.
    [INFO FLW-1041] ECO: 34606 nets routed again.
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The routed wires had moved hold by about 18 ps from the tree's estimate, as
in release 1.0 (27.4 ps there, 314 buffers), but 157 of this run's buffers
stand in a 40 by 20 um window over slice 5's pin edge, at its inputs. We
ran the ECO again on the same routed database, up to its global route, with
congestion allowed and the overflow written out. It was one GCell at (169.9,
89.5) um with an M2 capacity of one track against a demand of two, which is
what the floorplan's 25% layer adjustment leaves there over the slice's
edge. The trials:

.. list-table:: Incremental global route of the ECO, 1,622 changed nets
   :header-rows: 1

   * - Layer adjustment
     - Overflow
   * - 25% on every layer (as built)
     - 1 (M2)
   * - 15% on M2, 25% on the others
     - 1 (M2)
   * - 0% on M2, 25% on the others
     - 1 (M2)
   * - 0% on every layer
     - 0

The top's ECO now runs behind ``flow/vrs_top/eco_capacity.tcl``, which
sets every layer's adjustment to 0% for the ECO's session and then runs the
level's ECO steps. Only the changed nets take new guides. The detailed
route that follows routes every net again and must end with no marker,
which the sign-off reads. The slices keep their ECO as it was, so their
stamps do not change.

With the hook (commit 054ea54) the ECO inserted the same 760 hold buffers
(worst hold +15.0 ps in its own timing), and its detailed route ended with 0
markers in 99 minutes at 8 threads (peak 40.4 GB), after 21 iterations on
stubborn tiles. The finish and GDS followed. ``make signoff-top`` at commit 9230327 then failed on two items::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst u_dispatch.g_cluster[3].u_skid_gate.u_icg/SE
          0.3684 ns (at most 0.32), u_dispatch.g_cluster[1].u_skid_gate.u_icg/SE 0.3642 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.01278 ns (at least 0), disp_ready[0] to _29447_/D;
          6 of 15823 endpoints miss, by 0.0355 ns in all

- The setup path runs from ``disp_ready[0]`` through an OR2 with 26 loads
  and a BUFx10 with 68 to an RVT OA211x2 of 161 ps and the capture
  register of cluster 0's output gate. It is the path that the release
  closed by the ECO's setup repair, on another cluster.
- The slew misses are the scan enable net ``net11970``. Its driver feeds 28
  SE pins of port and counter registers near (315, 125) um and the SE pins
  of the skid clock gates of clusters 1 and 3 at x = 413 um, about 100 um
  away. The final top of release 1.0 read 320.3 ps on the same pins in its
  sign-off run 2.

The other checks of that run that had ended by the time of this record
passed: lock, placement, size, structure, design, grid, equiv, parasitics,
corners, crossings, exceptions, clocks, constrained, sdc, macros, LVS,
routing, coverage, bench, power, RTL and IR. Its DRC, antenna, gate-level
simulation, mutant and record checks had not finished.

A session of the final top's finish swaps (``flow/vrs_top/finish_swaps.tcl``
with ``VRS_VT_SETUP_MARGIN=5``, ``VRS_VT_SLEW_TARGET=315`` and
``VRS_SLICE_CLOCK_EARLY=30``) on this routed base top, with nothing written
back, read setup -4.7 ps on its own extraction, then +16.4 ps after 13
threshold swaps, and slowed two buffers of slice 3's clock path (its pin was
33.4 ps before the slices' mean at SS). The slew swap took the net's driver
to SLVT and left the SE pins at 338.6 and 334.0 ps, still over the limit,
so the net needs a repeater or a stronger driver, which a swap cannot give.

The top's mutant check on the mended RTL (``make function-top``) first
left survivor 109, ``rtl/vrs_steer.sv:136: 'epoch_used && !epoch_step'
stuck at 1``, out of a draw that the new expressions had moved: 30 of 30
and 19 of 20 control mutants at 04c9b6f. With it the window's epoch steps
after an epoch that pushed only a marker, so three empty epochs give draw C
the epoch of draw A and C hits A's tags. The draws run now sends exactly
that case on every slice (commit 7340714), which fails with the mutant
applied by hand (``channel 4: vertex 0 names slot 128, filled before its
group began``), and the check at 7340714 gives 30 of 30 and 20 of 20.

``make flat-timing`` on this layout reads the same setup miss in func at SS
(-12.8 ps) and passes in func at FF (hold +2.8 ps, boundary skew at most
52.0 ps, slice 3, against 62.5 ps) and in shift at both corners. ``make
scan-top`` passes on its 36 chains (44,308 scan flops) and ``make
levels-check`` passes (top 20.0% utilization, SLVT 5.0%).

An extraction of the routed database before the ECO already gives those SE
pins 364.3 ps at SS, and the net's wire is almost the same before and after
the ECO's reroute (M2 16.4, M3 57.2, M4 99.3 um before; 19.2, 55.6, 96.8 um
after). The ECO's repair found 112 slew violations and repaired 111 nets: it
judges a net by its own wire estimate, and it left this one. Commit 42acec8
makes ``flow/vrs_top/far_loads.tcl`` the base top's first ECO step. It
repairs, and every signal net still over the ECO's target of 290 ps gets a
repeater midway between its driver and the loads over the target that stand
more than half as far away as the farthest. The same commit gives the base
top the final top's finish swaps. The ECO run on it placed 7 repeaters::

    [INFO FLW-1088] net11970: 3 loads up to 364.3 ps over 290.0 ps, repeater BUFx3_ASAP7_75t_L at (360.8, 121.0) um.
    [INFO FLW-1089] Far signal loads: 7 repeaters.
    [INFO RSZ-0032] Inserted 820 hold buffers.
    [INFO FLW-1041] ECO: 34497 nets routed again.

Its detailed route ended with 0 markers after 35 iterations on stubborn
tiles, in 2 h 15 min at 8 threads (peak 44.2 GB).

The finish (commit 42acec8) read setup -11.7 ps on its own extraction and
closed it by threshold swaps, then slowed two buffers of slice 3's clock
path. No load was over the slew swap's target of 315 ps, and no via needed
to move::

    [INFO FLW-1052] VT swap: 42 cells in all, setup 14.1 ps, hold 6.4 ps, 1734 SLVT cells.
    [INFO FLW-1071] u_slice3/clk: u_slice3_clock_delay_113783 to BUFx4_ASAP7_75t_R, pin 33.1 ps before the slices' mean.
    [INFO FLW-1071] u_slice3/clk: clock_trunk_3 to BUFx12f_ASAP7_75t_R, pin 21.6 ps before the slices' mean.
    [INFO FLW-1084] Supply via clearance: 0 vias moved.

``make signoff-top`` on it (sign-off run 5 of the mend) passed every check
but the record::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 302, recorded as 188 (within 0.02)

The mend puts the ``hresetn`` pin into the reset of every fabric register,
so the pin's ``set_max_delay`` of the SDC now ends at 114 more registers.
The number of exceptions (16) is unchanged. ``signoff run --only exceptions
--record`` renewed that figure in ``runs/signoff.csv``, and sign-off run 6,
on the same database, gave SIGNOFF PASS::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vrs_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Base top of the mend, before and after the far-load ECO
   :header-rows: 1

   * - Figure
     - Run 4 (flow of 054ea54)
     - Run 6 (flow of 42acec8)
   * - Setup at SS, func
     - -12.8 ps
     - +5.8 ps
   * - Hold at FF, func
     - passed, figure not recorded
     - +6.4 ps
   * - Worst slew at SS (limit 320 ps)
     - 368.4 ps
     - 285.0 ps
   * - Router markers, DRC deck
     - 0, not finished
     - 0, 0 in the 251 windows judged
   * - Cell area
     - 5,173.6 um2
     - 5,178.7 um2
   * - Power, workload
     - not recorded
     - 143.84 mW (estimate, slices by their own run)

The worst slew of the design is now 285 ps at SS, at the SE pin of cluster
0's skid gate, and the worst setup path at SS starts at ``disp_ready[2]``
(+5.8 ps).

``make flat-timing`` on run 6's databases passes in both modes: setup +5.8
ps in func at SS and +912.8 ps in shift, hold +1.4 ps at FF in both, and
the largest difference in mean clock arrival across a slice boundary is 39.4
ps at SS (slice 2) against 62.5 ps. ``make scan-top`` passes on its 36
chains (44,308 scan flops) and ``make levels-check`` passes (top 20.1%
utilization, SLVT 5.0% of the top's cells and 11.3% of the chip's).

The gate-level check of run 6 ran every bench test on the top's netlist,
the ``ahb`` and ``resets`` runs with the sweeps of commit 9230327 among them.
The base slice's own sign-off at 7340714 predates those sweeps, so they have
not run on the slice's netlist.

The final slice was laid out again on the same flow (its RTL does not
change with the mend). Its detailed route ended with 0 markers in 2 h 32
min, and its ECO inserted 278 hold buffers and routed with 0 markers in 2 h
41 min (peak 15.3 GB). The finish took 57 cells to a faster flavour::

    [INFO FLW-1052] VT swap: 57 cells in all, setup 11.3 ps, hold 1.2 ps, 6073 SLVT cells.

``make signoff-slice REV=final`` gave ``SIGNOFF PASS vrs_slice-final: 30
passed`` with setup +11.3 ps at SS, hold +1.2 ps at FF, IR drop 0.56% on
VDD and 0.79% on VSS, and the frozen outline, pins and pin order unchanged.
Its record check passed against release 1.0's figures. ``make scan-slice
REV=final`` passes on its 4 chains (4,842 scan flops).

The final top then ran to global route on the flow of commit c833e01, in
which its ECO takes the far-load step after its clock repeaters. Overflow
is 0, and the flow's estimate before the routed ECO gives setup -23.8 ps
(TNS -47.7 ps) with 8,150 hold buffers after the tree. Its detailed route
ended with 0 markers after 19 iterations, in 1 h 42 min at 8 threads (peak
44.1 GB).

Its routed ECO started from that database. No clock load needed a
repeater, six signal nets took one at their far loads, and repair inserted
955 hold buffers, with the flow's estimate at setup +24.9 ps after the
repair. The ECO's detailed route kept one marker to the end of its 64
iterations (1 h 54 min at 8 threads, peak 41.8 GB)::

    Viol/Layer          M3
    Metal Spacing        1

It lies between VSS and the scan enable net ``net12171``, at the via from
the SE pin of ``u_dispatch.g_queue[3].g_entry[4].entry_q[31]`` to M3 under
a spine strap's via stack, the case that ``flow/vrs_top/route_repair.tcl``
handles. The finish moved that via::

    [INFO FLW-1052] VT swap: 6 cells in all, setup 28.1 ps, hold 2.2 ps, 1696 SLVT cells.
    [INFO FLW-1087] Slice clock balance: 2 buffers slowed, setup 28.1 ps, hold 2.2 ps.
    [INFO FLW-1083] net12171: via on u_dispatch.g_queue\[3\].g_entry\[4\].entry_q\[31\]$_DFF_P_/SE moved from x 427.185 to 426.933 um, riser foot at y 117.765 um.

The first sign-off of that database failed three checks on one open::

    FAIL  routing      5 of 6 items passed, 1148 s
            fail opens: 1 of 34627 signal nets open: net12171 (u_dispatch.g_queue[3].g_entry[0].entry_q[31]$_DFF_P_/SE on V1 at 428.031 117.495 um does not reach place12207/Y)

The lvs check failed on the same open and the parasitics check on the
net's partial parasitics. We stopped that run. The riser that the repair
moved also carried a via up to an M4 wire at y 117.852 um, the net's only
path to its driver, with a patch on M3 there. The script looked for other
paths only at the riser's ends, so it moved the riser and left the M4 wire
on a via with no M3 under it. Its trials ask the router's checker for
spacing markers, and an open is not one.

The repair now finds such joints along the riser. The riser's lower part
stays with them, its foot via and its feed, and the moved via gets a riser,
a foot via and a short feed of its own to the old feed. Moving the joint
along with the riser did not work here: at every free track the checker
found a minimum area or cut spacing marker on the shortened M4 wire, or a
short of the longer one. Any other path that touches the riser still stops
the repair (FLW-1080), and so does a patch above the joints (FLW-1234).
Both stops were seen on copies of the net made bad on purpose (an added M2
wire ending on the riser, an added patch above the joint), and FLW-1080
also stopped a first version of the change that did not take the patch as
a joint. A trial session at x 426.933 um found no marker in the repair's
box. The base top, which moved no via, ran its finish again with the new
script and gave a byte-identical ``6_final.odb`` and ``6_final.v``.

With the new script the finish moved the via to the same track, and ``make
signoff-top REV=final`` at commit 060abbf gave ``SIGNOFF PASS
vrs_top-final: 31 passed``. The renewed record of the excepted endpoints
(302 against 188, for the same reason as in the base top) was written with
``signoff run --only exceptions --record`` before that run.

.. list-table:: Final top of the mend, sign-off at 060abbf
   :header-rows: 1

   * - Figure
     - Release 1.0 (before the mend)
     - Mended
   * - Setup at SS, func
     - +15.0 ps (``disp_ready[3]``)
     - +4.9 ps (``disp_ready[0]``)
   * - Hold at FF, func
     - +6.1 ps
     - +2.2 ps
   * - Port skew at SS
     - 29.5 ps
     - 33.6 ps
   * - Clock pin slew at TT
     - 29.1 ps
     - 31.4 ps
   * - IR drop, VDD and VSS
     - 0.54% and 0.62%
     - 0.57% and 0.47%
   * - Power, workload
     - 143.9 mW (estimate)
     - 143.9 mW (estimate, slices by their own run)
   * - Cell area
     - 5,099.6 um2
     - 5,105.7 um2
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 93)

The DRC deck judged 251 of the die's 1254 windows with 0 markers. ``make
flat-timing REV=final`` passes in both modes: setup +4.9 ps in func at SS and
+883.1 ps in shift, hold +2.2 ps at FF in both, and the largest boundary
difference 56.5 ps (slice 0 at FF) against 62.5 ps, 42.0 ps at SS (slice 2).
``make scan-top REV=final`` passes on its 36 chains (45,340 scan flops) and
``make levels-check REV=final`` passes (top 19.8% utilization, SLVT 5.0% of
the top's cells and 17.0% of the chip's). The routed picture is
``runs/vrs_top_final_routed.png`` (``make top-routed-image REV=final``).
