..
   ===========================================================================
   r02_stash_depth.rst   Stash depth from measured cell counts
   ===========================================================================

=================================================
R02: stash depth from measured cell counts
=================================================

1. What was run
===============

The RTL at commit ``46d6413`` was synthesized at stash depths 16 and 12
(``tools/synth.tcl``, flat), and taken through the whole flow to routing
at depth 9 in a separate build folder. R01 gives the routed count at depth
16 for an RTL about 1,100 synthesized cells smaller.

2. Result
=========

The counts are listed below. Placed cells leave out taps and fill.

===============================  ========  =========
Build                            Synth     Routed
===============================  ========  =========
depth 16, R01 (``eb93a5b``)      38,065    54,862
depth 16, ``46d6413``            39,137    --
depth 12, ``46d6413``            36,953    --
depth 9, ``46d6413``             --        50,725
===============================  ========  =========

Four stash entries are 2,184 synthesized cells (546 each, 136 of them
flip-flops). Between depth 16 and depth 9 the routed count falls by about
610 cells an entry, since repair and hold buffers on the stash scale with
it while the SRAM hold buffers, the clock tree and the scan enable tree do
not. The depth-9 build routed at +40.2 ps setup and +1.7 ps hold in the
flow's own extracted timing at SS.

3. Decision
===========

Depth 8 is expected at about 50,100 placed cells and depth 9 measured
50,725, so the stash depth is set to 8. The testbench's model takes the
same depth from the specification.

4. Cells by unit at RTL freeze
==============================

The frozen RTL (``c06a481``, depth 8) synthesized with the hierarchy of
every module of 50 gates or more kept (``tools/synth.tcl`` in its
``units`` mode) gives the counts below. The flat netlist that layout
reads has fewer cells (34,275), because synthesis optimizes across units
there.

===================  =======  ==========  ===========
Unit                 Cells    Flip-flops  Area (um2)
===================  =======  ==========  ===========
u_update             12,958   3,017       1,945.6
u_stash              5,207    1,108       732.2
u_resolve            2,246    962         361.1
u_event_fifo         2,056    1,038       413.9
u_counters           1,762    356         219.4
u_hash               1,713    254         265.3
u_command            1,317    578         217.0
u_config             1,266    364         186.0
u_fingerprint        1,025    340         155.2
u_ingress            746      369         124.9
8 way tiles, each    846-852  262         150.3-150.8
flt_top, reset tree  290      6           31.1
total                37,376   10,488      5,856.0
===================  =======  ==========  ===========

Compared with the plan's estimate, the update engine is more than twice
its budget (5,500 cells): its insertion queue holds 8 entries of 161 bits
with 11 key comparators for the duplicate check. The plan's estimate of
about 42,000 placed cells left out most of the hold buffering on the SRAM
inputs, which layout adds on top of these counts.
