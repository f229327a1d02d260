Hold buffers and clock tree of the base top
===========================================

Release 1.0 signed off with 9,217 hold buffers after the top's tree and 314
more in its ECO (run I), against an own-logic estimate of 14,000 cells for the
whole top. These runs traced each group of hold buffers and balance buffers to
its cause and changed the tree and the repair margins there. The slices, the
port budgets, the uncertainties and the derates did not change.

Every trial ran the top's tree stage alone, on the placement of run I, which
this machine rebuilt from commit 04d12ee: the tree of that commit gave 9,217
hold buffers at 6,878 endpoints and a target of 748.1 ps at SS, as run I did.
``make top-clock-report`` counts the hold buffers of a database by the driver
of the net that each chain starts from and the pins that it ends at, and
reports the tree's insertion at both corners, its balance buffers, its cells
and an estimate of its power.

Hold slack before repair
------------------------

A tree database written without hold repair (the release flow with its
repair left out) gave the hold slack of every endpoint under 25 ps at FF,
by the class of its start and end point:

.. list-table:: Hold slack at FF before repair, release 1.0 tree
   :header-rows: 1

   * - Class
     - Endpoints under 25 ps
     - Mean
     - Worst
     - Under 10 ps
     - Under 15 ps
   * - register to SI (shift)
     - 6,135
     - +14.7 ps
     - -57.4 ps
     - 256
     - 3,427
   * - slice output to register
     - 2,775
     - -11.0 ps
     - -60.2 ps
     - 2,131
     - 2,291
   * - input port to register
     - 600
     - -71.6 ps
     - -88.4 ps
     - 584
     - 587
   * - register to register
     - 591
     - +8.8 ps
     - -7.5 ps
     - 335
     - 408

The report lines behind the three large classes::

  u_slice2/disp_index[23] into u_dispatch.g_queue[2].g_entry[7].entry_q[24]  -60.2 ps (FF)
    launch: u_slice2/clk at 209.3 ps after four BUFx4 delay buffers
    capture: clkbuf_leaf_9_clk 105.7 ps, five gate delay buffers, register at 469.9 ps
  u_slice3/prim_slot[1] into u_prim.g_channel[3].spine_slot_q[1]          -81.9 ps (SS)
    launch: u_slice3/clk at 325.5 ps after one delay buffer
  fetch_index[25] into u_fetch.entry[339]                                  -88.4 ps (FF)
    budget reference u_dispatch.g_queue[0].g_entry[0].entry_q[0]/CLK at 387.0 ps
    capture: clock_near_2 118.2 ps, register at 477.4 ps

Causes and fixes
----------------

**Shift paths inside one gate branch.** Of 6,135 shift endpoints, 3,171 read
between 10 and 15 ps before repair: they missed only the flow's 15 ps hold
margin. On the routed database of trial B (below) their hold moved by a median
of +0.1 ps from the tree's estimate, and fell by more than 3.6 ps at only 1%
of 6,466 endpoints (the worst, -22.6 ps, was one path). Shift paths now repair
to 8 ps after the tree and in the ECO (``VRS_SCAN_HOLD_MARGIN``,
``VRS_ECO_SCAN_HOLD_MARGIN``).

**Slice pins balanced on stale wires.** The tree balanced the slices one
after the other, on wire estimates made before its first buffer, and each
buffer at one pin changed the load of a trunk stage that other slices share.
The log said ``u_slice3: 1 clock buffers, registers at 768.5 ps`` and the
written database had slice 3's registers at 661.8 ps at SS, 48 ps before the
top's mean. The balance now estimates the wires after each pass and repeats
until no slice takes a buffer: slice 3 took 4 buffers in the second pass and
the slices stood at 727 to 735 ps.

