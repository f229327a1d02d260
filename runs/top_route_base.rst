Top clock tree and routing, base revision
=========================================

The runs that took the top from its placed database through the clock tree,
global and detailed routing to GDS, with the slice views of the signed-off
slice. They decided how the top's clock is balanced against the slices, how
its scan chains are ordered and how tall the spine must be.

What was run
------------

The slice views (abstract and three timing models, each model in a session of
its own) were written again from the slice's round-3 database. The LEF came
out byte for byte as before. Then ``make top-global-route
SLICE_VIEWS_AS_BUILT=1`` ran the top from synthesis five times on eight
threads, each time with the fixes below, and the last one went on with
``make top-final``. Runs A to D stopped in the tree stage or at global route.
The RTL is that of commit cee37a8.

Run A: the stock tree
---------------------

The tree builder put the eight slices and the 103 clock gates of ``clk`` on one
tree (111 sinks) and the 668 ungated registers on another. With the flow SDC,
which leaves ``scan_en`` free, setup was -558.7 ps on the ``scan_en`` fanout,
a path that both sign-off modes hold constant. With the functional SDC the
real picture at the slow corner was::

  slice clock pins         377 to 419 ps
  clock gate pins          572 to 788 ps
  top registers            715 to 876 ps, mean 802 ps

The slice's model gives 269 to 345 ps of insertion inside it (middle 307 ps),
so its registers stood about 100 ps before the top's. Hold repair stopped at
its buffer limit::

  [INFO RSZ-0032] Inserted 4810 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A tree built again with hold repair left out reached global route, which left
228 overflowing edges in the middle of the spine.

Runs B and C: balancing the tree
--------------------------------

``flow/vrs_top/after_clock_tree.tcl`` replaces the common post-tree script
at the top. Run B added clock buffers ahead of each slice's pin until the
middle of its insertion reached the top's mean (four or five BUFx4 a slice).
Hold still failed on 7,824 endpoints, 9,570 buffers in. The misses were
mostly shift paths between registers of different clock gates, since the
gate pins spread over 216 ps.

Run C first brought every gate to the latest gate's arrival (399 BUFx2 in
all), then the ungated tree's root to the gated registers' mean (five BUFx4),
then the slices::

  [INFO FLW-1053] 103 clock gates brought to 787.8 ps with 399 buffers.
  [INFO FLW-1055] Ungated registers at 902.6 ps with 5 buffers, gated registers at 892.3 ps.
  [INFO FLW-1051] Top registers: 6528, mean clock arrival 893.3 ps. Slice insertion 307.6 ps.

The top's registers then lay within 853 to 936 ps, but hold repair failed
again (6,880 endpoints, 12,179 buffers, RSZ-0060 at a limit of 50%). The
branches now part at the root, so the 5% derate acts on most of 900 ps of
clock path, and the chains, stitched by location, stepped from one gate's
branch to another's at almost every register. Input ports also missed hold by
up to 133 ps, because the SDC's reference register had been chosen before the
buffers moved the mean.

Run D: scan order and port buffers
----------------------------------

The stitching script keeps each clock gate's registers together in a chain
when ``VRS_SCAN_ORDER`` is ``gate`` (the top only), gates in order of their
mean x. The scan ports, which met their chains' end registers directly, get a
buffer each, and the SDC is read again after the balancing. Hold repair then
closed (4,696 endpoints, 7,016 buffers, +15.0 ps against the 15 ps margin).

Setup was -338.8 ps on one path, from ``scan_in[35]`` into the ``hclk`` chain,
because the SDC timed every scan input against ``clk``. Chain 35 is now timed
against ``hclk``, and scan data has a functional budget of 250 ps instead of
625 ps, since it carries nothing in functional mode. Paths from the scan ports
into the far slices had missed by up to 21.6 ps with the larger budget.

Global route overflowed again. After five rounds of rip-up::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              712587        233326           32.74%             2 /  1 / 243
  M4              683974        307339           44.93%             2 /  0 / 165
  M6              745064        244971           32.88%             2 /  0 / 114
  M7              920062         28648            3.11%             1 /  1 / 99
  Total          4545255       1086311           23.90%             7 /  4 / 625

The horizontal overflow lay in the spine between x = 150 and 350 um, where
the dispatch queues, their clock gates and now 7,000 hold buffers stand, and
some vertical overflow in the channel south of the spine between x = 200 and
250 um. The router also dropped the tree's double-spacing rules one clock net
at a time, each with a round of rip-up, so a single global route ran past
30 minutes and was stopped.

Run E: a taller spine
---------------------

