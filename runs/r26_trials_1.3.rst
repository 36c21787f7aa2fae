..
   ===========================================================================
   r26_trials_1.3.rst   Forms of the 1.3 patch and their size
   ===========================================================================

==============================================
R26 to R28: forms of the 1.3 patch and trials
==============================================

1. What was run
===============

Each form of the RTL was synthesized and taken through the cone search
(``scripts/eco_cones.py``) against the final netlist of 1.2. Forms that
looked small enough were taken on through the ECO stages of 1.1 on the
1.2 database (``make eco2``, 8 threads), and R26 through a recorded
sign-off run (``signoff run signoff/flt_eco2.toml --record``). The target
is ``cells_added`` of at most 800 (``signoff/flt_eco2.toml``).

2. Forms and their size
=======================

The first form had a held step write a word of its own, with the deleted
slots cleared and every other slot at its age. The bank write data then
differed from 1.2's whenever a bank was held, so the patch rebuilt the
write data of all four fingerprint banks (256 inputs). Each later form is
the one before with the change named. Cone cells are the search's logic
cells before placement, and cells added those that the sign-off command
counts in the final layout.

==  =====================================================  ======  ==========  =============  ==================
No  Form                                                   Cone    Registers   Cells added    Setup / hold (flow)
==  =====================================================  ======  ==========  =============  ==================
1   held step writes its own word, counters in the read    1,851   81          --             --
2   a step made unheld writes the word of 1.2              1,307   89          --             --
3   new registers read beside 1.2's read, one increment,   639     89          838            +30.9 / +7.8 ps
    selects at edge 10
4   compares registered at the read only, repair margin    633     89          853 at patch   --
    20 ps
5   copies of the hold flags and overruns registered       651     94          921 at patch   --
6   form 4 at the repair margin of 60 ps                   633     89          840            +26.5 / +7.7 ps
7   a drop register for each lane, hold flags captured     629     96          806            +30.9 / +7.7 ps
    at edge 10 (R26)
8   form 7 at a repair margin of 40 ps                     629     96          895 at patch   --
==  =====================================================  ======  ==========  =============  ==================

The patch stage's setup repair on placement estimates added 81 to 176
cells. Its count does not fall with the margin: at 40 ps it rebuilt logic
and added 170 cells against 83 at 60 ps. In form 7 the new cells are the
drop compare of the five lanes (208 cells, which the 1.2 netlist holds only
inside each lane's push), the two counters (184 cells and 64 registers),
the result stage's data select and the scanner's hold gate (163 cells,
built beside the nets of 1.2 that they replace), the scanner's compares and
hold limits (50 cells and 20 registers), and 81 repair buffers.

3. R26: the recorded sign-off of form 7
=======================================

The run passed every check that it reached before it was stopped (lock,
design, bench, coverage, structure, crossings, frozen, placement, grid,
macros, electrical, parasitics, slack at +31.4 ps of setup, corners, lvs,
clocks, sdc, constrained, exceptions, power) but one: ``equiv`` found 64
registers whose next states differ from the synthesized netlist, the bits
of the two new counters. The search's simulation hits a ``CLEAR`` of one
index about once in 30,000 words, so a decode of the counters' clear in
1.2 (indexes below 12) had passed for the new counters' clear. The patch
then cleared counters 12 and 13 on the wrong ``CLEAR``. The own
equivalence check of the same layout had ended undecided after its 360 s
budget. From then on the search holds each new ``READ`` and ``CLEAR`` in a
share of its words (``flow/eco2/patch_force.txt``).

4. R27: removing the patch's buffers again
==========================================

On the final extraction of form 7, 61 of the 82 buffers of the patch
stage's repair sat on paths with over 150 ps of setup slack at SS. A stage
between the patch and the threshold swap removed every such buffer with
over 40 ps of hold slack (39 of them), routed their nets again, and left
the rest to the repair rounds. Some of these buffers had parted the new
loads from nets of 1.2: the reset tree's net from ``u_reset_tree.rst[1]``
then had 616 ps of slew and missed setup by 218.7 ps. The first repair
round put 12 cells back, for 779 cells added, but left -0.5 ps of setup
at SS. Taking only buffers in series on nets of up to 8 loads and 40 um
left 2 to remove. The stage was dropped.

5. R28: the whole patch
=======================

With the forced words and the chains cut again to equal lengths, the first
layout's worst path ran from ``u_update.u_main.op[109]`` through
``rebuffer23436``, a setup repair buffer of 1.2 that drove chain 5's tail
to ``scan_out[5]`` and also the functional loads of that chain's last flop
(``stash_key[67]``). The cut had moved that buffer to the new last flop.
The path report showed it before any sign-off run: the cut now moves only
the part of the tail that carries nothing else. The second layout had
+3.2 ps of setup at SS (flow), on the path from the stash lane's drop
register through the OR of the lanes and counter 12's carry chain, and 819
cells added. The counters then took their inputs through a register of
their own (plan 11.2). In the third layout the chains cut into equal
lengths left chain 6's new last flop far from its tail: the path from
``u_update.u_queue.g_entry[7].stored[43]`` to ``scan_out[6]`` missed its
budget by 65.2 ps before the repair rounds. Each cut then moves only as
far as the lengths need.
