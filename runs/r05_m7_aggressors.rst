..
   ===========================================================================
   r05_m7_aggressors.rst   Timing against the top level's M7 wires
   ===========================================================================

================================================
R05: timing against the top level's M7 wires
================================================

1. What was run
===============

``make m7-aggressors`` extracts the final layout twice, once as built and
once with a minimum-width wire on every reserved M7 track, and times it
with each coupling to those wires doubled at SS (switching against the
block) and dropped at FF (switching with it). It ran on R04's layout, and
then on a layout built from the same commit with signals and clocks kept
to M2 to M6 (``signal_layers`` and ``clock_layers`` in
``flow/settings.tcl``), which was also judged with ``signoff run
--only slack,electrical,clocks,routing``.

2. Result
=========

The figures are listed below.

==================================  ==========  ========
Figure                              R04, M2-M7  M2-M6
==================================  ==========  ========
setup at SS, reserved tracks empty  +20.9 ps    +4.6 ps
setup at SS, aggressors switching   -146.6 ps   +10.4 ps
hold at FF, aggressors switching    +10.9 ps    +7.8 ps
block nets coupled to an aggressor  24,916      23,436
sign-off setup, func SS             +28.8 ps    +12.6 ps
sign-off hold, func FF              +13.6 ps    +1.9 ps
placed cells                        48,990      50,235
router violations                   0           0
==================================  ==========  ========

The aggressor rows come from the check's own extraction, and the sign-off
rows from the sign-off command (R04's full run, and the M2-M6 layout's run
of slack, electrical, clocks and routing). With M7 in use, 94 endpoints
failed, the worst from ``u_resolve.way_match8[0]`` to
``u_resolve.action9[5]``, on long spine nets whose M7 segments each run
beside a reserved track. Every free M7 track lies next to a reserved one,
so no routing rule on M7 alone can keep a block wire away from the top
level's buses. Without M7, the remaining coupling is between the block's
M6 wires and the top's M7 wires above them, and setup stays positive.

3. Decision
===========

Signals and clocks are routed on M2 to M6. The layout loses 16 ps of
setup slack at sign-off and about 1,200 cells of repair, and keeps positive
setup and hold with the top level's buses switching over it. Global
routing still ends without overflow against the real capacity.