**The trunk shared nothing with the top's tree.** The trunk ran from the port
along the spine, one stage a slice column, and the tree builder's tree ran
beside it from the same port to its first branch near the middle of the die.
So a slice and a top register had only the port in common, and the 5% derate
applied to their whole clock paths. The trunk now runs to the middle of the
die and branches there as an H (a buffer at each row half and at each
column), and the tree builder's tree hangs on its last stage. Every slice pin
is at one depth, and the slices stood at 433.7 to 436.1 ps at FF against the
top's mean of 436.3 ps (release tree: 402.8 to 448.0 ps).

**Margin at the slice outputs.** Repair kept 10 ps more hold at the slice
outputs since top run H, whose miss came from views written before the
slice's ECO. A flat run of trial C (the slice's netlist and extracted wires,
the top's tree estimate) read 3.8 to 5.2 ps less hold than the top's own
timing with the slice model at 2,715 endpoints behind slice outputs, by a
median of 4.8 ps and at most 5.2 ps, so the margin is now 6 ps.

**Flow margin from the measured drift.** From the tree's estimate to the
routed database of trial B, hold at FF fell by at most 10.5 ps on register
paths (1% by more than 7.6 ps) and 6.9 ps on input port paths (1% by more
than 1.7 ps, median +18.9 ps). Repair after the tree and in the ECO now keeps
10 ps. Run I's ECO repaired to 15 ps and its sign-off read 12.9 ps at FF.
Slice output paths fell by up to 50.4 ps there, on the old trunk; the ECO
repairs them on the routed wires.

**Fetch gates reached last.** With the trunk change the target was set by the
three fetch gates at the west end, beside the clock port: their clock arrived
at 600 ps at SS through leaf buffers that the tree hook had put beside them,
fed over up to 157 um of wire, and with no delay buffer of their own they set
the target for every other group (668 gate delay buffers). The fetch port
registers stood 14 ps after the mean clock at FF, and each ``fetch_index`` bit
took 7.3 hold buffers (trial K: 1,861 on the bus). The gates within 80 um of
the clock port now hang on a branch of their own from the port
(``VRS_PORT_GATE_REACH``), with its own delay buffers, balanced 20 ps before
the target (``VRS_PORT_GATE_EARLY``). The target fell to 698.7 ps, the gate
delay buffers to 373, and the fetch registers' mean to 354.2 ps at FF against
the top's 395.9 ps, within the port skew bound of 62.5 ps.

Trials at the tree
------------------

.. list-table:: Tree trials of the base top (hold buffers after the tree)
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Balance buffers
     - Target at SS
   * - release
     - flow of 04d12ee
     - 9,217
     - 811
     - 748.1 ps
   * - A
     - shift paths to 8 ps
     - 5,858
     - 811
     - 748.1 ps
   * - B
     - A, slice balance in passes
     - 5,195
     - 817
     - 748.1 ps
   * - C
     - B, trunk to the middle and H
     - 4,604
     - 699
     - 750.3 ps
   * - D
     - C, tree builder clusters of 20 sinks and 30 um
     - 4,754
     - 706
     - 752.7 ps
   * - E
     - C, clusters of 30 sinks and 50 um
     - 4,826
     - 677
     - 746.5 ps
   * - F
     - C, clusters of 40 sinks and 70 um
     - 4,887
     - 719
     - 755.3 ps
   * - G
     - C, no margin at the slice outputs
     - 4,152
     - 699
     - 750.3 ps
   * - H
     - C, a relay ahead of each far leaf buffer
     - 4,783
     - 796
     - 759.6 ps
   * - I
     - C, 6 ps at the slice outputs
     - 4,428
     - 699
     - 750.3 ps
   * - J
     - I, gates within 60 um of a trunk stage hang on it
     - 5,319
     - 1,677
     - 817.2 ps
   * - K
     - I, flow margin 10 ps
     - 3,930
     - 699
     - 750.3 ps
   * - L
     - K, gates beside the port on a branch of their own
     - 2,199
     - 400
     - 698.7 ps

