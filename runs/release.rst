Release runs
============

Release 1.0 is commit bfa7ca5. One ``make signoff`` from a clean checkout of
it gave SIGNOFF PASS at all four levels and passed every own check of both
revisions, with the summary line ``signoff: 0 of 14 steps failed``
(Clean-checkout run, below). ``signoff run --release``, which applies the
release bars on top of every check so that no item may be open, then passed
on all four configurations on that run's databases, and the hand-off views
of both revisions were built again from them.

Clean-checkout run
==================

The release candidate is commit bfa7ca5: the signed-off flow of 4178358 with
one change, the order in which ``make signoff`` runs its steps. Steps that do
not depend on each other run side by side (``scripts/signoff_schedule.sh``).
The top's detailed route and routed ECO, which peaked at 37 to 48 GB, and its
finish hold a lock file alone, and the slice's routing stages, the sign-off runs,
``scan-top`` and ``flat-timing`` share it. The change touches no input of any
content stamp, so every stage keeps its stamp.

We cloned the commit into a folder of its own on this machine, with an empty
build folder beside it and the lock folder laid beside the clone as CI lays
it. ``make signoff`` ran there in the background with its whole output kept,
a step log (``build/signoff_steps``) and a memory sample every 15 s. The
clone stayed at bfa7ca5 with a clean ``git status`` and the same build folder
throughout.

Thread count
------------

Every ORFS stage of the four signed-off databases (base slice run 7, top run
I, the final slice and the final top of sign-off run 4) logged ``Using 8
thread(s)``. ``make signoff`` runs every stage at ``FLOW_CORES`` = 8, which
each content stamp includes, so no level needed a setting of its own.

Sessions and invocations
------------------------

The run took two working sessions on 2026-12-26; items 1 and 2 are the
first.

1. 11:19 to 13:27: ``make slice-final`` on 4178358, the first step of ``make
   signoff`` in either order, while the new order was written.
2. From 13:27: ``make signoff`` on bfa7ca5 (first invocation). It reused the
   base slice, since its stamps matched, and built the base top, the final
   slice and the final top to its detailed route. The stop at the end of the
   first session interrupted it in the final top's routed ECO, with the base
   top's sign-off, scan shift and the base slice's and final slice's
   sign-off passed and the base top's flat timing waiting for the lock.
3. 19:19 to 22:25, the second session: ``make signoff`` again in the same
   clone (second invocation, 3 h 6 min). Every flow stage whose stamp matched
   was reused, the final top's ECO was redone and its finish run, and every
   sign-off run and own check of both revisions ran again. It printed
   ``signoff: 0 of 14 steps failed`` and exited 0.

Stages
------

.. list-table:: Flow stages of the clean run (wall time and peak memory from
   the ORFS logs; ECO is the routed ECO)
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - ECO
     - Finish
     - Commit, invocation
   * - base slice
     - 25.7 min, 1.9 GB
     - 46.7 min, 13.6 GB
     - 50.3 min, 14.4 GB
     - 2.4 min, 1.9 GB
     - 4178358 (``make slice-final``), reused twice
   * - base top
     - 15.0 min, 2.3 GB
     - 47.5 min, 37.0 GB
     - 51.4 min, 47.7 GB
     - 3.3 min, 2.4 GB
     - bfa7ca5, first; reused in the second
   * - final slice
     - 32.5 min, 2.0 GB
     - 56.3 min, 13.8 GB
     - 56.5 min, 14.8 GB
     - 3.4 min, 1.9 GB
     - bfa7ca5, first; reused in the second
   * - final top
     - 18.5 min, 2.4 GB
     - 50.8 min, 40.8 GB
     - 59.5 min, 38.8 GB
     - 6.6 min, 13.8 GB
     - bfa7ca5: to the detailed route in the first; the ECO, interrupted
       in the first, redone in the second, and the finish run there

