..
   ===========================================================================
   r18_release_1.1.rst   Sign-off of the release commit of 1.1
   ===========================================================================

==============================================
R18: sign-off of the release commit of 1.1
==============================================

1. What was run
===============

``make signoff`` (8 threads for the flow) ran in a clean clone of commit
``c57dc93``, with ``build/`` an empty folder. While the flow of 1.0 was
placing, before any check or sign-off step began, the clone was
fast-forwarded to commit ``74af877``, which changes only ``README.rst``
and ``runs/r15_signoff_1.1.rst``. It took 61 minutes (10:28 to 11:30).
The verdict lines are in ``runs/r18/signoff_summary.txt``, the own
checks' result lines in ``runs/r18/own_checks.txt`` and the manifests in
``runs/r18/views_manifest_1.0.txt`` and ``views_manifest_1.1.txt``.

2. Result
=========

``make signoff`` ended with exit 0, as in R17::

    SIGNOFF PASS flt_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS flt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 40 of 40 figures for ``flt_eco1`` and 34 of 34 for
``flt``. The result lines of the own checks equal R17's line for line.
The netlist, abstract, timing models, SDC and latency report of 1.0 have
the SHA-256 of R09's manifest, and those of 1.1 the SHA-256 of R15's; the
GDS and SPEF differ only in their dates.
