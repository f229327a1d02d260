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

Its detailed route started at once. At the time of this record the final top
has not finished its ECO, and it has no sign-off run.
