..
   ===========================================================================
   r22_layout_1.2.rst   Layout and sign-off of release 1.2
   ===========================================================================

===============================================
R22 and R23: layout and sign-off of release 1.2
===============================================

1. What was run
===============

At commit ``a7339b0``, ``make area-layout`` built the 1.2 layout with 8
threads (the placement and clock tree stages of ``flow/area/``, with the
``scan_in`` input buffers kept at the heads of the restitched chains),
``make area-views`` wrote its views and ``make area-checks`` ran every own
check on it.

* R22: ``signoff run signoff/flt_area.toml --record`` on that build wrote
  the figures of ``flt_area`` into ``runs/signoff.csv`` (commit
  ``3a21191``).
* R23: with the placed cells added as a goal (commit ``0c21d9b``),
  ``signoff run signoff/flt_area.toml --release`` judged the same build
  again under the release bars, with the record compared.

The verdict lines are in ``runs/r22/signoff_record.txt`` (R22) and
``runs/r22/signoff_compare.txt`` (R23), the own checks' result lines in
``runs/r22/own_checks.txt``, and the cells by class, the power split, the
chain report and the views manifest beside them.

2. Result
=========

R22 ended with::

    SIGNOFF PASS flt_area: 30 passed; not applicable: antenna, rebuilt, levels, record

and R23, under the release bars with the record compared, ended with::

    SIGNOFF PASS flt_area: 31 passed; not applicable: antenna, rebuilt, levels

``record`` compared 40 of 40 figures, ``frozen`` passed with the ports,
pins, pin order and outline of 1.1's final layout, ``goals`` with all ten
goals met (the placed cells, the power below 1.1's and the hot-bank run
among them), and ``faults`` with the undone ageing hold caught by the
hot-bank run.

=======================================  ==============  ==============  ==============
Figure                                   1.1 (R15)       Baseline (R19)  1.2 (R22)
=======================================  ==============  ==============  ==============
placed cells                             52,029          53,627          48,486
cells on scan links                      about 3,855     4,200           19
setup repair buffers                     4,821 (R08)     4,767           2,534
cell area                                8,480 um2       --              8,249 um2
wire length                              738,512 um      --              724,426 um
setup slack at SS                        +45.6 ps        +52.2 ps        +39.0 ps
hold slack at FF                         +6.0 ps         +6.2 ps         +7.7 ps
port registers from mean clock           18.3 ps         --              19.4 ps
``power_mw``                             142.35          142.72          142.17
clock network power                      --              5.96 mW         5.64 mW
SLVT share                               7.2 %           5.3 %           5.9 %
M7 aggressors, setup and hold            +27.2, +3.8 ps  --              +19.5, +9.6 ps
=======================================  ==============  ==============  ==============

Every own check passed on the R22 layout: equivalence with the patched
RTL, scan shift through all 16 chains (the trace found all 11,754 scan
flops on a chain), the latency report (12 cycles in all 19 rows), the
layout targets, port skew (24.5 ps of 30), the floorplan check, the views
check at all three corners, the cell classes with their limits and the M7
aggressor check. The power falls by 0.55 mW from the baseline, of which
0.40 mW is the clock tree (943 buffers against 1,172) and 1.29 mW the
setup repair and hold buffers, against 0.91 mW more in slew repair buffers
and 0.15 mW more in other logic (``runs/r22/power_split.txt``).

3. Failed and stopped runs
==========================

A first record run on R20's layout asked for ``--record`` and
``--release`` at once, and the command refused it with ``SIGNOFF ERROR``
(a record is written in a run of its own). The record run that followed
on R20's layout was stopped after its first checks, when the review's
findings (``doc/design_review.rst`` A-7) changed the stitching. A compare
run on R22's layout was stopped after its first checks to add the placed
cells as a goal, and R23 ran in its place.

4. Not run
==========

No timed simulation checks the scan order against ``views/scan_order.txt``,
and no sign-off mode times ``scan_en`` itself (``doc/design_review.rst``
A-5 and A-6).
