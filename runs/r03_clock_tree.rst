..
   ===========================================================================
   r03_clock_tree.rst   Clock trunk against a balanced tree
   ===========================================================================

==============================================
R03: clock trunk against a balanced tree
==============================================

1. What was run
===============

Two clock structures were built on the same placed database of the whole
RTL, during the first layout trials: the plan's unloaded trunk from the
west pin to the middle of the spine with two arms of equal length and a
tap per tile pair and region, and the tree builder's own balanced tree
from the west pin with a skew bound of 20 ps. The trunk's script was not
kept.

2. Result
=========

The port register offsets from the mean clock arrival are listed below,
from the flow's own report at SS after the tree.

=========================  ===================
Structure                  Worst port register
=========================  ===================
Trunk and two arms         63 ps
Balanced tree, bound 20    about 20 ps
=========================  ===================

The sign-off limit is 30 ps. The trunk's paths were not analysed further
before its script was dropped.

3. Decision
===========

The balanced tree was kept. R01 confirmed it at sign-off: port registers
within 19.9 ps of the mean arrival of 350 ps at SS.
