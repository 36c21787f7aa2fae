..
   ===========================================================================
   r14_m7_closure.rst   Trials that closed the M7 aggressor check of 1.1
   ===========================================================================

=================================================
R14: trials that closed the M7 aggressor check
=================================================

1. The miss
===========

In R12 the M7 aggressor check (``make eco1-checks``) read -16.4 ps of setup
at SS on release 1.1, with a wire switching on every reserved M7 track, and
-13.9 ps with the tracks empty. The flow's extracted timing read +9.6 ps on
the same path, and sign-off passed. The path runs from bit 37 to bit 47 of
the hold count, that is within the count of bank 3, through eleven cells of
the patch, all RVT and of the smallest sizes. Two causes were read from its
report and from the layout of R12:

* Clock. The patch stage clocked each new register from the leaf of one of
  its three nearest flops, so the twelve bits of bank 3's count sat on
  three leaves. Bit 37 launched at 288.6 ps and bit 47 captured at 239.6
  ps, so 49 ps of the period went to skew (21.9 ps came back as
  reconvergence pessimism).
* Sizing. The patch stage repairs the new logic to a 60 ps margin on
  placement estimates. Those read this path at +87.2 ps, against +9.6 ps
  on the routed extraction, so it saw nothing to repair on it. The repair
  also goes by the worst end of the design, which was an unchanged path
  (-30 ps on the estimates) that it may not touch, so it stopped before
  the ends that it could mend.

2. Trials
=========

Each trial rebuilt the ECO from its patch stage in a build folder of its
own on the same 1.0 database, with 8 threads, and ran ``make m7-aggressors``
on its final layout. In both, the new registers of a bank (its twelve count
bits and its three flags) share one leaf clock: bank 0 on
``clknet_leaf_34_clk`` (278.6 ps), bank 1 on ``clknet_leaf_111_clk``
(275.5 ps), bank 2 on ``clknet_leaf_36_clk`` (278.0 ps) and bank 3 on
``clknet_leaf_35_clk`` (280.7 ps), against a median of 278.0 ps over the
candidates.

* Trial A (uncommitted variant of ``fe02164``): the patch stage's repair
  to a margin of 120 ps, with ``set_opt_config -close_reachable 1`` so
  that it goes on past the unchanged worst end. It resized 51 cells and
  added 13 buffers.
* Trial B (commit ``fe02164``): the repair as in R12 (60 ps), then a new
  stage, ``flow/10_swap.tcl``, which reads the sign-off extraction of the
  routed patch at SS and moves the patch's cells on every path under 50 ps
  one threshold step faster, until none is left. Before the swap the worst
  path through the patch read +21.6 ps; one round moved 35 cells from RVT
  to LVT (the eleven gates and both registers of R12's worst path among
  them), and no path through the patch was left under 50 ps. A cell's flavours share one
  layout but for the implant, so no wire changed.

==========================================  ==========  ==========  ==========
Figure                                      R12         Trial A     Trial B
==========================================  ==========  ==========  ==========
M7 check, setup at SS, aggressors           -16.4 ps    +26.5 ps    +27.2 ps
M7 check, setup at SS, tracks empty         -13.9 ps    +31.4 ps    +30.5 ps
M7 check, hold at FF, aggressors            +4.1 ps     +4.1 ps     +3.8 ps
flow, setup at SS (extracted)               +9.6 ps     +41.4 ps    +40.4 ps
flow, hold at FF (extracted)                +6.2 ps     +6.1 ps     +6.1 ps
placed cells                                52,028      52,033      52,029
==========================================  ==========  ==========  ==========

In both trials the worst setup path of the check is one of 1.0 into an
SRAM (from ``u_scanner.position[5]`` in trial A and ``u_main.state`` in
trial B), so the patch's paths no longer bind. The hold figure of the
check is a port path of 1.0 (``key_data[15]``) in both.

3. Decision
===========

Trial B was kept: its swap works on the routed extraction, not on
estimates, and adds neither cells nor wires; trial A's margin stands on
the estimates' error of one run. ``make eco1`` at ``fe02164`` in the build
folder of the release gave the same 10_eco.def as trial B, byte for byte.
Its sign-off is R15 and R16 (``runs/r15_signoff_1.1.rst``).
