..
   ===========================================================================
   r08_signoff.rst   Recorded sign-off with the refresh lanes
   ===========================================================================

==============================================
R08: recorded sign-off with the refresh lanes
==============================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``690ea0e`` with 8 threads. That is the whole flow from synthesis to the
second ECO round, the merged GDS, the hand-off views with their manifest,
the project's own checks on the final layout (``9_eco``), the views check,
the cell classes, the four-state reset check, the M7 aggressor check,
``signoff run signoff/flt.toml --record`` with every check in both modes,
and the worst-path record. It took 32 minutes. The design differs from
R06 in the refresh lanes (``doc/design_review.rst`` F-1), the flow's
timing on the sign-off extraction with two ECO rounds, the LVT clock tree
and the hold margins (``runs/r07_closure.rst``).

The files in ``runs/r08/`` are excerpts of that run. They are listed
below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``signoff_summary.txt``    the sign-off command's verdict lines, by check
``worst_paths.txt``        the three worst setup paths at SS, the three worst
                           hold paths at FF, the worst shift path, and the
                           setup ends within 30 ps of the worst by class
``cell_classes.txt``       placed cells by class
``correlation.txt``        sign-off's ten worst setup and hold ends in the
                           flow's analysis
``latency_report.txt``     latency by key bank, stash, miss and answer on the
                           final netlist
``views_manifest.txt``     the hand-off views with their checksums
``views_report.txt``       the views check
=========================  ====================================================

2. Result
=========

The command ended with::

    SIGNOFF PASS flt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed. ``record`` was not compared, since
this run wrote ``runs/signoff.csv``. The main figures are listed below with
those of R06.

=====================================  ===================  ===================
Figure                                 R06                  R08
=====================================  ===================  ===================
setup slack, func SS                   +12.6 ps             +48.9 ps
hold slack, func and shift FF          +1.9 ps              +6.9 ps
hold slack, func SS                    +28.0 ps             +31.6 ps
port registers from the mean           18.1 ps              18.5 ps (FF)
mean clock arrival at SS               349 ps               259.1 ps
clock slew at TT                       28.6 ps              33.8 ps
synthesized cells                      34,275               39,800
placed cells                           50,235               51,676
cell area                              7,960 um2            8,431 um2
utilization                            55.2 %               55.9 %
SLVT share                             3.2 %                7.3 %
power (workload, TT)                   140.2 mW             142.2 mW
static IR drop                         1.34 %               1.43 % (VSS)
router violations                      0                    0
wire length                            718,769 um           734,910 um
timed endpoints                        47,444               52,268
lookup rate, miss share                595.2 M/s, 12.5 %    595.2 M/s, 12.5 %
learn drops, queue peak                0, 1                 0, 1
refresh requests dropped at line rate  --                   0 of 4,040
lookup latency, every row              12 cycles            12 cycles
coverage, lines and branches           99.1 %, 97.8 %       99.5 %, 98.5 %
mutants caught                         26/30, 19/20         29/30, 19/20
M7 aggressors, setup SS and hold FF    +10.4 ps, +7.8 ps    +29.6 ps, +4.2 ps
=====================================  ===================  ===================

3. Notes
========

The flow's analysis agreed with sign-off. It read +46.1 ps of setup and
+6.3 ps of hold on the final layout, and ``make correlation`` put sign-off's
ten worst hold ends within 0.1 ps of the flow's and its ten worst setup
ends 0.1 to 6.6 ps lower in the flow (``runs/r08/correlation.txt``). The
largest setup differences are on ``u_event_fifo.head``, whose paths start
at ``evt_ready``.

The worst paths are in ``runs/r08/worst_paths.txt``. 163 setup ends lie
within 30 ps of the worst at SS, in three classes. What limits each, and
what would be tried next, is listed below.

=====================  ====  ==========  ====================================  ====================================
Class                  Ends  Worst (ps)  Limit                                 Next
=====================  ====  ==========  ====================================  ====================================
ports                  103   +53.9       the ``evt_ready`` budget of 462 ps,   a buffer tree for ``evt_ready``
                                         then its fan-out to the event FIFO    placed along the north edge
other                  58    +48.9       18 stages from the scanner's bucket   the write word of a fingerprint
                                         position to a fingerprint bank's      bank from a register one cycle
                                         write data, with the capture clock    earlier, which needs an RTL change
                                         23 ps before the launch clock
update engine          2     +70.3       the queue's pending flag behind the   none needed at this margin
                                         resolver's key compare
=====================  ====  ==========  ====================================  ====================================

The hash's seed additions (19 stages of full adders, +49.6 ps) are the
worst path of the ``other`` class after the fingerprint write data. The
worst hold ends are scan links at +6.9 ps, the ECO's margin of 6 ps on the
flow's reading, with the capture clock 27 to 30 ps after the launch
clock. The worst shift path, from ``scan_in`` at the 4 ns shift clock, has
+1,682.8 ps. The M7 aggressor check reads hold 2.7 ps lower than with
the tracks empty. It uses the layout tool's extraction, which reads
about 13% more capacitance than sign-off's, so its figures are lower than
sign-off's on both setup and hold.

The placed count is 51,676, 3% over the 50,000 of the requirements, with
39,201 synthesized cells, 5,286 hold buffers and 875 clock buffers
(``runs/r08/cell_classes.txt``, ``doc/plan.rst`` section 7).

4. What was not run
===================

The protocol models were not run on the refresh lanes. The record check
was not compared in this run. Run R09 compares it
(``runs/r09_release.rst``).