The finish takes the fill, the GDS merge and the final report. The final
top's fill step also runs its slice clock balance
(``flow/vrs_top/finish_swaps.tcl``, 204 s) and peaked at 13.8 GB. GB here
is the ORFS log's peak in KB divided by 10^6. The machine's whole use, from the
memory samples, peaked at 46.1 GiB in the first invocation (the base top's
ECO, at 16:11) and 37.8 GiB in the second (the final top's ECO).

Steps of the second invocation
------------------------------

.. list-table:: From ``build/signoff_steps/schedule.log``; a step's time
   includes its wait for the lock
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - flows of both revisions up to the final top's ECO
     - 19:19
     - 0 to 2 s each
     - reused
   * - ``make xcheck``, both revisions
     - 19:19
     - 2 s each
     - XCHECK PASS
   * - ``make signoff-slice`` (base)
     - 19:19
     - 20.8 min
     - SIGNOFF PASS, 29 checks
   * - ``make signoff-slice REV=final``
     - 19:19
     - 25.4 min
     - SIGNOFF PASS, 30 checks
   * - ``make scan-slice``, base and final
     - 19:40, 19:45
     - 3.4 and 3.6 min
     - SCAN PASS
   * - ``make signoff-top`` (base)
     - 19:40
     - 38.7 min
     - SIGNOFF PASS, 30 checks
   * - ``make top-final REV=final`` (ECO and finish)
     - 19:19
     - 129.5 min, of which 60 waiting for the lock
     - passed
   * - ``make scan-top`` (base)
     - 20:19
     - 62.9 min, nearly all waiting for the lock
     - SCAN PASS
   * - ``make flat-timing`` (base)
     - 21:22
     - 18.2 min
     - passes in both modes at SS and FF
   * - ``make levels-check`` (base)
     - 21:40
     - 3 s
     - Level checks pass
   * - ``make signoff-top REV=final``
     - 21:29
     - 41.0 min
     - SIGNOFF PASS, 31 checks
   * - ``make scan-top REV=final``
     - 22:10
     - 3.2 min
     - SCAN PASS
   * - ``make flat-timing REV=final``
     - 22:13
     - 12.0 min
     - passes in both modes at SS and FF
   * - ``make levels-check REV=final``
     - 22:25
     - 4 s
     - Level checks pass

The verdict lines of the four sign-off steps and the end of ``make
signoff``'s output (``/usr/bin/time`` gave 3:06:02 wall and exit status 0):

::

   SIGNOFF PASS vrs_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrs_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vrs_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrs_top-final: 31 passed; not applicable: antenna, rebuilt, faults
   ...
   Level checks pass.
   passed levels-check.final
   signoff: 0 of 14 steps failed

The first invocation's verdicts, before the stop, were the same for every
step it finished: XCHECK PASS for both revisions, SIGNOFF PASS for the base
slice (29 checks), the final slice (30) and the base top (30), and SCAN PASS
for both slices and the base top.

Reproducibility
---------------

The synthesized netlists differ from those of the per-level builds only in
their ``src`` attributes, which hold the path from the build folder to the
RTL, and the clone lies in another folder. Their databases therefore differ
by a few bytes, and no stamp after synthesis equals the per-level build's.
The stages themselves repeat: every stage log of all four levels, from
synthesis to the finish report, prints the same lines as the per-level
build's, apart from folder paths, run times, memory and database checksums.
The final top's flat timing and level check reports equal the per-level
build's byte for byte.

Figures against the per-level runs
----------------------------------

Every sign-off figure of the clean run equals the per-level sign-off run's,
apart from the RTL simulation time, which is wall time:

.. list-table::
   :header-rows: 1

   * - Level
     - Per-level run
     - Figures
     - Equal
     - Differs
   * - base slice
     - slice sign-off run 8
     - 86
     - 85
     - ``rtl_simulation_s`` (14.3 s, here 8.5 s)
   * - base top
     - top sign-off run 6 on run I
     - 94
     - 93
     - ``rtl_simulation_s`` (11.2 s, here 9.7 s)
   * - final slice
     - final slice sign-off run 5
     - 91
     - 90
     - ``rtl_simulation_s`` (17.3 s, here 17.2 s)
   * - final top
     - final top sign-off run 5
     - 99
     - 98
     - ``rtl_simulation_s`` (15.5 s, here 14.1 s)

The main figures of this run, which the README's targets table now quotes:

.. list-table:: Clean run, SS / TT / FF in ps; IR drop in mV
   :header-rows: 1

   * - Level
     - Setup, func
     - Hold, func
     - Setup, shift
     - IR VDD / VSS
     - Utilization, routed
   * - base slice
     - +24.3 / +281.5 / +406.1
     - +29.1 / +16.3 / +2.8
     - +6243.4 / +6316.0 / +6355.8
     - 4.74 / 5.21
     - 48.2%
   * - base top
     - +12.3 / +153.5 / +231.0
     - +14.0 / +16.1 / +12.9
     - +826.7 / +963.8 / +1042.3
     - 3.94 / 3.64
     - 20.0%
   * - final slice
     - +11.3 / +236.6 / +343.7
     - +26.7 / +11.7 / +1.2
     - +6233.0 / +6309.9 / +6350.2
     - 3.89 / 5.53
     - 50.0%
   * - final top
     - +15.0 / +139.8 / +204.3
     - +14.4 / +14.9 / +6.1
     - +880.1 / +1002.8 / +1069.8
     - 3.79 / 4.31
     - 19.8%

Hold in shift equals hold in func at each corner. No setup or hold path
fails, so every TNS is 0. Flat timing of the hierarchy: base setup +12.3 ps
(func, SS) and +826.7 ps (shift, SS), hold +2.8 ps at FF in both modes; final
setup +14.0 ps and +880.1 ps, hold +1.4 ps at FF in both modes. The
utilization is that of ``make levels-check`` (standard cells over the core
less the macros).

Weaknesses found
----------------

- The lock is taken stage by stage. In the first invocation the final
  slice's detailed route took it between the base top's detailed route and
  its ECO, and the slice's ECO again before the top's finish, which delayed
  the base top's sign-off by about an hour.
- ``flock`` gives a waiting exclusive lock no precedence. In the second
  invocation the final top's ECO waited 60 minutes while the base top's
  sign-off, which had started a few minutes earlier, held the shared lock,
  and ``scan-top`` took the shared lock between the ECO and the finish. The
  memory stayed inside the machine throughout; only the order moved.

After the release, every recipe that takes the lock passes a turnstile
first (``flow/flow.mk``, Memory lock), so the lock is granted in the order of
asking. ``make lock-order`` runs a shared holder, a request for the lock
alone and a second shared request, and passes with the order ``shared_1
exclusive shared_2``; ``make lock-order-bad`` runs the same without the
turnstile and gets ``shared_1 shared_2 exclusive``, the order of the clean
run. No full ``make signoff`` has run with the turnstile.

Release runs on the clean run's databases
=========================================

Each configuration ran with ``--release`` on the databases of the clean run,
in the clone, into a folder of its own (``--out build/release/NAME``), so
that the sign-off folders that the top's level check and the flat timing read
stay as the clean run left them. The slices ran side by side at three threads
each beside the final top's sign-off, and the tops at six threads each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start
     - Time
     - Verdict
   * - ``signoff/vrs_slice.toml``
     - 21:28
     - 42.0 min
     - SIGNOFF PASS, 29 checks passed, release bars met
   * - ``signoff/vrs_slice_final.toml``
     - 21:28
     - 49.2 min
     - SIGNOFF PASS, 30 checks passed, release bars met
   * - ``signoff/vrs_top.toml``
     - 22:18
     - 52.9 min
     - SIGNOFF PASS, 30 checks passed, release bars met
   * - ``signoff/vrs_top_final.toml``
     - 22:18
     - 56.8 min
     - SIGNOFF PASS, 31 checks passed, release bars met

Their figures equal the clean run's sign-off figures, apart from the RTL
simulation time.

Hand-off
--------

``make handoff`` and ``make handoff REV=final`` then wrote the views of both
levels of each revision from the clean run's databases in the clone (1.5 and
1.4 minutes; the slices' timing models are the flow's own, written one corner
a session, and the tops' were written again). ``make handoff-check`` passed
for both revisions: 0 of 28 views missing or empty.

Earlier release runs
====================

Before the clean run, ``signoff run --release`` ran on the databases that
the per-level sign-off records name. They did not make a release by
themselves, since no clean-checkout ``make signoff`` preceded them.

.. list-table:: Release runs of the per-level databases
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

