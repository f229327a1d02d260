Release runs
============

``signoff run --release`` applies the release bars on top of every check: no
item may be open. We ran it on the databases that the sign-off records name,
each configuration into a folder of its own (``--out``), so that the
recorded sign-off folders, which the top's level check and the flat timing
read, stay as they are. No clean-checkout ``make signoff`` preceded these
runs, so they do not make a release by themselves.

.. list-table:: Release runs
   :header-rows: 1

   * - Configuration
     - Database
     - Verdict
   * - ``signoff/vrs_slice.toml``
     - base slice, run 7
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/vrs_slice_final.toml``
     - final slice of sign-off runs 4 and 5, with the bench of commit b5b9f43
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff/vrs_top.toml``
     - base top, run I
     - SIGNOFF PASS, 30 checks passed (the record check among them)
   * - ``signoff/vrs_top_final.toml``
     - final top of sign-off runs 4 and 5, with the bench of commit b5b9f43
     - SIGNOFF PASS, 31 checks passed (the record check among them)

The base runs and the first final slice run were made on the checkout of
commit 9ff2bdc, each slice run in about 45 minutes at four threads, side by
side, and the base top's in about 45 minutes at eight. The final top was not
run then, since its routing item was open. Once the final top had passed
sign-off (``runs/final_top.rst``, runs 4 and 5), the final slice and the
final top were run again on the checkout of commit b5b9f43, with the bench
that it changed, side by side at seven threads each: the slice in 27
minutes and the top in 47 minutes. All four configurations now pass the
release bars, each in a run of its own.

Clean-checkout run
==================

The release candidate is commit bfa7ca5: the signed-off flow of 4178358 with
one change, the order in which ``make signoff`` runs its steps. Steps that do
not depend on each other now run side by side (``scripts/signoff_schedule.sh``).
The top's detailed route, routed ECO and finish, which peaked at 37 to 48 GB,
hold a lock file alone, and the slice's routing stages and the sign-off runs
share it. The change touches no input of any content stamp, so every stage
keeps its stamp.

We cloned the commit into a folder of its own on this machine, with an empty
build folder beside it and the lock folder laid beside the clone as CI lays
it. ``make signoff`` runs there in the background with its whole output
kept, a step log (``build/signoff_steps``) and a memory sample every 15 s.

Thread count
------------

Every ORFS stage of the four signed-off databases (base slice run 7, top run
I, the final slice and the final top of sign-off run 4) logged ``Using 8
thread(s)``. ``make signoff`` runs every stage at ``FLOW_CORES`` = 8, which
each content stamp includes, so no level needed a setting of its own.

Stages
------

The run began at 11:19 with ``make slice-final`` on 4178358, the first step
of ``make signoff`` in either order, while the new order was written.
``make signoff`` on bfa7ca5 started at 13:27 and reused those stages, since
their stamps matched.

.. list-table:: Flow stages of the clean run in this session (wall time and
   peak memory from the ORFS logs; ECO is the routed ECO)
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - ECO
     - Finish
     - Commit
   * - base slice
     - 25.7 min, 1.9 GB
     - 46.7 min, 13.6 GB
     - 50.3 min, 14.4 GB
     - 2.4 min, 1.9 GB
     - 4178358
   * - base top
     - 15.0 min, 2.3 GB
     - 47.5 min, 37.0 GB
     - 51.4 min, 47.7 GB
     - waiting for the lock
     - bfa7ca5
   * - final slice
     - 32.5 min, 2.0 GB
     - 56.3 min, 13.8 GB
     - running
     - not run
     - bfa7ca5
   * - final top
     - not run
     - not run
     - not run
     - not run
     -

The steps so far, from the step log:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - ``make xcheck``, both revisions
     - 13:27
     - 2 s each
     - XCHECK PASS
   * - ``make signoff-slice`` (base)
     - 13:27
     - 21 min
     - SIGNOFF PASS, 29 checks, the record check 16 of 16
   * - ``make scan-slice`` (base)
     - 13:48
     - 4 min
     - SCAN PASS
   * - ``make top-global-route`` (base)
     - 13:27
     - 18 min
     - passed
   * - ``make slice-global-route REV=final``
     - 13:27
     - 34 min
     - passed

The lock is taken stage by stage, so the final slice's detailed route took
it between the base top's detailed route and its ECO, and the final slice's
ECO again before the top's finish. The memory stayed inside the machine (47.7
GB at the top's ECO, with nothing beside it), but the base top's sign-off
waits on the slice's ECO. The final top needs both flows, so its start does
not move.

Reproducibility
---------------

The synthesized netlists differ from those of the per-level builds only in
their ``src`` attributes, which hold the path from the build folder to the
RTL, and the clone lies in another folder. Their databases therefore differ
by a few bytes, and no stamp after synthesis equals the per-level build's.
The stages themselves repeat: every log of the base slice, from synthesis to
the finish report, and of the base top, from synthesis to the routed ECO,
prints the same lines as the per-level build's, apart from run times, memory
and database checksums. The base slice's sign-off report gives the same 86
figures as sign-off run 8, apart from the RTL simulation time.

Verdicts and state
------------------

So far the base slice has SIGNOFF PASS in this run, and its scan shift and
both revisions' reset checks pass. The base top's flow, the final slice's
flow and every later step had not finished when this record was written.
The run goes on in the same clone until the session stops it. Then ``make
signoff`` runs again there at bfa7ca5: the stages whose stamps match are
reused, the interrupted stage is redone, and every sign-off run and own
check runs again, so the summary line comes from one invocation. Release 1.0
is not declared until that line reads ``signoff: 0 of 14 steps failed``.