The spine's height now counts two fifths of the tracks for through wires
rather than half::

  [INFO FLW-1003] Spine 41.04 um (152 rows): routing needs 40.85 um with 28.26 um reserved in each band, placement 14.18 um for 3572.9 um2 of cells.
  [INFO FLW-1004] Die 562.518 x 218.700 um from slices of 134.082 x 84.780 um.

The post-tree script also takes the tree's wire rules off. The bumps file was
written again for the new die (84 bumps a rail). After the tree::

  [INFO RSZ-0046] Found 5370 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7196 hold buffers.
  worst slack max 16.8
  worst slack min 15.0
  tns max 0.0

and global route finished with no overflow::

  Total          5625158       1068290           18.99%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 675851 um

Figures
-------

=============================  ============  ============  ============  ============  ============
Run                            A             B             C             D             E
=============================  ============  ============  ============  ============  ============
Spine                          28.08 um      28.08 um      28.08 um      28.08 um      41.04 um
Clock balance                  stock         slices        gates, root,  as C          as C
                                                           slices
Scan order                     location      location      location      by gate       by gate
Hold endpoints after tree      not counted   7,824         6,880         4,696         5,370
Hold buffers                   4,810         9,570         12,179        7,016         7,196
Hold repair                    RSZ-0060      RSZ-0060      RSZ-0060      +15.0 ps      +15.0 ps
Setup after repair             not reached   not reached   not reached   -338.8 ps     +16.8 ps
Global route overflow          228           not run       not run       625 (5 rds)   0
=============================  ============  ============  ============  ============  ============

Slacks are the flow's, with both corners loaded and placement parasitics.

Detailed routing and finish
---------------------------

Detailed routing of run E took 50 minutes on eight threads and up to 28 GB,
from 15,756 markers after the first pass to 1,975, 54 and 25, then none after
the stubborn-tile passes. The first GDS merge stopped because the slice had no
layout::

  [ERROR] LEF Cell 'vrs_slice' has no matching GDS/OAS cell. Cell will be empty.

The top now names the slice's GDS under ``ADDITIONAL_GDS``. The flow's final
report, with both corners loaded, gave setup -23.3 ps, hold -17.4 ps and slew
up to 383 ps against 320 ps. The routed picture is
``runs/vrs_top_routed.png``.

Sign-off run 1
--------------

``signoff run signoff/vrs_top.toml`` in full, eight threads, 42 minutes, on
the database of run E. It passed lock, placement, size, grid, design, macros,
corners, clocks (16 items), constrained, exceptions, sdc, LVS, equivalence,
routing, coverage, bench, RTL, gate simulation, mutants and goals, and failed:

=============  =========================================================================
Check          Finding
=============  =========================================================================
structure      ``ahb_hresp`` constant and 30 unread AHB-Lite inputs, now under [[allow]]
               (passes in a run of structure and crossings alone)
crossings      207 crossings with no [[crossing]] entry, now listed as synchronizers,
               resets and qualified data (passes in the same run)
