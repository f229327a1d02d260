Final slice in the frozen floorplan
===================================

The final revision's slice was built with ``REV=final`` from the patched
sources, in the floorplan read from slice run 7's routed database: its die
and core, all 427 pin shapes and the six macro places. The grid, the M6
reservation and the rows were built again by the base's scripts and matched
the base shape for shape (28,794 supply shapes, one blockage, 570 rows).

.. list-table:: Final slice against the base slice
   :header-rows: 1

   * - Figure
     - Base (slice run 7)
     - Final
   * - Standard cells after synthesis
     - 29,691
     - 31,559 (+6.3%)
   * - Cell area after synthesis
     - 3,864.8 um2
     - 4,103.3 um2 (+6.2%)
   * - Cells after placement
     - 29,021
     - 30,640
   * - Placed utilization
     - 45.0%
     - 47.4%
   * - Hold buffers after the tree
     - 1,269
     - 829
   * - Global route
     - overflow 0
     - overflow 0; estimated setup -29.3 ps, TNS -48.6 ps
   * - Detailed route
     - 0 markers
     - 0 markers, 79 minutes, peak 14.1 GB

The placement and scan check (``check_floorplan.tcl``) and the early
sign-off of the placed slice passed (SIGNOFF PARTIAL; lock, placement,
exceptions, constrained and sdc passed on 20,482 endpoints). The routed
database read setup -44.4 ps and hold +3.2 ps before the ECO. After the ECO
moved the register files' clock gates to ICGx8DC and rebalanced them, its
repair needed two resized cells for setup (+6.4 ps against the slice's 5 ps
margin) and 331 hold buffers. It routed all 32,794 signal nets again in 56
minutes (0 markers, peak 14.8 GB).

First sign-off
--------------

Sign-off run 1 of ``signoff/vrs_slice_final.toml`` on that database passed
28 checks, the frozen pins, pin order and outline among them, and failed two::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.87914 % (at most 0.8), 6.15 mV at clkbuf_leaf_48_clk_regs (122.364, 10.53)
        fail drop/VSS: 0.85686 % (at most 0.8), 6 mV at clkbuf_leaf_48_clk_regs (122.364, 10.8)
  SIGNOFF FAIL vrs_slice-final (not signed off): 28 passed; failed: ir, record

The record check fails on any run without ``--record``. Setup was +5.2 ps
at SS, hold +0.4 ps at FF (a tag bank's fill data into its register file),
port register skew 45.7 ps at SS, clock pin slew 48.9 ps at TT and power
16.92 mW (base 16.89 mW). Mutants: 30 of 30 and 18 of 20 control mutants
caught. Survivor 96 is the base's, and survivor 99 is new (the compactor's
``group_break`` updated without an accepted beat). The scan shift check
passed on the four chains (4,842 scan flops).

The drop lies in the spine-facing band, which has no M6 straps and draws its
supply through the M5 straps from the rows behind it. The worst drop per
20 x 14 um bin of the M1 nodes, from ``ir/VDD.voltage.csv``, in mV:

.. list-table:: Worst VDD drop in the band (rows below 28 um), by x
   :header-rows: 1

   * - Run
     - Row
     - 0-20
     - 20-40
     - 40-60
     - 60-80
     - 80-100
     - 100-120
     - 120-134
   * - Base (run 7)
     - 0-14 um
     - 3.33
     - 3.91
     - 4.26
     - 4.47
     - 4.66
     - 4.74
     - 4.42
   * - Final, first
     - 0-14 um
     - 3.71
     - 3.70
     - 4.26
     - 4.69
     - 5.35
     - 5.85
     - 6.15
   * - Final, first
     - 14-28 um
     - 3.06
     - 3.06
     - 3.20
     - 3.63
     - 4.60
     - 5.68
     - 5.80

