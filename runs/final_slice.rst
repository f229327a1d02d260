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
margin) and 331 hold buffers. The ECO's routing of every net again had not
finished when this session's work was landed, so the final slice has no
finished database, routed utilization or sign-off run yet. The final top has
not been built.