slack          setup -29.0 ps at ``cmpl_ready[3]`` from the core reset register; hold
               -18.5 ps at FF on ``cmpl_slice[4]`` (59 endpoints), -69.3 ps in shift on
               ``rst_n`` into its synchronizer (the shift SDC lacked the reset
               pins' exceptions; with them shift misses as functional mode)
electrical     26 pins over the slew limit, worst 383 ps
parasitics     318 clock nets read as partly annotated
power, ir      stopped: a post-tree buffer's escaped name was not found in the SPEF
drc            37,742 V6 spacing markers in the top grid's M2 to M7 via stacks
levels         no slice run found for the slice GDS (slice run 6 was still running);
               passes in a run of that check alone after slice run 6
record         no top row in ``runs/signoff.csv``
=============  =========================================================================

The post-tree buffers took the clock gates' hierarchical names, with dots and
brackets, which the parasitics did not match. They now take plain names; that
and the via pitch of the top grid need a new run from the floorplan. The
timing and slew misses need the routed ECO at the top, whose first try
(the slice's ECO script on a copy of the routed database) stopped in
legalisation::

  [WARNING DPL-0011] Padding check failed (4).
   u_slice4
   ...
  [ERROR DPL-0033] detailed placement checks failed.

the same check that the MX slices' origins broke at placement.

Flat timing and level checks
----------------------------

``make flat-timing`` on the sign-off's exported netlists and SPEF of both
levels (317,905 leaf cells) gave setup -13.6 ps at SS on one top endpoint
(``cmpl_ready[3]``) and +1.6 ps in every slice, and hold -10.1 ps at FF on 25
top endpoints (``cmpl_slice[4]``, and slice-to-dispatch paths up to -2.6 ps)
and +9.4 ps in every slice. The balance holds: at SS the top's registers
average 832.9 ps and each slice's port registers lie within 18.6 ps of the
top registers that they talk to (bound 62.5 ps). ``make levels-check``
passed its rules and reported slice utilization 51.3% against 50%, top
utilization 18.3%, SLVT 10.7% in the slice, 6.1% in the top and 10.2% over
the chip, and channels of 5.98 to 6.03 um and 4.05 to 4.12 um.
``make scan-slice`` and ``make scan-top`` shifted 2,390 and 4,384 bits
through every chain of the final netlists with no error.

Run F: grid via pitch, plain buffer names and the routed ECO
------------------------------------------------------------

The top was built again from the floorplan with three changes: the M2 to M7
stacks of the top grid take ``-cut_pitch {0.08 0.08}``, which spreads their V6
cuts to 48 nm (the deck wants 45), the post-tree buffers have plain names,
and the routed ECO (``flow/scripts/routed_eco.tcl``) runs at the top before
its fill. The ECO script now releases only the cells that it locked, so the
slices stay locked and the placement check passes. Placement and the tree
repeated run E closely::

  [INFO RSZ-0032] Inserted 7510 hold buffers.
  worst slack max 20.1
  worst slack min 15.0
  Total          5625257       1060242           18.85%             0 /  0 /  0

The first detailed route was killed by the kernel after 37 minutes (peak
38 GB), because a slice trial routed beside it and the two ran out of memory.
Run alone, it took 46 minutes and up to 38.5 GB, from 16,228 markers to none.
The ECO then read its own extraction at both corners::

  worst slack max -22.1
  worst slack min -5.8
  [INFO RSZ-0034] Found 78 slew violations.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0046] Found 503 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 588 hold buffers.
  [INFO FLW-1041] ECO: 31220 nets routed again.

and its detailed route took another 47 minutes (31 GB) to no markers. The
flow's final report, with both corners loaded, gave setup -47.2 ps on
``disp_ready[3]`` into a clock gate enable. The routed top has 31,267 cells
(4,798.9 um2, 8,098 of them hold buffers).

Sign-off run 2
--------------

``signoff run signoff/vrs_top.toml`` in full, eight threads, on the database
of run F (flow of commit d114c4b, slice views of slice sign-off run 6). The
pitch, the names and the ECO cleared the parasitics, power and hold misses of
run 1, and hold now passes at FF in both modes. It failed:

=============  =========================================================================
Check          Finding
=============  =========================================================================
slack          setup -34.3 ps at SS on ``disp_ready[3]`` into the enables of the clock
               gates of cluster 3's skid and output registers (2 endpoints); in shift,
               -1,011.8 ps from ``rst_n`` through the test-mode reset bypass to 895
               registers, against the one-period bound of the reset pins
electrical     ``place9852/Y`` 329.3 ps against the 320 ps slew limit (a fetch bus
               buffer that drives four slices)
clocks         port register skew 64.3 ps against 62.5 ps (34 of 1,111 port
               registers, earliest ``u_prim.g_channel[7].port_slot_q[9]``); clock
               pin slew 130.9 ps at TT against 60 ps on 5 pins
ir             3.98% on VDD and 3.48% on VSS against the 1.2% share, at the slices'
               supply nodes
parasitics,    pass; each failed only on its pending row, which is now removed
power
=============  =========================================================================

The setup miss comes from the ECO's hold repair, which put ``hold19729`` on
the port net of ``disp_ready[3]`` after the setup repair and ate the slack of
two clock gate enables that share the port (the gates are clocked 228 ps
before the port registers). The ECO now gives the hold repair the same setup
margin as the setup repair, and the top widens both margins (20 ps setup,
30% slew); not yet run. The five slow clock pins share one leaf net,
``clknet_leaf_45_clk_regs``, whose buffer sits at x = 522.7 um while one of
its flops (``u_cmpl.g_slice[7].mask_q[15]``) was placed at x = 404.2 um, so
the leaf has 157 um of wire. The tree builder made that cluster; the fix is to
hang such far sinks on the nearest sibling leaf, not yet written.

The shift miss is a constraint fault. In shift ``test_mode`` routes both
resets straight to the registers, and the shift SDC bounded them by the
one-period ``set_max_delay`` of the asynchronous pins. The scan shift
simulation holds both resets deasserted, as a tester does, so the shift SDC
now sets them by case analysis and drops the two reset exceptions.

The IR figure counts each slice's 26 mW drawn at its supply pins. The
current file shows each slice's current entering single M6 nodes at the
middle of its pin straps (about 4 mA in one M6 segment beside the nearest M7
strap), while the top's own cells see at most 0.5% (0.6963 V). How much of
the figure is the top's grid and how much the lateral flow in the slice's own
M6 pins is not yet separated; denser M7 over the slices is the first change
to try.


=========================  ======================  ======================
Top sign-off run           1 (run E, no ECO)       2 (run F, routed ECO)
=========================  ======================  ======================
Setup, SS, func            -29.0 ps                -34.3 ps (2 ends)
Hold, FF, func             -18.5 ps (59 ends)      +5.7 ps
Shift                      hold -69.3 ps           setup -1,011.8 ps (SDC)
Slew misses                26 pins, worst 383 ps   1 pin, 329.3 ps
Clock checks               pass                    skew 64.3 ps, 5 pins slew
Parasitics                 318 partial nets        pass
Power, workload            stopped                 216.2 mW (8.24 mW own)
Static IR drop             not measured            3.98% VDD, 3.48% VSS
DRC                        37,742 V6 markers       pass
LVS, equivalence, bench    pass                    pass
=========================  ======================  ======================

A run of the constraint and slack checks alone on the run F database, with
the corrected shift SDC, passed shift at every corner and left the
functional setup miss as the only slack item.

``make flat-timing`` on the exports of sign-off run 2 (318,907 leaf cells)
gave setup -50.0 ps at SS on the two top endpoints behind ``disp_ready[3]``
and +1.6 ps in every slice, and hold -3.0 ps at FF on one path from
``u_prim.slice_credit[4]`` into ``u_slice4/u_prim_queue.credit_return_q``,
with +8.0 ps elsewhere in the top and +9.4 ps in the slices. At SS the top's
registers have a mean clock arrival of 848.2 ps and the slices' registers
868.2 ps. ``make levels-check`` passed (top utilization 18.6%, SLVT 5.8% in
the top), and ``make scan-top`` shifted all 36 chains (44,297 scan flops,
longest 2,176) with no error.

Sign-off run 3
--------------

The same database, with the corrected shift SDC and ``--record``, which
wrote the top's figures to ``runs/signoff.csv``::

  SIGNOFF FAIL vrs_top-base (not signed off): 25 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed only on its pending row, now removed. Shift passes
at every corner. The DRC check ran its deck on 251 of the die's 1,254
windows (the tool's own sample) and found nothing beyond the classes that
stock blocks break too. Slack by mode and corner (worst endpoint; hold TNS
is 0 throughout):

=====  ======  ===========  ==========  ===========
Mode   Corner  Setup WNS    Setup TNS   Hold WNS
=====  ======  ===========  ==========  ===========
func   SS      -34.3 ps     -38.7 ps    +22.1 ps
func   TT      +141.4 ps    0           +18.9 ps
func   FF      +208.9 ps    0           +5.7 ps
shift  SS      +851.9 ps    0           +22.1 ps
shift  TT      +983.1 ps    0           +18.9 ps
shift  FF      +1,054.3 ps  0           +5.7 ps
=====  ======  ===========  ==========  ===========

Run G: the ECO again with wider margins
---------------------------------------

The ECO stage ran again on the routed database of run F with the committed
changes of commits 23571f8 and eb5a606: hold repair under the setup margin,
20 ps of setup margin and 30% of slew margin at the top, and registers far
from their clock leaf moved to a nearer sibling leaf::

  [INFO FLW-1043] u_cmpl.g_slice\[7\].mask_q\[15\]$_SDFF_PN0_/CLK: from clkbuf_leaf_45_clk_regs (128.2 um) to clkbuf_leaf_44_clk_regs (12.6 um).
  [INFO FLW-1044] Clock leaves: 7 registers moved to a nearer leaf.
  [INFO RSZ-0034] Found 216 slew violations.
  [INFO RSZ-0032] Inserted 592 hold buffers.

Its detailed route again ended with no markers. Only the slack, electrical
and clocks checks were run on it (``--only``, 6 minutes); DRC, LVS, IR and
the rest were not run on run G.

=====================  =========================  =========================
Check                  Run F (sign-off run 3)     Run G (three checks)
=====================  =========================  =========================
Setup, SS, func        -34.3 ps, 2 endpoints      -18.1 ps, 2 endpoints
Hold, FF               +5.7 ps                    +3.5 ps
Slew                   1 pin, 329.3 ps            pass
Clock pin slew, TT     130.9 ps on 5 pins         pass
Port register skew     64.3 ps (34 registers)     66.1 ps (54 registers)
=====================  =========================  =========================

The worst setup path is still ``disp_ready[3]`` into the enable of cluster
3's skid clock gate, which is clocked about 228 ps ahead of the port
registers that the input budget counts from; the second endpoint is
``cmpl_ready[1]`` from the core reset register, 0.2 ps short. Repair alone
did not close the first in two rounds; the gate's clock or the enable's logic
needs restructuring in the tree or the RTL. The port register skew comes from the
east primitive channels' registers, whose branch reaches them 66 ps before
the mean.
