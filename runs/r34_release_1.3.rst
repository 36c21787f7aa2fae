..
   ===========================================================================
   r34_release_1.3.rst   make signoff of the four releases, clean checkout
   ===========================================================================

=====================================================
R34: make signoff of the four releases from one clone
=====================================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of commit ``bcdd6c8``, with
``build/`` a link to an empty folder, after R33 had been stopped by a full
disk. It rebuilt 1.0, the ECO of 1.1, the layout of 1.2 and the ECO of
1.3, with each release's views, own checks and sign-off run (1.2 and 1.3
under the release bars, with the record compared). Commits after
``36c9929`` change records and docs only.

2. Result
=========

``make signoff`` ended with exit 0 after 112 minutes
(``runs/r34/signoff_summary.txt``). ``flt``, ``flt_eco1``, ``flt_area``
and ``flt_eco2`` each ended ``SIGNOFF PASS`` with the record compared (34,
40, 40 and 43 figures). ``flt_eco2`` passed 31 checks under the release
bars, among them the goal ``cells_added`` (685, at most 800), its 12
goals in all and its three faults, with +31.2 ps of setup at SS, +7.8 ps
of hold at FF and 142.41 mW, as in R32. Every own check of the four
releases passed, among them for 1.3 the equivalence check, scan shift,
the floorplan check, the views check, the M7 aggressor check, ``make
eco2-bench-1.2`` with its failing case and ``make test-eco2-and-proof``.

The final DEFs of 1.0, 1.1, 1.2 and 1.3 are byte-equal to those of the
working build, in which 1.2's is R22's and 1.3's R32's. The views of 1.0,
1.1 and 1.2 have the SHA-256 of R24's manifests, and those of 1.3 of
R32's, the GDS and SPEF apart, which carry the date they were written
(``runs/r34/views_manifest_*.txt``).

3. What was not run
===================

CI did not run beside R34; it ran beside R33 at ``36c9929`` (15.2
minutes, exit 0), and the commits after it change no file that CI reads.
``make eco2-mutants`` was not run, since the RTL and bench of 1.3 are
those of R29.