D, E and F changed the tree builder's clustering and gave more hold buffers
than C. H put a relay buffer halfway to each far leaf buffer, which added a
stage to the fetch gates and raised the target. J hung the gates near a
trunk stage on that stage, and their wires slowed the trunk: the target rose
by 67 ps. None of these was kept. Trial G shows what the slice output margin
costs.

.. list-table:: The tree before and after (``make top-clock-report``)
   :header-rows: 1

   * - Figure
     - Release 1.0 flow
     - Trial L
   * - Hold buffers after the tree
     - 9,217
     - 2,199
   * - shift paths (register to SI)
     - 3,721
     - 239
   * - slice outputs
     - 2,510
     - 696
   * - input ports
     - 2,384
     - 717
   * - register to logic, other logic
     - 602
     - 547
   * - Balance buffers (gates, shared, register tree, slice pins, port branch)
     - 811 (744, 3, 8, 56, 0)
     - 400 (373, 0, 5, 8, 14)
   * - Mean insertion of the top's registers, SS / FF
     - 709.7 / 425.2 ps
     - 655.7 / 395.9 ps
   * - Slice registers, SS / FF
     - 661.8 to 734.9 / 402.8 to 448.0 ps
     - 688.3 to 690.6 / 410.1 to 412.4 ps
   * - Clock tree cells
     - 1,971, 291.50 um2
     - 1,559, 260.78 um2
   * - Clock network power, FF estimate with default activity
     - 8.790 mW
     - 8.120 mW
   * - Standard cells after the tree
     - 34,102, 5,115.58 um2
     - 26,671, 4,573.18 um2
   * - Worst setup / hold at the tree, SS
     - +27.1 / +9.0 ps
     - +5.0 / +12.1 ps

Trial L added 187 hold buffers on the fetch bus into the slices (other logic
to slice inputs), since the fetch registers now launch 20 ps earlier.

Route of trial L
----------------

Trial L, which is the committed flow of commit 47e6412, was routed at 8
threads. Its detailed route took 58 minutes and peaked at 43.6 GB (run I:
57 minutes, 36.1 GB), and left one marker, which the ECO's reroute takes up.

The routed database, extracted, read these changes against the tree's
estimate (hold at FF, endpoints under 40 ps in either):

.. list-table:: Hold drift from the tree to the routed wires, trial L
   :header-rows: 1

   * - Class
     - Endpoints
     - Median
     - 5% under
     - Worst
   * - register to SI
     - 6,470
     - +0.1 ps
     - -1.2 ps
     - -36.1 ps
   * - register to register
     - 866
     - +0.4 ps
     - -3.8 ps
     - -46.6 ps
   * - slice output to register
     - 2,425
     - -24.9 ps
     - -37.6 ps
     - -42.1 ps
   * - register to slice input
     - 528
     - -43.5 ps
     - -49.8 ps
     - -65.2 ps

Shift and register paths drifted as in trial B. The slice paths did not, and
the cause is in the clock, not the data wires. The same session read the
clock on the routed wires::

  top registers, mean       SS 655.7 -> 671.2 ps   FF 395.9 -> 415.5 ps
  slice pins, columns 0, 1  SS 375.4 -> 388.5 to 393.9 ps
  slice pins, columns 2, 3  SS 373.7 -> 356.5 to 357.0 ps
  fetch registers, mean     SS 636.3 -> 609.2 ps   FF 354.2 -> 342.5 ps

The top's tree routed about 16 to 20 ps slower than its estimate, the H's
east half about 17 ps faster and its west half about 15 ps slower, and the
port branch faster. So the fetch registers stood 73 ps before the top's mean
at FF on the routed wires, beyond the port skew bound of 62.5 ps, and the
fetch bus into the slices lost its hold. The tree hook balances on placement
estimates of clock wires that the router lays on other layers.

The ECO repaired the routed database from setup -46.6 ps and hold -30.7 ps::

  [INFO RSZ-0046] Found 2659 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2382 hold buffers.
  [INFO RSZ-0046] Found 48 endpoints with hold violations.     (shift paths, 8 ps)
  [INFO RSZ-0032] Inserted 52 hold buffers.
  [INFO FLW-1041] ECO: 27247 nets routed again.

