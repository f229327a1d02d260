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
