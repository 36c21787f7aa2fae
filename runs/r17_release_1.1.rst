..
   ===========================================================================
   r17_release_1.1.rst   Sign-off of releases 1.0 and 1.1 from one checkout
   ===========================================================================

=====================================================
R17: sign-off of releases 1.0 and 1.1 from one checkout
=====================================================

1. What was run
===============

``make signoff`` (8 threads for the flow) ran in a clean clone of commit
``0951c28``, with ``build/`` an empty folder. It emptied ``build/``,
rebuilt release 1.0 from synthesis with its views, and then ran the
project's own checks and the sign-off of 1.0 beside the ECO of 1.1, its
views, own checks and sign-off. It took 77 minutes (09:07 to 10:23).
``runs/r17/signoff_summary.txt`` holds the verdict lines of both sign-off
runs, ``runs/r17/own_checks.txt`` the result lines of the own checks, and
``runs/r17/views_manifest_1.0.txt`` and ``views_manifest_1.1.txt`` the
manifests of the views.

2. Result
=========

``make signoff`` ended with exit 0: both sign-off runs passed with the
record compared, and every own check of both releases passed::

    SIGNOFF PASS flt_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS flt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``record`` compared 40 of 40 figures for ``flt_eco1`` and 34 of 34 for
  ``flt``. For ``flt_eco1``, ``frozen`` passed with its six exceptions,
  all nine goals were met (358 cells added, 260 requests dropped and 0 hit
  entries aged out in the hot-bank run), and ``faults`` caught the undone
  hold in the hot-bank run.
* Own checks of 1.1 on ``10_eco``: equivalence of the ECO's netlist with
  the patched RTL, scan shift through all 16 chains, the latency report
  (12 cycles in all 19 rows), layout targets (SLVT 7.2 %, utilization
  56.0 %, no shape on a reserved M7 track), port skew, the views check at
  every corner, the cell classes (52,029 placed cells, each in one class,
  with both syntheses read) and the M7 aggressor check (+27.2 ps setup at
  SS, +3.8 ps hold at FF) all passed. This is the first whole
  ``make signoff`` in which the corrected cell-class check of 1.1 ran.
* Own checks of 1.0 on ``9_eco``: the same checks, the X-propagation
  bench and the M7 aggressor check (+29.6 ps, +4.2 ps) passed.

The netlist, abstract, timing models, SDC and latency report of 1.0 have
the SHA-256 of R09's manifest, and those of 1.1 the SHA-256 of R15's. The
GDS and SPEF differ from those manifests only in their dates.