The ECO took 36 minutes and peaked at 37.4 GB (run I: 66 minutes, 47.7 GB).
With the 2,199 of the tree that makes 4,633 hold buffers, against 4,765 for
half of release 1.0's. Most of the ECO's buffers sit behind the clock drift
above, which the tree stage cannot see:

.. list-table:: Hold buffers of trial L by class (``make top-clock-report``)
   :header-rows: 1

   * - Class
     - After the tree
     - After the ECO and finish
   * - shift paths
     - 239
     - 292
   * - slice outputs
     - 696
     - 1,788
   * - input ports
     - 717
     - 752
   * - top registers into logic
     - 341
     - 1,096
   * - into slice inputs from other logic
     - 187
     - 632
   * - other
     - 19
     - 73
   * - all
     - 2,199
     - 4,633

Sign-off of trial L
-------------------

``make signoff-top`` on the routed trial L (the same flow, its finish run
after the ECO) failed two checks, both from the clock drift above::

  FAIL  slack   setup/func/SS: -0.035555 ns (at least 0), disp_ready[3] to _28586_/D; 58 of 15802 endpoints miss
  FAIL  clocks  port_skew/func/SS/clk: 0.073865 ns (at most 0.0625), u_fetch.entry[421]$_DFF_P_/CLK at 0.6052, mean 0.6791; 565 of 1353 port registers over
                port_skew/func/FF/clk: 0.083578 ns (at most 0.0625), u_fetch.entry[421]$_DFF_P_/CLK at 0.3368, mean 0.4204; 570 of 1353 port registers over

The verdict line::

  SIGNOFF FAIL vrs_top-base (not signed off): 27 passed; failed: slack, clocks, record
  figures: ... cell_area_um2=4764.3 ... power_mw=143.26 ... setup_slack_ns=-0.035555 hold_slack_ns=0.001928

The record check fails because the figures differ from ``runs/signoff.csv``,
which holds release 1.0's. Standard-cell area fell from 5,153.4 to
4,764.3 um2 and the block's power at the workload from 143.833 to
143.26 mW. Hold passed at every corner, with +1.9 ps at FF, and so did every
other check (lock, placement, size, structure, design,
equivalence, parasitics, electrical, corners, crossings, grid, LVS,
exceptions, constrained, sdc, macros, bench, power, routing, IR, RTL
comparison, coverage, gate-level simulation, mutants and DRC). Static IR drop read
3.91 mV on VDD and 3.93 mV on VSS (0.56% each, release 1.0: 3.94 and
3.64 mV). The power check's per-instance table puts the top's own cells at
8.117 mW at the workload, of which 2.942 mW in its 1,555 clock cells and
0.412 mW in hold buffers. Release 1.0's block figure, 143.833 mW, less eight
slices at 16.892 mW, leaves 8.697 mW for its top; its per-instance table was
not kept, so its clock share is not known.

The ECO's own estimate had setup at +21.2 ps;
its reroute moved the clock again. The port skew misses are the fetch
registers on the port branch, which the tree put 20 ps before the target and
the routed wires put 74 to 84 ps before the mean.

The fix that follows from this is a balance of the slice pins and the port
branch on the routed, extracted wires ahead of the ECO's repair, with
``VRS_PORT_GATE_EARLY`` judged on those wires. It has not been written. The
work is deferred: from commit 725c2ea the top's tree script and its
``config.mk`` are release 1.0's again, and trial L's flow runs at commit
34e58c3 (``git checkout 34e58c3``, then the base top's flow).

Not run or not checked here
---------------------------

- The power figures above are the timer's estimate at the fast corner with
  its default activity, which serves only to compare the two trees. The
  block's power at the workload comes from the sign-off's power check.
- The drift was measured on trial B (old trunk) and trial L only.
- The flat comparison at the slice outputs used the top's tree estimate, not
  its routed wires.
