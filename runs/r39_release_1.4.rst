..
   ===========================================================================
   r39_release_1.4.rst   make signoff of the five releases, clean checkout
   ===========================================================================

=====================================================
R39: make signoff of the five releases from one clone
=====================================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of commit ``8b85e7b``, with
``build/`` a link to an empty folder. It rebuilt 1.0, the ECO of 1.1, the
layout of 1.2, the ECO of 1.3 and the layout of the 1.4 grade, with each
release's views, own checks and sign-off run (1.2, 1.3 and 1.4 under the
release bars), each with the record compared. A loop sampled the size of
``build/`` and the free space of its file system every 30 s. CI ran beside
it for its first 14 minutes in another clean clone of the same commit
(run R40).

2. Result
=========

``make signoff`` ended with exit 0 after 88 minutes
(``runs/r39/signoff_summary.txt``). ``flt``, ``flt_eco1``, ``flt_area``,
``flt_eco2`` and ``flt_speed`` each ended ``SIGNOFF PASS`` with the record
compared (34, 40, 40, 43 and 43 figures). ``flt_speed`` passed 31 checks
under the release bars, among them its frozen ports, pins, pin order and
outline against 1.3's final DEF, its 13 goals and the three faults of 1.3
at 770 ps, with +10.0 ps of setup at SS, +7.9 ps of hold at FF, 155.26 mW
and 1.38% of IR drop, as in R38. Every own check of the five releases
passed, among them for 1.4 the equivalence check, scan shift, the latency
report at 649.4 M lookups/s, the floorplan check, the views check, the
cell limits, the M7 aggressor check and the failing cases of the cell
limits, the workload bars and the class table.

The final DEFs of 1.0 to 1.3 are those of R34, in which 1.2's is R22's and
1.3's R32's, and 1.4's is R37's. The views of 1.0, 1.1 and 1.2 have the
SHA-256 of R24's manifests, those of 1.3 of R32's and those of 1.4 of
R38's, the GDS and SPEF apart, which carry the date they were written
(``runs/r39/views_manifest_*.txt``).

The build folder reached 33.3 GB at its largest, at the end of the run,
and the file system's free space fell from 114.4 GB to 79.0 GB with the CI
clone beside it.

The M7 aggressor check, which now reads the parasitics before the
constraints, gave the figures below (setup at SS and hold at FF, in ps).

=======  ======  ======  ===================
Release  Setup   Hold    Earlier run
=======  ======  ======  ===================
1.0      +32.0   +6.9    --
1.1      +27.2   +6.9    +27.2, +3.8 (R15)
1.2      +26.9   +9.6    +19.5, +9.6 (R22)
1.3      +8.9    +10.4   +6.4, +10.4 (R32)
1.4      +4.2    +6.6    +4.2, +6.6 (R38)
=======  ======  ======  ===================

3. What was not run
===================

The commits after ``8b85e7b`` change records, docs and the netlist path
that a failing case prints, and no file that a stage reads. ``make
eco2-mutants`` and the mutation runs of earlier releases were not run,
since no RTL or bench changed; sign-off's own mutants check ran on every
release.
