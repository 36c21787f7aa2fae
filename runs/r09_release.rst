..
   ===========================================================================
   r09_release.rst   Release 1.0 sign-off
   ===========================================================================

=============================
R09: release 1.0 sign-off
=============================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
``5b393f0`` with 8 threads: the whole flow from synthesis, the views, the
project's own checks on the final layout and ``signoff run
signoff/flt.toml --release``, which applies the release bars and compares
the ``record`` check with ``runs/signoff.csv`` of R08. It took 38 minutes.
``runs/r09/signoff_summary.txt`` holds the command's verdict lines and
``runs/r09/views_manifest.txt`` the manifest of the views that the run
built.

2. Result
=========

The command ended with::

    SIGNOFF PASS flt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed with all 34 figures within 2% of R08's. Every check of
the project's own passed: equivalence, scan shift, latency report, layout
targets, port skew, the views check, the cell classes, the four-state
reset check and the M7 aggressor check. The figures equal R08's: setup
+48.9 ps at SS, hold +6.9 ps at FF, 51,676 placed cells, 142.2 mW, 0
refresh requests dropped of 4,040 at line rate and 12 cycles of latency
in every row.

The layout is the one of R08. The netlist, abstract, timing models,
constraints and latency report of the two runs have the same SHA-256, and
the GDS and SPEF differ only in the dates that they carry (KLayout's
layout comparison found the two GDS files equal).

3. Not applicable and not run
=============================

The sign-off command found nothing to judge in five checks. ``frozen``
(the configuration freezes nothing), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is listed), ``levels`` (no
hardened block) and ``faults`` (no project fault is listed). The protocol
models were not run on the refresh lanes, and no tag was made, since the
repository keeps none.
