..
   ===========================================================================
   r32_layout_1.3.rst   Second layout of release 1.3 and its recorded sign-off
   ===========================================================================

==============================================================
R32: second layout of release 1.3 and its recorded sign-off
==============================================================

1. What was run
===============

``make eco2 THREADS=8`` built the layout of 1.3 again from the final 1.2
database, in the working tree of commit ``4e0653d`` with the flow changes
that commit ``bd3aab5`` then took in unchanged: the first repair round
repairs setup on the extraction with the M7 couplings, the patch stage
repairs electrical rules only, and the drop gates of bank lanes 0, 2 and
3 are ANDs of placed nets that Z3 proved (``runs/r31_trials_1.3.rst``,
``doc/plan.rst`` section 11.3). ``make eco2-checks`` ran every own check on
it (``runs/r32/own_checks.txt``), ``make test-eco2-and-proof`` the proof's
failing case, and ``signoff run signoff/flt_eco2.toml --record`` recorded
its sign-off in 1,326 s (``runs/r32/signoff_record.txt``), which commit
``36c9929`` keeps in ``runs/signoff.csv``. The RTL and the bench are
those of R29, so the bench, the models and the mutation run of 1.3 were
not run again by hand; the sign-off run ran its own bench, coverage and
mutants.

2. Result
=========

The sign-off ended ``SIGNOFF PASS flt_eco2`` with 30 checks passing,
among them the goal ``cells_added`` at 685 against at most 800, the three
faults, the frozen ports, pins, pin order, outline and placement (82
listed changes: 67 cells removed by the patch, 15 resized and moved by the
first repair round), equivalence, DRC, LVS, IR drop and timing in both
modes. ``signoff/pending`` is empty and was removed. Every own check
passed: the equivalence check proved the routed netlist equal to the RTL
of 1.3 in 20 s, scan shift through all 16 chains, 12 cycles of latency in
every row, the floorplan check with chains of 737 to 744 flops, the views
check at three corners, 19 cells on scan links, and the M7 aggressor check
at +6.4 ps of setup and +10.4 ps of hold. The chains have 714 links
between clock leaves, against 715 in 1.2. Z3 refuted every AND of the
failing case.

=====================================  ============  ============  ============
Figure                                 1.2 (R22)     1.3 (R29)     1.3 (R32)
=====================================  ============  ============  ============
placed cells                           48,486        49,887        49,104
cells added to the start               --            1,468         685
cells of the start removed, moved      --            67, 68        67, 15
cells of the start resized             --            475           48
setup slack at SS (sign-off)           +39.0 ps      +46.3 ps      +31.2 ps
hold slack at FF (sign-off)            +7.7 ps       +8.4 ps       +7.8 ps
``power_mw``                           142.17        142.50        142.41
IR drop                                1.42%         1.42%         1.43%
port registers from the mean clock     19.4 ps       19.1 ps       19.1 ps
SLVT share (own check)                 5.9%          7.3%          6.0%
M7 aggressors, setup and hold          +19.5, +9.6   +33.7, +10.7  +6.4, +10.4
``limit_deletes``, ``late_deletes``    --            65, 0         65, 0
``lane_full_merges``                   --            4             4
hot-bank dropped, hit aged out         260, 0        260, 0        260, 0
=====================================  ============  ============  ============

3. What was not run
===================

The layout was built in a working tree; the release run R34 built it
again from a clean checkout, byte for byte. ``make eco2-mutants`` was not run again,
since the RTL and the bench did not change after R29 (171 of 178 killed,
4 listed as equivalent, 3 surviving).
