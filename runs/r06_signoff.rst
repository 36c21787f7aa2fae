..
   ===========================================================================
   r06_signoff.rst   Full sign-off of the frozen design
   ===========================================================================

=================================================
R06: full sign-off of the frozen design (dcc9fd3)
=================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``dcc9fd3``: the whole flow from synthesis to the ECO stage's layout with
signals and clocks on M2 to M6, the merged GDS with the SRAM cells as
outlines, the hand-off views, the project's own checks on the final
layout (``9_eco``), the four-state reset check, the M7 aggressor check,
and ``signoff run signoff/flt.toml --record`` with every check in both
modes. It took 31 minutes, 22 of them in the sign-off command.
``runs/signoff.csv`` holds the 20 figures that run recorded, and
``runs/r06/signoff_summary.txt`` the command's verdict lines, sorted by
check. ``runs/r06/latency_report.txt`` was written by ``make
latency-report`` from the gate-level workload run on the final netlist,
and ``runs/layout.png`` is ``flow/picture.tcl`` on the final DEF, reduced
to 600 pixels with ImageMagick.

2. Result
=========

The command ended with::

    SIGNOFF PASS flt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed. The main figures are listed below.

=====================================  ===================
Figure                                 R06
=====================================  ===================
setup slack, func SS                   +12.6 ps
hold slack, func and shift FF          +1.9 ps
hold slack, func SS                    +28.0 ps
setup slack, shift SS (4 ns)           +1,684.8 ps
port register skew (sign-off)          18.1 ps
clock skew                             37.8 ps
clock latency at SS                    349 ps
clock slew at TT                       28.6 ps
placed cells                           50,235
cell area                              7,960 um2
utilization                            55.2 %
power (workload, TT)                   140.2 mW, 122.8 of it macros
static IR drop                         1.34 % (9.35 mV)
router violations                      0
global routing overflow                0 (140 tracks over adjusted)
wire length                            718,769 um, none on M7
lookup rate                            595.2 M lookups/s
miss share                             12.5 %
learn drops, queue peak                0, 1
engine busy                            69.7 %
lookup latency, every row              12 cycles
coverage                               99.1 % lines, 97.8 % branches
mutants caught                         26 of 30, 19 of 20 control
SLVT share                             3.2 %
M7 aggressors, setup SS and hold FF    +10.4 ps, +7.8 ps
port registers, own check              20.2 ps, insertion 382.5 ps
=====================================  ===================

3. Notes
========

Hold at FF has 1.9 ps of margin at sign-off, against 15 ps in the flow's
own analysis, because sign-off extracts afresh and derates the macros by
10%. The design is signed off at this margin. The record was written by
this run, so ``record`` was not compared here. A later run without
``--record`` compares against it.
