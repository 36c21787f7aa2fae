..
   ===========================================================================
   r31_trials_1.3.rst   Trials that took 1.3's cells_added under 800
   ===========================================================================

======================================================
R31: trials that took 1.3's cells_added under 800
======================================================

1. What was run
===============

Release 1.3 was at 1,468 cells added against the target of 800 (R29, R30):
886 in the patch and 582 in the first repair round, which kept 35 ps of
setup at SS for the M7 aggressor check. Each trial below is ``make eco2``
(or a single stage) in a build folder of its own (``build/x3`` to
``build/y3``, not kept), from the final 1.2 database, in the working tree
of commits ``5df257d`` to ``4e0653d`` with the flow files changed as
named. Trials x3 to y3 ran on 4 threads; those marked *8 threads* ran as
``make eco2`` does. *Probes* are one session of the layout tool on a
stage's database, run to read a figure, and change nothing. Cells added
are the patch stage's and the repair rounds' new cells; the sign-off
command counts the same (R32).

2. What the first repair round saw
==================================

A probe on R29's ``10_swap`` read the worst setup slack at SS as -84.6 ps
on the extraction with the M7 couplings (the aggressor extraction of
``scripts/m7.mk``, couplings counted twice to ground). After the round's
first ``repair_design`` the same session read +14.7 ps: the timer had
turned to the router's estimates on every net, so ``repair_timing``
found no setup violation at all with a margin of 3 ps. Reading the
extraction again after ``repair_design`` gave -186.7 ps, since the nets
that it had split kept their old parasitics. R29's round had therefore
added its 582 cells against estimates plus 35 ps, on every path, while the
extraction showed five ends under 0 (two ``scan_out`` links that the chain
cuts moved, and three paths from a queue entry whose net the drop compare
loads).

With the setup repair run first, on the coupled extraction, the moves
decided the cost (probes on R29's ``10_swap``, margin 3 ps):

==============================================  =======  ========  ===========
Moves of ``repair_timing -setup``               Buffers  Resized   Worst after
==============================================  =======  ========  ===========
default, no cell moves                          80       292       +6.8 ps
``-sequence sizeup,swap,buffer``                46       11        +19.9 ps
the same with ``unbuffer`` and ``vt_swap``      67       12        +7.1 ps
sizing and threshold only                       0        12        -63.3 ps
the layout tool's few-cell steps                6        19        +3.5 ps
==============================================  =======  ========  ===========

3. Trials of the patch stage and the round
==========================================

The round in x3 to x7 repairs setup on the coupled extraction with
the layout tool's few-cell steps alone (``tools/layout_hooks.tcl``), to 5 ps.

====  =========================================  =====  =====  ===========  ============  ==========
No    Change                                     Patch  Round  Round's      Flow setup,   M7 setup
                                                               worst after  hold (final)
====  =========================================  =====  =====  ===========  ============  ==========
x4    R29's patch stage (repair to 60 ps on      886    10     +7.4 ps      +31.2, +7.9   +14.6 PASS
      placement estimates)
x3    patch stage's repair to 0 ps               872    13     -5.3 ps      +14.6, --     -17.9 FAIL
x5    no repair in the patch stage               782    36     -93.3 ps     -31.5, +8.0   --
x6    patch stage's ``repair_design`` only       804    19     -33.9 ps     -12.2, +7.9   --
x7    patch stage's few-cell steps at 0 ps       782    36     -93.3 ps     -31.5, +8.0   --
====  =========================================  =====  =====  ===========  ============  ==========

In x5 and x7 the worst paths ran from the answer select registers, each
driving some 50 new loads from a flip-flop of the smallest size, and from
the reset tree into the new registers; in x6 the ends left were the two
moved ``scan_out`` links and paths from ``u_config.age_limit`` into the
fingerprint SRAMs, whose nets the new compares load. On x6's ``10_swap``
(probes, margin 5 ps): the few-cell steps and then OpenROAD's sequence
``sizeup,swap,buffer`` reached +6.6 ps with 6 buffers and 46 resized
cells; the sequence alone +9.6 ps with 222 buffers; the default moves
+5.1 ps with 260 buffers. The round takes the pair
(``tools/layout_hooks.tcl``).

4. The drop compare as one gate
===============================

The four bank lanes' drop compares were 54 copied cells each. A search
over the simulated values of the 1.2 netlist found, for each lane, four or
five placed nets that are 1 wherever the drop is and whose AND equals it
on all 16,384 simulated words (``--and-of-placed`` in
``scripts/eco_cones.py``). The patch fell from 684 to 495 logic cells.

====  =========================================  =====  =====  ============  ==========
No    Patch stage, round                         Patch  Round  Flow setup,   M7 setup
                                                               hold
====  =========================================  =====  =====  ============  ==========
y1    ``repair_design``; pair to 5 ps            614    14     +21.0, +7.9   +1.0 PASS
y2    few-cell steps at 0 ps; pair to 5 ps       593    263    +37.8, +7.7   --
y3    R29's repair to 60 ps; pair to 5 ps        645    10     +22.2, +7.7   -4.3 FAIL
====  =========================================  =====  =====  ============  ==========

y1 left the M7 aggressor check only 1.0 ps, on the ``scan_out[5]`` link. With y1's form
on 8 threads, a round margin of 15 ps added 452 cells: the sequence's
buffers took over once sizing could not reach 15 ps. Probes on that
``10_swap`` gave, for round margins of 5, 8, 10 and 12 ps, 6 buffers and
49, 55, 56 and 57 resized cells, ending at +5.9, +8.5, +11.0 and
+12.2 ps. The round's margin is 10 ps.

That layout (8 threads, margin 10) had 628 cells added, +25.2 ps of setup
and +7.9 ps of hold in the flow, and +4.3 ps at the M7 aggressor check,
but its own equivalence check ended undecided after 346 s, as R26's had
where a patch was wrong. A simulation of 131,072 other words (seed 7)
found lane 1's AND different from the drop in 3 words, and lanes 0, 2 and
3 equal. From then on Z3 must prove each AND equal to the input for every
value of the registers, inputs and macro outputs, or the cone is copied.
It proved lanes 0, 2 and 3 and refuted lane 1, whose 54 cells are copied
(548 logic cells). ``make test-eco2-and-proof`` is the proof's failing
case: every AND taken without its last term is refuted. R32 is the layout
with the proved gates.

5. What was not run
===================

No trial was signed off; each was judged by the flow's timing, its cell
count and, where named, the M7 aggressor check. Lane 1's AND was not
searched again with the refuting values, so its cone stays copied.
