Release runs
============

``signoff run --release`` applies the release bars on top of every check: no
item may be open. We ran it on the databases that the sign-off records name,
each configuration into a folder of its own (``--out``), so that the
recorded sign-off folders, which the top's level check and the flat timing
read, stay as they are. No clean-checkout ``make signoff`` preceded these
runs, so they do not make a release by themselves.

.. list-table:: Release runs on this commit's checkout
   :header-rows: 1

   * - Configuration
     - Database
     - Verdict
   * - ``signoff/vrs_slice.toml``
     - base slice, run 7
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/vrs_slice_final.toml``
     - final slice of sign-off run 4
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff/vrs_top.toml``
     - base top, run I
     - SIGNOFF PASS, 30 checks passed (the record check among them)
   * - ``signoff/vrs_top_final.toml``
     - final top of sign-off run 3
     - not run, since its routing item is open and the release bars fail on
       it

Each slice run took about 45 minutes at four threads, side by side, and
the base top's about 45 minutes at eight.
