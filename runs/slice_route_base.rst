Slice clock tree, routing and sign-off, base revision
=====================================================

The first run of the slice from its placed database to GDS, followed by the
sign-off command in full. It gave the routed slice that the top's views come
from, and showed every class of miss that the slice has.

What was run
------------

``make slice-global-route``, then ``make slice-route slice-final``, eight
threads, on the RTL of commit cee37a8 (the RTL has not changed since). The
routed ECO stage was then run three times on the routed database, each time
followed by the finish and GDS steps and by ``signoff run
signoff/vrs_slice.toml`` in full (four or six threads):

#. No ECO. Sign-off run 1.
#. ECO with register file clock gates, scan output buffers, setup and hold
   repair at 5 ps margins, every signal net routed again. Sign-off run 2.
#. The same ECO with a 15 ps hold margin and a slew margin of 15%. Sign-off
   run 3.

A first form of the ECO that kept the wires of untouched nets and routed only
the changed ones failed in the detailed router::

  Error: checkConnectivity break, net fetch_index[147]
  Command terminated by signal 11

after 1,266,680 markers in its first pass. Routing every signal net again from
the incremental global route's guides took 47 minutes and converged to no
marker.

Clock tree and repair
---------------------

The tree builder put the 57 clock gates on one tree and the 1,048 ungated
registers on another, and balanced them with delay buffers. At the slow corner
the register clock pins span 336 to 396 ps, mean 341 ps (sign-off run 1:
clock skew 63 ps, skew at port registers 26 ps, clock pin slew 45.5 ps at the
typical corner against the limit of 60).

Hold repair after the tree, with the 15 ps margin of the flow and the scan
enable left free, added 5,283 buffers on 3,947 endpoints, most of them on
scan paths between neighbouring registers on differently delayed branches.
That took the slice from 29,021 to 34,304 cells and its utilization from
45.0% to 50.7%, just over the 50% target.

Global route had no overflow, with setup at -2.9 ps at the slow corner on the
estimate. Detailed routing took 44 minutes, from 14,917 markers after the
first pass to none after the sixth.

Misses and their fixes
----------------------

Sign-off run 1 found three classes of miss:

- Setup -6.4 ps at the enable of tag bank 2's read clock gate. The gate sits
  early on the tree (157 ps against 341 ps at the registers), so its enable
  has less than a cycle.
- Slew of 387 ps at the clock pins of all six register files, against the
  320 ps limit. An ICGx1 drives the 25 fF macro clock pin.
- The four scan outputs meet the last register of their chains with no buffer,
  since the chains are stitched after the port buffers are placed.

The ECO gives each register file's gate an ICGx8DC. The sharper edge moved the
macro clocks about 50 ps earlier and broke 25 register file input paths by up
to 58 ps, so the ECO adds delay buffers ahead of each gate until the macro's
clock arrival is back where the tree had put it (seven BUFx2 a gate). That
also gave the gate's enable the time it lacked, and setup was clean before
rerouting.

Sign-off run 2, after the full reroute, met setup (+3.3 ps) but found hold at
-1.7 ps on eight register file data inputs at the fast corner and the scan
enable tree 5% over the slew limit (337 ps), both moved by the new wiring.
Round 3 keeps a hold margin of 15 ps and a slew margin of 15% for that reason.

Round 3 closed every class. Sign-off run 3 (commit of this record, database
of round 3) passed all checks but two, and both only asked for their pending
rows to be removed: slack (setup +1.6 ps, hold +9.4 ps at FF) and electrical
(no slew miss, worst 273 ps at SS). With the rows gone, run 4 recorded the
figures in ``runs/signoff.csv`` and failed only the record check on its own
pending row. Run 5, with nothing pending, is the slice's sign-off verdict.

Figures
-------

=========================  ==================  ==================  ==================
Sign-off run               1 (no ECO)          2 (first ECO)       3 and 4 (round 3)
=========================  ==================  ==================  ==================
Setup, SS, func            -6.4 ps             +3.3 ps             +1.6 ps
Hold, FF                   +8.2 ps             -1.7 ps (8 ends)    +9.4 ps
Slew misses, SS            12 pins             18 pins             none (worst 273 ps)
Port buffers               4 scan outputs      met                 met
Cells (taps, fill aside)   35,282              35,478              26,588 logic cells
Cell area                  4,699.8 um2         4,719.3 um2         4,754.4 um2
Power, workload            16.8 mW             17.0 mW             16.96 mW
Static IR drop             0.63% (4.4 mV)      0.63%               0.64% (4.45 mV)
Router markers, DRC, LVS   0, 0, pass          0, 0, pass          0, 0, pass
Gate simulation            24 of 24            24 of 24            24 of 24
=========================  ==================  ==================  ==================

Runs 1 to 4 passed bench, coverage (100% of lines and branches), mutants,
equivalence, crossings, clocks, placement, grid, routing, power, IR, DRC and
LVS. Runs 1 and 2 failed the record check, since ``runs/signoff.csv`` had no
row yet. The IR figure is for the workload's power with 1.5 mW added to each
register file, fed at the slice's M6 pins, against the 0.8% share. The cell
count of run 3 is the sign-off's own count of logic cells, buffers and ties
aside, and is not comparable with the flow's counts of runs 1 and 2.

In run 3 the clock pins of the port registers lie within 24.5 ps of their
mean at SS (limit 62.5 ps), and the clock pin slew is at most 45.4 ps at the
typical corner (limit 60 ps). The mutants check caught 26 of 30 mutants of the
whole design (bar 85%) and 18 of 20 of the control logic (bar 70%). The four
survivors in reference tracking and the two in control need better bench
cases, listed in the README.

The routed slice is ``runs/vrs_slice_routed.png``.

Trial: scan order by clock gate
-------------------------------

The slice misses its utilization target by 1.3 points, and most of the growth
after placement is hold buffers on shift paths: 5,283 after the tree and 576
more in the routed ECO. The chains are stitched by location, so a chain steps
between clock branches of different gates at almost every register, the case
that cost the top 12,179 hold buffers before its chains were ordered by gate.
We ran the slice once with ``VRS_SCAN_ORDER=gate`` (the top's order) from the
floorplan of sign-off run 6 through global routing, in a build folder of its
own at four threads, with every other setting unchanged::

  [INFO FLW-0964] Scan chain 0 (clk): 1178 registers.
  [INFO RSZ-0032] Inserted 3201 hold buffers.
  worst slack max 16.1
  worst slack min 15.0

===========================  ===================  ==================
Slice, base revision         By location (run 6)  By gate (trial)
===========================  ===================  ==================
Hold buffers after the tree  5,283                3,201
Cell area after the tree     4,681.6 um2          4,531.6 um2
Cell area at global route    not kept             4,539.3 um2
Global route overflow        0                    0
Setup, hold after the tree   +18.2 ps, +15.0 ps   +16.1 ps, +15.0 ps
===========================  ===================  ==================

Cell area counts logic, buffers and the clock tree, with taps and fill aside,
measured on the databases by the same query. With the ECO growth of run 6
(about 73 um2) the trial would route at about 4,610 um2, 49.8% of the
9,260.8 um2 of core less macros. Its detailed routing was stopped a quarter
of an hour in, since with the top's detailed routing beside it the machine
ran out of memory and the top's run was killed. The trial is not routed, not
signed off and not in the flow: adopting it means a new slice sign-off, new
slice views and a new top.
