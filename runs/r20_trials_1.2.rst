..
   ===========================================================================
   r20_trials_1.2.rst   First trial of release 1.2 and the isolating runs
   ===========================================================================

=====================================================
R20 and R21: first trial of 1.2 and isolating runs
=====================================================

1. What was run
===============

Each run laid out the RTL of release 1.1 (the copy with ``eco/*.patch``
applied) in a build folder of its own with 8 threads, through 1.0's two ECO
rounds (``9_eco``), and was judged by ``signoff run signoff/flt_area.toml
--only power`` on its layout (``-D layout=... -D netlist=...``).

* R20 (commit ``2f3e374``, ``make area-layout``): the first trial of the
  1.2 flow, with placement keeping no buffers of its trial repairs and the
  chains strung again in the order of the clock tree. Its restitch removed
  the input buffers of 13 ``scan_in`` ports with the old links.
  ``make area-checks`` ran every own check on it.
* R21a (commit ``a7339b0``): 1.0's placement (``flow/3_place.tcl``) with
  1.2's clock tree stage, that is the restitch alone, as ``make
  BUILD=build/area_leaf CTS_STAGE=flow/area/5_cts.tcl`` with the copy's
  RTL, ``CTS_SCRIPTS`` as in ``scripts/area.mk``, and ``eco``.
* R21b (commit ``a7339b0``): 1.2's placement with 1.0's clock tree stage,
  that is the chains by location, as ``make BUILD=build/area_place
  PLACE_STAGE=flow/area/3_place.tcl`` with ``PLACE_SCRIPTS`` as in
  ``scripts/area.mk``, and ``eco``.

R21a and R21b answer review finding A-4 (``doc/design_review.rst``): R20
changed placement and stitching at once.

2. Result
=========

Each change alone leaves the placed cells over 49,000, and only both
together meet it. The restitch takes the scan links' hold buffers out with
either placement, and the placement change takes about 2,500 setup repair
buffers out for about 1,200 slew repair buffers. The timing below is the
flow's extracted timing at SS and FF.

=================================  ========  ========  ========  ========
Figure                             R19       R20       R21a      R21b
=================================  ========  ========  ========  ========
placed cells                       53,627    48,219    50,586    51,910
cells on scan links                4,200     27        40        4,328
setup repair buffers               4,767     2,337     5,030     2,311
slew repair buffers                239       1,412     226       1,444
setup slack at SS (flow)           +51.5 ps  +27.7 ps  +43.5 ps  +45.6 ps
hold slack at FF (flow)            +6.1 ps   +8.8 ps   +9.1 ps   +7.0 ps
``power_mw``                       142.72    142.12    142.62    142.27
=================================  ========  ========  ========  ========

The cells' power by group is in ``runs/r20/power_split.txt``
(``scripts/power_split.py``, columns R19, R20, R21a, R21b). The clock tree
of the 1.2 placement has 943 buffers against 1,172, and takes 0.40 mW less.
The own checks of R20 all passed, with the M7 aggressor check at +16.4 ps of
setup at SS and +9.1 ps of hold at FF.

A power recovery pass of the layout tool's timing repair, which trades
spare setup slack for smaller cells, was tried by hand on R20's clock tree
database with a setup margin of 40 ps and of 0 ps. Both times it took its
changes back, having saved no area without losing slack, so the flow has
no such pass.

3. Not run
==========

No whole sign-off run judged R20, R21a or R21b, and no own check ran on
R21a or R21b.
