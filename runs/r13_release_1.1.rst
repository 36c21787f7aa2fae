..
   ===========================================================================
   r13_release_1.1.rst   Sign-off of releases 1.0 and 1.1 from one checkout
   ===========================================================================

=====================================================
R13: sign-off of releases 1.0 and 1.1 from one checkout
=====================================================

1. What was run
===============

``make signoff THREADS=8`` ran in a clean clone of commit ``b58b3de``. It
emptied ``build/``, rebuilt release 1.0 from synthesis with its views,
and then ran the checks and sign-off of 1.0 beside the ECO of 1.1, its
views, checks and sign-off. Before any sign-off step began, the clone was
fast-forwarded to commit ``2da305c``, which adds only the ``flt_eco1``
rows of ``runs/signoff.csv`` (recorded in R12), the row of
``signoff/pending`` and the removal of the empty ``tb/pending``. It took
70 minutes. ``runs/r13/signoff_summary.txt`` holds the verdict lines of
both sign-off runs, and ``runs/r13/views_manifest_1.0.txt`` and
``views_manifest_1.1.txt`` the manifests of the views.

2. Result
=========

Both sign-off runs passed, with the record compared::

    SIGNOFF PASS flt_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS flt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed with 40 of 40 figures for ``flt_eco1`` and 34 of 34 for
``flt``, ``faults`` caught the undone hold in the hot-bank run, and
``frozen`` and all nine goals of ``flt_eco1`` passed (357 cells added, 260
requests dropped and 0 hit entries aged out in the hot-bank run). The
netlist, abstract, timing models, SDC and latency report of 1.0 have the
SHA-256 of R09's manifest, and those of 1.1 the SHA-256 of R12's. The GDS
and SPEF differ only in their dates.

``make signoff`` itself ended with exit 2, on two of the project's own
checks of 1.1. Every check of 1.0 passed, and on 1.1 the equivalence,
scan shift, latency report, layout targets, port skew and views checks
passed.

* ``cell-classes`` found 557 cells in no class, because it read only the
  patched synthesis, whose gate names differ from those of 1.0's. It now
  reads both netlists and has a class for the patch logic (``eco1_*``).
  Run by hand on the R12 build, whose layout R13 reproduced, it put
  every one of the 52,028 placed cells in exactly one class, and its
  failing case still fails. It was not run again in a whole
  ``make signoff``.
* ``m7-aggressors`` failed as in R12, with -16.4 ps of setup at SS. It
  stands in ``signoff/pending`` (``runs/r12_signoff_1.1.rst``).
