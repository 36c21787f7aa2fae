..
   ===========================================================================
   r33_release_1.3.rst   make signoff of 36c9929, stopped by a full disk
   ===========================================================================

====================================================
R33: make signoff of 36c9929, stopped by a full disk
====================================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of commit ``36c9929``, with
``build/`` a link to an empty folder, and CI (``.ci/run`` with an empty
HOME) in another clean clone of the same commit beside it.

2. Result
=========

After 71 minutes the disk filled while 1.3's own checks wrote the M7
aggressor extraction (``No space left on device`` in
``scripts/m7_spef.py``), and ``make eco2-checks`` failed
(``runs/r33/signoff_excerpt.txt``). The run was stopped four minutes
later. Up to then:

* ``flt`` ended ``SIGNOFF PASS`` (29 passed) and ``flt_eco1`` ``SIGNOFF
  PASS`` (31 passed), each with the record compared;
* the final DEFs of 1.0, 1.1, 1.2 and 1.3 were byte-equal to those of the
  working build, in which 1.2's is R22's and 1.3's R32's;
* the equivalence, views and M7 aggressor checks of 1.1 and the
  equivalence and views checks of 1.3 had passed.

The sign-off runs of 1.2 and 1.3 and the rest of 1.3's own checks did not
end, so R33 decides nothing about them. The disk held the folders of the
trials of R31, older sign-off folders and the clean builds of R24 and
R30; they were deleted, which left 103 GB free, and R34 ran the release
again.

CI passed (exit 0) in 912 s, 15.2 minutes, beside R33
(``runs/r33/ci_tail.txt``). The load average was 7.4 near its start and 23
near its end, on 15 cores.
