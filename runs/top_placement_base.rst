Top placement, base revision
============================

The first runs of the top through floorplan, power grid, scan, placement and
a global route, with the eight slices as hardened blocks. They fixed the die,
the slice positions, the pin sides and the top's scan chains, and showed that
the spine needs about twice the height that the plan's track share gave.

What was run
------------

``make slice-views`` wrote the slice abstract and its slow and fast timing
models from the placed slice (``3_place.odb``). Each model comes from an
OpenROAD session with one corner loaded and from a constraint file with the
clock alone (``constraints/vrs_slice_model.sdc``). Then ``make
top-global-place top-place top-image top-congestion`` ran the top from
synthesis to a global route, eight threads, on the RTL of the testbench
landing. The global route is a look only, with ten rounds of rip-up, and is
not written back.

The slice has no clock tree yet, so its views come from placement with ideal
clocks. Clock-to-output is about 117 ps on ``prim_valid`` at the slow corner
and 59 ps at the fast corner. The slice's insertion delay is not in them, and
every top figure that crosses a slice pin is an estimate.

Slice views
-----------

The abstract covers M1 to M6 whole, since the slice is not routed and may
wire anywhere below M7. M6 is then cut back to the rows behind the slice's own
M6 blockage, so the top may route M6 over the 28.26 um band at each slice's
pin edge, and M7 over all of it::

  LAYER M5 ;
   RECT  0 0 134.352 83.723 ;
  LAYER M6 ;
   RECT  0 28.260 134.352 83.723 ;

With the slice Liberty read by Yosys, elaboration stopped on the parameter
that the front end gives each slice instance::

  ERROR: Module `vrs_slice' referenced in module `vrs_top' in cell `u_slice7'
  does not have a parameter named 'k'.

Synthesis therefore keeps the slice as a black box from its RTL. The models
enter through the slow and fast corner lists of the OpenROAD stages, and the
abstract links the slices as macros at ``1_synth``.

Floorplan
---------

The slice came out at 134.352 x 84.780 um rather than the plan's 120 x 75 um,
so the die follows from the measured outline. Its width is 4.05 + 4 x 134.352
+ 3 x 6 + 4.05 um, plus one M5 pitch for the track snap of ``place_macro``,
which is 563.598 um. The edge channel is 4.05 um, so that the core starts on
both the site and the row grid.

The spine height is derived in ``flow/vrs_top/outline.tcl`` from the 949
wires of the plan's worst cut, the M4 and M6 track pitches and the measured
28.26 um bands (883 M6 tracks). The first run counted two thirds of those
tracks for the through wires, as the plan does, which gave 15.12 um. Its
global route overflowed (below), so the second run counts half of them::

  [INFO FLW-1003] Spine 28.08 um (104 rows): routing needs 27.84 um with
  28.26 um reserved in each band, placement 14.16 um for 3575.5 um2 of cells.
  [INFO FLW-1004] Die 563.598 x 205.740 um from slices of 134.352 x 84.780 um.

Slices 0 to 3 are the north row, R0, and slices 4 to 7 the south row, MX, all
with their pin edge on the spine. ``place_macro`` moved each slice 30 nm east
to put its M5 pins on track. Rows outside the spine are removed, so the top's
cells sit in the spine alone. The platform's 2 um row halo cut seven rows on
each side of the spine, a quarter of them, so the top uses a halo of one row.
With no halo at all the detailed placer stopped::

  [WARNING DPL-0011] Padding check failed (4).
   u_slice4
   ...
  [ERROR DPL-0033] detailed placement checks failed.

It reads the origin of an MX slice, on its north edge, as a cell in the first
spine row.

The power grid has M1 and M2 rails in the spine, taken up to M7 straps
(0.544 um, 10.8 um pitch) by stacked vias, M7 straps over the slices joined
to their M6 power pins, and an M8 and M9 mesh of 1.6 um straps at 20 um with
the pins on M9. The stage check found every shape of VDD and VSS connected.

Pins:

- 451 on the west edge on M6, over the spine and both bands: AHB-Lite with
  ``hclk`` and ``hresetn`` to the north, the fetch port, ``clk`` as the middle
  pin, then reset, scan enable, test mode and scan data. ``clk`` lands two M6
  tracks (0.14 um) north of the centreline.
- 248 primitive pins on the east edge on M6, channels 0 to 3 to the north.
- 72 pins a cluster on M7 at the channel mouths, clusters 0 and 1 on the north
  edge between slices 0 and 1 and slices 2 and 3, clusters 2 and 3 on the
  south edge between slices 4 and 5 and slices 6 and 7.

The 32 slice chains end on the top's ``scan_out[31:0]``, which the RTL ties
low. The top's 6,593 flip-flops became scan flops on chains 32 to 34 (``clk``,
2,176 each) and 35 (``hclk``, 65). No chain ends on a synchronizer's first
stage.

Global route
------------

The first spine of 15.12 um overflowed badly. After ten rounds of rip-up::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              514113        186248           36.23%             5 /  0 / 6009
  M4              488299        236432           48.42%             4 /  0 / 6606
  M6              611751        344742           56.35%             4 /  1 / 22658
  M7              806512         91254           11.31%             1 /  2 / 4390
  Total          3510603       1188412           33.85%            16 /  6 / 41231

The horizontal overflow sat between x = 150 and 350 um, worst just east of the
centre (104 tracks summed over one column at x = 299 um), in the spine, in
both bands and spilled onto M6 over the back of the slices where the abstract
leaves no capacity (2,880 of it). That is the middle cut of the plan, with
the crossbar and the completion router beside it. The fetch bus nets, each a
buffer in the spine driving four slices, also took vertical detours over the
slices. The spine was about 100 horizontal tracks short, so local wiring, pin
access and the router's derating take more than the third of the tracks that
the plan leaves them.

