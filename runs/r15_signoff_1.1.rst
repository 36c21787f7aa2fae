..
   ===========================================================================
   r15_signoff_1.1.rst   Sign-off of release 1.1 with the M7 check met
   ===========================================================================

=======================================================
R15 and R16: sign-off of release 1.1 with M7 check met
=======================================================

1. What was run
===============

At commit ``fe02164`` (each bank's new registers on one leaf clock, and the
threshold swap stage, ``runs/r14_m7_closure.rst``), on the 1.0 database of
R12's build folder, ``make eco1`` rebuilt the ECO from its patch stage and
wrote the views of 1.1, and ``make eco1-checks`` ran the project's own
checks on the final layout. Its 10_eco.def equals trial B's of R14 byte for
byte.

* R15: ``signoff run signoff/flt_eco1.toml --record`` on that build wrote
  the figures of ``flt_eco1`` into ``runs/signoff.csv``.
* R16: after the ``[frozen]`` exceptions were corrected (commit
  ``0951c28``, which also commits R15's figures), ``signoff run
  signoff/flt_eco1.toml`` judged the same build again with the record
  compared.

The verdict lines are in ``runs/r15/signoff_record.txt`` (R15) and
``runs/r15/signoff_compare.txt`` (R16), the own checks' result lines in
``runs/r15/own_checks.txt`` and the manifest of the 1.1 views in
``runs/r15/views_manifest.txt``.

2. Result
=========

R15 ended in ``SIGNOFF FAIL`` on ``frozen`` alone: its exception list still
named R12's moved hold buffer, then named both buffers that the second
repair round upsizes, and the check refuses an exception that matches no
change, since ``hold14324`` is upsized in place and only ``hold14851``
moves (0.108 um west). Every other check passed, and the record was
written. With the list corrected, R16 ended with::

    SIGNOFF PASS flt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``record`` compared 40 of 40 figures, ``frozen`` passed with six
exceptions, ``goals`` with all nine goals met, and ``faults`` with the
undone hold caught by the hot-bank run.

======================================  ==============  ==============
Figure                                  R12 (1.1)       R15, R16 (1.1)
======================================  ==============  ==============
setup slack at SS                       +9.6 ps         +45.6 ps
hold slack at FF                        +6.2 ps         +6.0 ps
port skew at FF                         18.4 ps         18.3 ps
placed cells                            52,028          52,029
registers                               11,754          11,754
cell area                               8,480 um2       8,480 um2
power                                   142.3 mW        142.4 mW
IR drop                                 1.43 %          1.43 %
mutants caught, all and control         29/30, 19/20    29/30, 19/20
coverage, lines and branches            99.5, 98.7 %    99.5, 98.7 %
cells added, removed, resized, moved    357, 5, 1, 1    358, 5, 2, 1
hot-bank run, dropped and aged out      260, 0          260, 0
======================================  ==============  ==============

Every own check on the layout passed: the equivalence check proved the
ECO's netlist equal to the patched RTL, all 16 scan chains shifted, the
latency report gave 12 cycles in all 19 rows, the layout targets (SLVT
7.2 %, utilization 56.0 %, no shape on a reserved M7 track), port skew
(12.7 ps in the project's own measure) and the views check passed, and
the cell classes summed to the 52,029 placed cells. The M7 aggressor
check passed with +27.2 ps of setup at SS with the aggressors (+30.5 ps
with the tracks empty) and +3.8 ps of hold at FF (+6.9 ps empty), where
R12 failed with -16.4 ps. Its worst setup path is now one of 1.0, from
``u_main.state`` into an SRAM.

3. Setup
========

Setup rose from +9.6 to +45.6 ps at SS: the hold counts no longer bind.
The worst path is again R08's worst of 1.0, from ``u_scanner.position[5]``
into the write data of an SRAM, with only cells of 1.0 on it. It reads
3.3 ps less than in R08 (+48.9 ps), with launch and capture clocks within
0.3 ps of R08's. Compared stage by stage with the 1.0 sign-off of R17,
three of its nets carry more capacitance with the same pins: ``net32``
(+1.9 fF) and ``_17388_`` (+0.3 fF) keep their wires, so new wires near
them couple to them, and ``_17604_`` (+1.0 fF) was rewired by the ECO's
detailed routing, in the patch stage and again in the first repair round,
although none of its pins changed. The threshold
swap moved 35 cells of the patch from RVT to LVT; the SLVT share stays at
7.2 %.
