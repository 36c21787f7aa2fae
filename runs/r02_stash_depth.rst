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