The total power hardly moved, but the final revision's wider lookup logic put
more cells into the band's east half: cell area in the bin at x 100-120 um,
y 14-28 um rose from 118.4 to 147.8 um2, and at the east end from 6.9 to
34.8 um2. The band's cells covered about 54% of its area. The grid is part
of the frozen floorplan, so the fix is in placement: a partial placement
blockage over the band during global placement only
(``flow/final/place_band.tcl``, ``VRS_BAND_DENSITY = 60`` in the final
slice's ``final.mk``). Trial global placements on the first slice's
placement input gave about 25% band coverage at a blockage density of 40 and
16% at 25, so 60 aims at about 37%. The detailed placer treats any blockage
as full, so the hook takes it out again after global placement.

Mutant 99
---------

Survivor 99 of the first sign-off leaves out the load enable of the
compactor's ``group_break`` register alone; ``last_instance`` keeps its
enable (``mutants/mutated.v``). ``group_break`` is set only at reset or by an
accepted beat that the compactor drops, and either leaves the push register
empty, so the next beat is accepted in its first cycle. While no beat is
offered the mutant writes back the value that the register holds, and while
a beat waits it writes early the value that the accept would write. The one
reachable difference, a beat left at the slice input across a core reset,
reaches an empty window, where the assembler does not read the group start.
We found no traffic that the mutant changes at the ports, so we take it as
equivalent. (A later formal check, ``make compactor-group``, proves it
equivalent at the slice's ports on both revisions; doc/plan.rst, Formal
checks.) The final bench still gains a directed case, "group end in a
busy slice" in ``test=culled``: on each stream alone, a group of instance 1
with one or two indices left over, then a beat of instance 2 that waits at
the compactor, with and without an instance 2 beat with no survivor ahead of
it. The scoreboard checks every triangle, the draw end and the counters, and
the reference model must count 32 discarded partials. The correct RTL passes
(``signoff run signoff/vrs_slice_final.toml --only bench``: 15 of 15), the
sign-off's mutant 99 passes it too, and the compactor with its whole
``accept`` enable forced to 1 fails it at cycle 608.

The same probe found a case that the bench never sends, where the RTL and
the reference model differ: a beat of instance 1 with seven indices and
``fetch_first``, a beat of instance 2 with no survivor, then instance 1 with
five indices and ``fetch_last``. The RTL starts a group at the third beat
(TRIANGLES 3, NULLS 1, ERRORS 2), the model does not (4 triangles, no error).
The Interface specification supports both readings ("a beat whose instance
differs from that of the previous beat" against "a beat with no survivor ...
has no effect beyond its transfer"). It stays open until the specification
decides, and neither the RTL nor the model is changed.

Second build: band density
--------------------------

The second final slice was built from the floorplan on with the band placed
at 60% of the core's density (flow of 55d76da). The band's cells came down
from about 150 to about 100 um2 in each 20 x 14 um bin after placement, and
to 97 to 118 um2 after routing with the hold buffers.

.. list-table:: First and second final slice
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - Hold buffers after the tree, after global route, in the ECO
     - 829, not recorded, 331
     - 1,130, 742, 802
   * - Setup at global route after repair
     - -29.3 ps
     - -30.2 ps
   * - Routed, before the ECO
     - -44.4 ps, hold +3.2 ps
     - -65.7 ps, hold +1.3 ps
   * - ECO repair
     - +6.4 ps
     - +5.1 ps (39 cells resized)
   * - Detailed routes (main, ECO)
     - 79 and 56 minutes, 0 markers
     - 60 and 72 minutes, 0 markers
   * - Standard cells, routed utilization
     - not measured
     - 34,338, 51.3% (``make levels-check``, target about 54%)
   * - Sign-off setup at SS
     - +5.2 ps
     - -19.3 ps (77 endpoints, TNS -502.1 ps)
   * - Sign-off hold at FF
     - +0.4 ps
     - -2.2 ps (3 endpoints, into a tag register file's write data)
   * - Clock pin slew at TT
     - 48.9 ps
     - 66.3 ps (10 of 4,842 pins, a tag bank's registers)
   * - IR drop, VDD and VSS
     - 0.879%, 0.857%
     - 0.873%, 0.860%

Sign-off run 2 (``--record``) failed on slack, clocks and ir::

  fail setup/func/SS: -0.019278 ns (at least 0), u_steer.g_entry[6].index_q[1]$_DFF_P_/QN to u_steer.g_pick[2].instance_q[4]$_DFF_P_/D; 77 of 10132 endpoints miss, by 0.5021 ns in all
  fail hold/func/FF: -0.002202 ns (at least 0), g_bank[0].u_tag_bank.recent_gen[2]$_DFF_P_/QN to g_bank[0].u_tag_bank.u_tag_ram.u_macro/wdata_in[34]
  fail slew/func/TT: 66.345 ps (at most 60), g_bank[0].u_tag_bank.older_set[0]$_DFF_P_/CLK; 10 of 4842 pins over
  fail drop/VDD: 0.87257 % (at most 0.8), 6.11 mV at clkbuf_leaf_51_clk_regs (127.44, 6.75)

The lower density took the drop down in the band's middle, not at its east
end, where the worst node is again a clock leaf buffer beside the primitive
queue's registers:

.. list-table:: Worst VDD drop in the band, second slice, by x (mV)
   :header-rows: 1

   * - Row
     - 0-20
     - 20-40
     - 40-60
     - 60-80
     - 80-100
     - 100-120
     - 120-134
   * - 0-14 um
     - 3.30
     - 3.10
     - 3.32
     - 3.81
     - 4.37
     - 5.76
     - 6.11
   * - 14-28 um
     - 2.85
     - 2.70
     - 2.52
     - 2.92
     - 3.61
     - 4.93
     - 5.01

So the east end's drop does not follow the band's cell area, and the
diagnosis above was incomplete. What feeds that corner (the M5 straps below
the primitive queue's register file and the clock leaf buffers that serve the
primitive outputs) is the next thing to read, from the drop of each M5 and
M6 node in ``ir/VDD.voltage.csv`` and the current of each strap in
``ir/VDD.current.csv``. The spread of the steering logic out of the band
also cost setup on the window's pick paths: the worst path has three wires
of 43 to 48 ps with slews of 151 to 175 ps, and the reroute of the ECO took
24 ps from the repair's +5.1 ps. The band density is therefore not the fix,
and it is taken out of the flow again, which then builds the first final
slice as before. Sign-off run 2's figures stand in ``runs/signoff.csv`` as
recorded. Neither final slice is signed off.

Third build: registers out of the band
--------------------------------------

The current of each M5 strap in the first build's ``ir/VDD.current.csv``
showed where the band's load sits. At the band's north edge (y = 27 um) the
straps east of x = 100 um carried 0.11 to 0.12 mA, twice the 0.06 mA of the
west half, and 12 um further south they all carried about 0.035 mA. So the
extra drop came from the band's upper rows at the east end. Summing the
sign-off's power per instance by place found the load there::

  u_prim_queue.flight_block[]      168 registers  0.156 mW  (all of them in the band's east end)
  u_prim_queue.held_count[]         68 registers  0.068 mW  (of 144)

These are the in-flight FIFO and the held counters of the primitive queue.
Their entries are under 16 bits, so they run on the free-running clock, and
global placement pulls them toward the primitive pins although they serve
no port. The base slice has them in the same place; its drop was 0.745%.
Moving the 216 of them that lay in the band 16.2 um north in a copy of the
routed database, with the sign-off's own power per instance and its IR
script, gave 0.61% instead of 0.879% on VDD, without moving a clock buffer.

The final slice's flow now reflects every register of the primitive queue's
``flight_*`` and ``held_count*`` that lies in the band about the band's north
edge after global placement (``flow/final/band_registers.tcl``, 255
registers), before the scan chains are stitched and the cells legalized.
The clock tree then follows them. The grid, the pins and the floorplan are
unchanged.

.. list-table:: First and third final slice
   :header-rows: 1

   * - Figure
     - First
     - Third
   * - Hold buffers after the tree, in the ECO
     - 829, 331
     - 794, 278
   * - Routed, before the ECO
     - -44.4 ps, hold +3.2 ps
     - -9.5 ps, hold +0.7 ps
   * - ECO repair (flow estimate)
     - +6.4 ps
     - +5.1 ps
   * - Detailed routes (main, ECO)
     - 79 and 56 minutes, 0 markers
     - 52 and 54 minutes, 0 markers
   * - IR drop, VDD and VSS (sign-off)
     - 0.879%, 0.857%
     - 0.56%, 0.79%
   * - Setup at SS (sign-off)
     - +5.2 ps
     - -10.3 ps (run 3), +11.3 ps after the threshold swaps (run 4)

Sign-off run 3 (``--record``) passed the IR drop and failed only setup::

  fail setup/func/SS: -0.010292 ns (at least 0), u_steer.g_pick[0].index_q[3]$_DFF_P_/QN to g_bank[0].u_tag_bank.tag_valid[94]$_SDFF_PN0_/D; 30 of 10132 endpoints miss, by 0.1692 ns in all

The VSS figure of 0.79% is close to the share, and it lies elsewhere: at a
clock buffer at (94.9, 48.1 um), in the row just below the halo of tag banks
2 and 3. The VSS rail on that row's edge has no via to the straps for about
22 um under the macro halo, and the clock tree placed three delay buffers and
a level-3 buffer in that row. The first build read 2.9 mV there. This is
listed as a weakness of the placement below the macros.

Threshold swaps
---------------

The ECO's repair reached +5.1 ps on the routed database, and its full
reroute took 15.4 ps of it (the first build lost 1.2 ps). The worst path is
the S3 loop from the lookup register through a fanout-74 buffer net to a tag
valid bit. A second ECO with a larger margin would route every net again.
Instead the finish of the final slice now swaps cells of the failing paths
to a faster threshold flavour of the same cell (``flow/scripts/vt_swap.tcl``,
``VRS_VT_SETUP_MARGIN = 5``): R to L or L to SL, registers, clock gates and
clock paths untouched. The flavours share footprint and pins, so no wire
changes, and the extraction is the sign-off's own: the flow read -10.3 ps
before the swaps, as sign-off run 3 did::

  [INFO FLW-1051] VT swap round 1: 57 cells to a faster flavour, setup before -10.3 ps.
  [INFO FLW-1052] VT swap: 57 cells in all, setup 11.3 ps, hold 1.2 ps, 6073 SLVT cells.

The first version extracted the parasitics in the finish's own session.
Extraction orders the wires of the database it runs on and drops the
router's patch shapes, and the written DEF had lost all 63,713 patches.
Extraction now runs in a session of its own on the routed database read from
disk (``flow/scripts/extract_routed.tcl``), and the final DEF holds the
patches again.

Sign-off run 4
--------------

Sign-off run 4 (``--record``) of ``signoff/vrs_slice_final.toml`` gave
SIGNOFF PASS with 29 checks, the frozen pins, pin order and outline among
them.

.. list-table:: Final slice, sign-off run 4
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func
     - +11.3 ps
     - +236.6 ps
     - +343.7 ps
   * - Hold WNS, func
     - +26.7 ps
     - +11.7 ps
     - +1.2 ps
   * - Setup WNS, shift
     - +6,233.0 ps
     - +6,309.9 ps
     - +6,350.2 ps

Setup TNS is 0 in both modes. Other figures: port register skew 44.8 ps
(limit 62.5 ps), clock pin slew 58.6 ps at TT (limit 60 ps), power
16.92 mW, IR drop 0.56% on VDD (3.89 mV) and 0.79% on VSS (5.53 mV), mutants
100% and 90% of control (survivors 96 and 99, both taken as equivalent),
line and branch coverage 100%, DRC 0 judged markers (13,947 in the 15 rules
that stock blocks break too). Our own checks on the same database:
``make scan-slice REV=final`` passed the four chains (1,210 and 1,211
flops), and ``make levels-check REV=final`` with the base top as the top
gave the slice 50.0% routed utilization (32,755 cells, 4,633.5 um2) and
18.5% SLVT. The plan's figure of about 54% is not reached, since the final
netlist grew 6.2% in cell area, not 8%.

The clock pin slew of 58.6 ps leaves 1.4 ps, and the VSS drop 0.07 mV; both
are listed as thin margins.

Sign-off run 5 (``--record``) on the same database, with the final bench
that adds the instance pairs one bit apart (``runs/final_top.rst``), gave
SIGNOFF PASS with 29 checks and the same figures. Its mutants check again
caught 30 of 30 mutants and 18 of 20 control mutants, with survivors 96 and
99.

The picture of the routed final slice (``runs/vrs_slice_final_routed.png``)
is written by ``make slice-routed-image REV=final`` from run 4's database.
The band without M6 (cyan) is the strip along the south edge, and the six
register files stand along the north edge.