The spine of 28.08 um routes with little left over::

  M2              715133        223317           31.23%             2 /  0 / 37
  M4              686959        291948           42.50%             2 /  0 / 23
  M6              747321        194163           25.98%             1 /  0 / 17
  M7              924954         17295            1.87%             0 /  0 /  0
  Total          4569297        986762           21.60%             5 /  0 / 77

The 77 overflowing cells are all inside the spine between x = 175 and 300 um,
where the top's own cells are densest, and none is in the bands.

Figures
-------

=============================  ==================  ==================
Figure                         Spine 15.12 um      Spine 28.08 um
Setup, slow, functional        +75.7 ps, TNS 0     +36.4 ps, TNS 0
Setup, slow, flow SDC          -339.6 ps           -373.2 ps
Setup, fast, flow SDC          -54.3 ps            -53.6 ps
Hold, fast, functional         +1.6 ps             -3.1 ps (ideal)
Placement overflow             0.100               0.098
Global route overflow          41,231              77
Cells (taps aside)             20,585, 3,859 um2   20,625, 3,872 um2
Utilization of the spine       45.9%               24.8%
SLVT                           6.7% of cells       6.7% of cells
Die                            563.6 x 192.8 um    563.6 x 205.7 um
=============================  ==================  ==================

The spine is 555.5 um of core width by its height. The flow SDC figures are
set by ``scan_en``, which functional mode holds at 0, as the sign-off mode
does.

Run times on eight threads: synthesis 31 s, floorplan 1 min 14 s, global
placement with its check about 3 min, detailed placement 1 min 37 s, the
global route look 11 min 40 s, the slice views 2 min 19 s.

Worst paths
-----------

In the flow's own constraint the worst paths start at ``scan_en``, with
625 ps outside, and run through six repeaters and then a string of fanout
buffers of 34 to 56 loads each to the scan enables at the east end::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_dispatch.g_queue[7].g_entry[4].entry_q[12]$_DFF_P_
    625.0  625.0 ^ input external delay
    ...    eleven buffers
   1525.8        data arrival time
   -373.2        slack (VIOLATED)

Placement repairs no timing, so this waits for the repair after the clock
tree. In functional mode the worst paths are scan data, which the flow times
at half a period::

  Startpoint: u_dispatch.g_queue[7].g_entry[7].entry_q[6]$_DFF_P_
  Endpoint: scan_out[34] (output port clocked by clk)
    548.6        data arrival time
     36.4        slack (MET)

Chain 34 covers the east third of the spine and its pins are on the west
edge, so both its ends cross about 400 um. The scan inputs of slices 3 and 7
follow (+100 to +150 ps). The one-way fetch bus from the broadcast register at
the west end reaches the far slices with +460 ps, against about +930 ps at
slices 0 and 4::

  Startpoint: u_fetch.bus_index[112]$_DFF_P_
  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
     90.3   90.3 v u_fetch.bus_index[112]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...    an inverter and four buffers
    633.6        data arrival time at u_slice3/fetch_index[112]
   -116.3        library setup time of the slice model
    460.1        slack (MET)

That is about 540 ps from the register's output to the pin of slice 3,
against the plan's 330 ps for the bus. The last buffer drives two slices and
arrives with a 411 ps slew.

Checks
------

The stage check after global placement now takes the level's macro
orientations from ``VRS_MACRO_ORIENTATIONS`` (R0 and MX at the top, upright
at the slice by default). It failed, as it should, on the top's placed
database with slice 4 turned MY, which also puts it outside the core and
leaves its power pins off the M7 straps::

  FAULT: macro u_slice4 lies outside the core
  FAULT: macro u_slice4 is MY, not one of R0 MX
  FAULT: supply net VDD has disconnected grid shapes
  FAULT: supply net VSS has disconnected grid shapes
  [ERROR FLW-0971] 3_3_place_gp.odb: 4 faults.

It passes on the database of this run. ``signoff run signoff/vrs_top.toml
--early build/vrs_top/base/results/3_place.odb`` gave SIGNOFF PARTIAL with
lock, placement, exceptions, sdc and constrained passed. It notes that the
slice has no Liberty in the sign-off configuration, so the paths into and out
of the slices were not judged, and that the 32 slice scan outputs have no
driver yet for the same reason.

Weaknesses
----------

- The slice model's input pins carry no slew limit, so the 411 ps slew on the
  fetch bus at the slice pins is not flagged. One port buffer (``input65``)
  is over the 320 ps limit of the cell library.
- Scan pins on the west edge make the chains of the east slices and top chain
  34 cross the die twice.
- The spine now holds its cells at 25%, and its own cells crowd the centre.
  The 28.08 um comes from one measured overflow. A cut count from the netlist
  would be a better input than the plan's 949.
- The top's floorplan rules (per-row orientation, pin sides, the spine as the
  only placement region) are set by the scripts but not yet held by a check of
  their own.

What was not checked
--------------------

- Clock tree, hold repair, extracted parasitics, detailed routing and the
  power grid's drop. Timing uses ideal clocks at both levels.
- The M6 to M7 and M8 to M9 via pitches, which passed the rule deck elsewhere,
  have not been checked here.
- The fetch bus figures per slice come from an OpenROAD session of their own
  on ``3_place.odb`` with ``constraints/vrs_top_func.sdc``, not from a make
  target.
