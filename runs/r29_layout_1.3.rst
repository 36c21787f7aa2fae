..
   ===========================================================================
   r29_layout_1.3.rst   Layout of release 1.3 and its recorded sign-off
   ===========================================================================

==========================================================
R29: layout of release 1.3 and its recorded sign-off
==========================================================

1. What was run
===============

``make eco2`` built the layout of 1.3 in the working tree of commit
``5cbfe79`` (its committed files unchanged) from the final 1.2 database,
with 8 threads. ``make eco2-checks`` ran every own check on it, and
``signoff run signoff/flt_eco2.toml --record`` recorded its sign-off
(``runs/r29/signoff_record.txt``), which commit ``6097c5b`` keeps in
``runs/signoff.csv``.

2. Result
=========

The sign-off ended ``SIGNOFF OPEN``: 29 checks passed, and only the goal
``cells_added`` is open, at 1,468 against 800 (``signoff/pending``). The
equivalence of the final netlist with the synthesized one, the three
faults, the frozen ports, pins, pin order, outline and placement (with the
135 listed changes), the bench's goals, gate-level simulation, DRC, LVS,
IR drop and timing in both modes all passed. Every own check passed
(``runs/r29/own_checks.txt``): the equivalence check proved the routed
netlist equal to the RTL of 1.3 in 15 s, scan shift through all 16
chains, 12 cycles of latency in every row, the floorplan check with chains
of 737 to 744 flops, the views check at three corners, 19 cells on scan
links, and the M7 aggressor check at +33.7 ps of setup and +10.7 ps of
hold. The chains keep 715 links between clock leaves, as in 1.2.

=====================================  ===========  ===========
Figure                                 1.2 (R22)    1.3 (R29)
=====================================  ===========  ===========
placed cells                           48,486       49,887
cells added to the start               --           1,468
cells of the start removed, moved      --           67, 68
cells of the start resized             --           475
setup slack at SS (sign-off)           +39.0 ps     +46.3 ps
hold slack at FF (sign-off)            +7.7 ps      +8.4 ps
``power_mw``                           142.17       142.50
IR drop                                1.42%        1.42%
SLVT share                             5.9%         7.3%
M7 aggressors, setup and hold          +19.5, +9.6  +33.7, +10.7
``limit_deletes``, ``late_deletes``    --           65, 0
``lane_full_merges``                   --           4
hot-bank dropped, hit aged out         260, 0       260, 0
=====================================  ===========  ===========

3. Mutants, and what was not run
================================

``make eco2-mutants`` on the final bench (commit ``8403d88``) mutated the
39 logic statements of ``eco/eco2_rtl.patch`` into 178 mutants in 738 s:
171 were killed, 4 are listed as equivalent in
``tests/eco2_mutants_equivalent.txt``, and 3 survive, so the target fails.
Mutant 105 indexes the overrun flag of the scanner's bank by bucket bit 1,
which differs only when a bank overruns in the exact write cycle of a step
on a bucket of the other parity that holds a slot at the limit. Mutants
173 and 177 change the stash lane's drop, which interface section 7.4
argues cannot happen. The layout was built in the working tree, and the
release run R30 builds it again from a clean checkout.
