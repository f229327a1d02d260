Final top in the frozen floorplan
=================================

The final revision's top was built with ``REV=final`` from the patched
sources and the views of the first final slice (``runs/final_slice.rst``),
in the floorplan read from top run I's routed database. Ahead of it, a
floorplan of the final top on the base slice's views, in a scratch checkout,
showed that the hooks in ``flow/final`` rebuild the floorplan exactly::

  [INFO FLW-1225] Pins copied from the base: 987, compared with it: 2.
  [INFO FLW-1206] Supply shapes: 58969 shapes, as in the base.
  [INFO FLW-1206] Rows: 150 shapes, as in the base.

The slices stand where run I put them, and the port register hook placed
each cluster's 120 registers at the spine's edge as in run I.

Trial to global route
---------------------

The run was stopped after global route, once the first final slice failed
its IR drop, because the slice's fix changes the views that the top is built
from. Its figures against run I at the same stage:

.. list-table:: Final top trial against run I
   :header-rows: 1

   * - Figure
     - Run I (base)
     - Final trial
   * - Slice insertion delay from the slow model
     - 314.8 ps
     - 311.9 ps
   * - Clock target at SS
     - 748.1 ps
     - 744.7 ps
   * - Gate balance buffers
     - 744
     - 803
   * - Hold buffers after the tree
     - 9,217
     - 8,044
   * - Slice output hold slack before repair, with the margin
     - -86.1 ps
     - -53.5 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after global route
     - -43.2 ps
     - -42.4 ps, TNS -1,060.7 ps

The worst path at global route is again ``disp_ready`` into a cluster's
skid registers, which run I's ECO closed to +12.3 ps at sign-off. The trial
adds nothing that the base top did not meet, so the final top is expected to
close by the same flow once the slice is final. It has not been routed, and
the frozen start (``make frozen-start``, 8 slices kept and 121,291 cells
taken out of run I) has not yet been compared by a sign-off run.

First run on the final slice's views
------------------------------------

Once the third final slice passed sign-off (run 4 in ``runs/final_slice.rst``),
``make REV=final top-final`` started from its views. The stages to global
route took 14 minutes, since the top's synthesis was unchanged.

.. list-table:: Final top against run I at global route
   :header-rows: 1

   * - Figure
     - Run I (base)
     - Final, first run
   * - Slice insertion delay from the slow model
     - 314.8 ps
     - 314.3 ps
   * - Clock target at SS
     - 748.1 ps
     - 754.8 ps
   * - Hold buffers after the tree
     - 9,217
     - 8,395
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after global route
     - -43.2 ps
     - -44.4 ps, TNS -874.8 ps

Its detailed route took 53 minutes (0 markers, peak 40.8 GB). The routed
database read setup -43.9 ps and hold -16.5 ps. The ECO's repair reached
+20.1 ps with 34 resized cells and added 854 hold buffers (run I: 314), and
its reroute of all 33,641 signal nets took 52 minutes (0 markers, peak
37.7 GB, against 47.7 GB in run I). The finish wrote the final top's
database and GDS.

A sign-off run of ``signoff/vrs_top_final.toml`` with ``--only
slack,frozen`` on it passed the frozen check (pins, pin order, outline and
the slices' placement against the base top reduced to its slices) and failed
setup in the same class as the base::

  fail setup/func/SS: -0.011875 ns (at least 0), disp_ready[1] to _28510_/D; 18 of 15802 endpoints miss, by 0.1371 ns in all

The input reaches the dispatch output registers' load enables through a
buffer tree of fanout 29, 76 and 35, whose last buffer (BUFx3, 136 ps slew)
takes 111 ps. The final top's finish now takes the same threshold swaps as
the final slice (``VRS_VT_SETUP_MARGIN = 5`` in ``flow/vrs_top/final.mk``),
and only the finish ran again::

  [INFO FLW-1051] VT swap round 1: 41 cells to a faster flavour, setup before -11.1 ps.
  [INFO FLW-1052] VT swap: 41 cells in all, setup 11.8 ps, hold 1.7 ps, 1552 SLVT cells.

A second ``--only slack,frozen`` run then passed both (30 of 30 slack
items).

.. list-table:: Final top, sign-off ``--only slack,frozen`` after the swaps
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, setup WNS
     - +11.1 ps
     - +134.9 ps
     - +202.9 ps
   * - func, hold WNS
     - +8.9 ps
     - +7.1 ps
     - +1.7 ps
   * - shift, setup WNS
     - +881.3 ps
     - +1,003.6 ps
     - +1,070.0 ps

The full sign-off run, with
``--record``, and the top's own checks (scan shift, flat timing, levels)
have not run on the final top, so it is not signed off.
