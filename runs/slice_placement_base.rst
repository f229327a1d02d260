Slice placement, base revision
==============================

The first full-size run of the slice through synthesis, floorplan, power grid,
scan insertion and placement. It fixed the outline, the macro row, the pin
order and the scan chains that later stages build on.

What was run
------------

``make slice-ci`` (synthesis to global placement, with the stage check) and
then ``make slice-place slice-check slice-image``, from an empty build folder,
eight threads, on the RTL of the testbench landing.

Synthesis (Yosys, slow corner, LVT, RVT and SLVT libraries, no adder map)
gave 29,542 cells and 3,875 um2 of standard cells: 24,772 logic cells, 4,713
flip-flops and 57 clock gates, of which 16 were inferred and 41 come from the
RTL wrappers. SLVT was 23.1% of the cells after synthesis and 16.8% after
placement.

The scan swap turned all 4,713 flip-flops into SDFH, which raised the cell
area to 4,219 um2. The outline follows from that figure: 50% utilization by
the plan's definition on the routed database, with 10% growth allowed from
the scan netlist to routing, gives a core of 132.19 x 82.62 um (306 rows).

Figures
-------

=====================  ==============================================
Stage                  Global and detailed placement (``3_place``)
Setup, slow corner     WNS +59.6 ps, TNS 0
Setup, fast corner     WNS +414.1 ps, TNS 0
Hold, fast corner      WNS -14.3 ps, TNS -800.2 ps (ideal clocks)
Placement overflow     0.099
Cells                  28,688, 4,153 um2 (taps aside)
Utilization            44.7% of the core less the macros
Scan chains            4, of 1,178 to 1,179 registers
Run time               6 min 39 s to global placement, 3 min 13 s more
=====================  ==============================================

Hold is not repaired before the clock tree and is shown for reference.

Worst paths
-----------

Every path within 90 ps of the worst starts at a tag register file read in S3
and ends in the wave batcher, the allocator or the window of S2::

  Startpoint: g_bank[3].u_tag_bank.u_tag_ram.u_macro
  Endpoint: u_wave_batcher.armed$_SDFF_PN0_
    239.8  239.8 ^ g_bank[3].u_tag_bank.u_tag_ram.u_macro/rdata_out[29]
    ...
   1122.1        data arrival time
   1181.7        data required time
     59.6        slack (MET)

The read takes 240 ps with its 10% derate, and 19 cells follow: the tag
compare, the hit select and pin-or-miss, the miss count and the slot
update. The same loop ends in ``u_alloc.complete`` (+69.5 ps) and in
``u_steer.entry_block`` and ``entry_slot`` (+80 ps). One read data bit drives
94 loads straight from the macro pin. The final revision widens the compare
by 16 bits on this path, and the clock tree has still to bring the macro
clocks through their gates.

Checks
------

The stage check after global placement reads the committed constraints again
and failed, as it should, on a database with a moved macro and an open supply
pin, read with constraints that name a missing port, carry a false path
without a path and leave the event outputs unconstrained::

  FAULT: SDC query matches nothing: get_ports no_such_port
  FAULT: set_false_path matches no path: -from {cfg_timeout[7] ...} -to evt_null
  FAULT: check_setup reports unconstrained or unclocked logic (see above)
  FAULT: macro g_bank\[0\].u_tag_bank.u_tag_ram.u_macro overlaps g_bank\[1\]...
  FAULT: supply pin _27940_/VDD is not on a POWER net
  [ERROR FLW-0971] /tmp/bad_gp.odb: 6 faults.

The floorplan and scan check failed on a placed database with the index
queue turned to R0, the M6 blockage removed, one pin moved to the north edge
and one scan input opened::

  FAULT: u_wave_batcher.u_index_ram.u_macro is R0, not MY
  FAULT: 788 cells inside the keep-out of u_wave_batcher.u_index_ram.u_macro
  FAULT: pin prim_valid on M5 at y 84.540 um, not on the south edge
  FAULT: no M6 blockage over the south third
  FAULT: chain 3 does not reach scan_out[3] ()
  FAULT: 3817 of 4713 scan flops lie on the chains
  FAULT: chain lengths 1178 1178 1178 283 are unbalanced

Both pass on the database of this run.

The first macro placement put the macros 12 to 28 nm above the core, because
``place_macro`` lifts them onto the M4 tracks. The stage check reported all
six as outside the core. The macro script now lowers a macro by one track
pitch until it fits, which leaves it 36 nm below the core edge.

What was not checked
--------------------

- Timing with a clock tree, extracted parasitics, hold repair, routing and
  the power grid's drop. The setup figures use ideal clocks.
- Shift mode in OpenSTA: with scan_en held at 1 the clock gates pass no
  edge there, so the 3,686 of 4,713 registers behind them leave 4,763
  endpoints untimed in shift. Sign-off times them.
- The utilization of 50% is a target on the routed database. The 10% growth
  from the scan netlist is an allowance until the first routed run measures it.

Second run on the current RTL
-----------------------------

``make slice-place`` ran again on the RTL of commit cee37a8, which adds the
wave-timeout bound, the configuration-crossing fix and the wider error event
to the RTL of the first run. Synthesis gave 29,691 cells (3,865 um2). The
worst path is still the S3 loop from a tag register-file read, now ending in
the block generations of the allocator::

  u_alloc.block_gen[12]$_DFFE_PP_/D  required 1186.9  arrival 1147.8  slack 39.0

===============================  ===============  ===============
Figure                           First run        Second run
===============================  ===============  ===============
Setup, slow corner               +59.6 ps         +39.0 ps
Setup, fast corner               +414.1 ps        +342.0 ps
Hold, fast corner, ideal clocks  -14.3 ps         -13.7 ps
Cells after placement            28,688           29,021
Utilization                      44.7%            45.0%
SLVT                             16.8%            12.1%
===============================  ===============  ===============

The loop lost 20 ps between the runs without a change to its own logic, so we
read it as placement variation. The margin before the final revision's wider
compare and the clock tree is smaller than the plan's estimate.
