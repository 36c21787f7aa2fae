..
   ===========================================================================
   r11_eco1_trials.rst   Trials of the release 1.1 ECO
   ===========================================================================

=================================
R11: trials of the release 1.1 ECO
=================================

1. What was run
===============

Each trial synthesized a form of the 1.1 RTL, computed the patch against
the rebuilt 1.0 database (``build/pnr/9_eco``, equal to R09's by the
SHA-256 of its netlist, abstract, models and latency report) with
``scripts/eco_cones.py``, and in the later trials ran the patch stage
(``flow/10_patch.tcl``) and the two repair rounds. Slack is the flow's
extracted figure at SS after the patch stage, before repair, unless
stated.

2. Size of the patch
====================

The first form of the change counted every slot of a held step as
refreshed. That changes the write data of the scanner, and synthesis had
merged it with the bank write multiplexers, so no net of the placed
netlist matched the new logic short of the 256 SRAM data pins. The patch
copied their whole cones. Moving the change into the lanes' refresh query
did not help, because the same multiplexers lie behind it. A held step
that writes nothing changes only the write enable and the scanner's state,
and the patch shrank to the hold counts and the compare of the drop, which
copied the lanes' merge logic. Holding on any request that finds the lane
full, merged or not, removed that.

====================================================  =========  =========
Form of the change                                    Cells      Registers
====================================================  =========  =========
held step sets every slot to age 0 (scanner)          1,357      36
held step sets every slot to age 0 (lane query)       1,266      36
held step writes nothing, hold on a dropped request   762        48
held step writes nothing, hold on an overrun          251        48
as above, overrun and writes registered, count flag   284        60
====================================================  =========  =========

The last form is the one released. Substitution at two placed nets (17
cells) mends four of the six changed ends, the fourth SRAM write enables
and the scanner's state, and the rest are the count logic and the copied
cone of the scanner's ``advance`` register. The script simulates the whole
patch once more and stops if any end still differs.

3. Sign-off of the first layout
===============================

The first routed patch (251 cells) passed ``equiv``, ``rtl``, ``slack``
and ``lvs`` in a trial sign-off, and failed ``parasitics`` on 164 nets.
The new registers had been created with bare brackets in their names
(``hold_steps[34]``), while the database escapes them, so the sign-off's
timing could not find their pins in the SPEF. The patch stage now escapes
them. The same trial found the ``[frozen]`` start unreadable by the
sign-off's layout tool as a database of a newer schema, so the start is
given as DEF, and the fault patch was out of date.

4. Timing and routing
=====================

The remaining trials changed how the new registers are clocked and where
the new cells are placed.

=====================================================  ==========  ==========  =======================
Trial                                                  Setup (ps)  Overflow    Detailed route
=====================================================  ==========  ==========  =======================
nearest flop's leaf, new cells at their centres        +3.1        --          clean
latest leaf of the 12 nearest, on placement estimate   -36.0       --          clean
median leaf of the 8 nearest, on routed parasitics     --          982         stopped at 149 DRCs
median leaf of the 3 nearest                           --          928         stopped
nearest leaf only, same cells                          --          940         stopped
new cells spread on a spiral of 2 um                   -541        212         clean
spiral of 1.5 um in connection order                   -476        597         clean
global placement of the new cells, others locked       -24.0       449         clean
=====================================================  ==========  ==========  =======================

The first three rows had the earlier RTL with the hold count on the
critical path. Capture registers of the patch were up to 42 ps early
against their launches, because the leaves near the scanner spread by
about 50 ps and their early arrival loses the 5% derate below the common
part of the tree. The count logic was then moved off that path in the RTL
(registered overrun and writes, a flag for a count that is not zero), and
each new register takes, of the three nearest flops on its clock root, the
leaf whose routed arrival is nearest the median.

With the final RTL, the 344 new cells gathered at the centres of what they
connect to. Legalized there, they moved 120 cells 12 rows away and the
global route overflowed by 928 tracks whatever the clocking. Spreading
them by hand fixed the routing but stretched the count chains over 14 fF
nets. Global placement of the new cells alone, with every other cell
locked, kept both: the router finished clean, and the worst path was a
1.0 path from the reset tree to a lane, slowed by the new loads on its
net.

The last trials repaired the new logic for setup inside the patch stage,
on placement estimates, with every unchanged cell and net set untouched.

=====================================================  ==========  ==================
Trial (final RTL, global placement of the new cells)   Setup (ps)  M7 aggressors (ps)
=====================================================  ==========  ==================
median leaf of 3, no repair in the patch stage         +14.9       -9.1
median leaf of 3, repair to 30 ps                      +12.4       --
median leaf of 3, repair to 60 ps                      +15.1       -8.2
new registers fill shared leaves, 16 a leaf            --          --
two new leaf buffers on one parent                     +1.3        --
=====================================================  ==========  ==================

Setup is the flow's figure after both repair rounds. The worst path is the
count of bank 3 (``hold_steps[37]`` to ``hold_steps[46]``), a chain of
eleven small cells whose capture clock is about 48 ps early against its
launch at SS. Shared leaves did not keep a count's registers together,
and new leaf buffers added their own delay and lost 14 ps. The M7
aggressor check reads the path about 20 ps slower than the flow, on the
layout tool's extraction, and fails by 8.2 ps. The variant with repair to
60 ps is the one released (``flow/10_patch.tcl``), and the miss stands in
``signoff/pending`` and the README's known limits.
