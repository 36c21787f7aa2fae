..
   ===========================================================================
   r30_release_1.3.rst   make signoff of the four releases, clean checkout
   ===========================================================================

=====================================================
R30: make signoff of the four releases from one clone
=====================================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of commit ``6097c5b``, with
``build/`` a link to an empty folder. It rebuilt 1.0, the ECO of 1.1, the
layout of 1.2 and the ECO of 1.3, with each release's views, own checks
and sign-off run (1.2 and 1.3 under the release bars). CI ran beside it
in another clean clone.

2. Result
=========

``make signoff`` ended with exit 2 after 118 minutes, on 1.3 alone
(``runs/r30/signoff_summary.txt``). ``flt``, ``flt_eco1`` and
``flt_area`` ended ``SIGNOFF PASS`` with the record compared, and
``flt_eco2`` ended ``SIGNOFF FAIL`` under the release bars with 30 checks
passing, the record compared (43 of 43) and its three faults caught: only
the goal ``cells_added`` fails, at 1,468 against 800, the open item of
``signoff/pending``. Every own check of the four releases passed, among
them for 1.3 the equivalence check (exit 0), scan shift, the floorplan
check, the views check, the M7 aggressor check, ``make eco2-bench-1.2``
(29 late deletes on the RTL of 1.2) and its failing case.

The views of 1.0 and 1.1 have the SHA-256 of R24's manifests, and those
of 1.2 too, the GDS and SPEF apart, which carry the date they were
written (``runs/r30/views_manifest_*.txt``). The DEF of 1.2 is byte-equal
to R22's and that of 1.3 to R29's, and the views of 1.3 equal R29's but
for the GDS and SPEF.

3. What was not run
===================

``make eco2-mutants`` and ``make model`` are outside ``make signoff``;
their last runs are R29 and R25.
