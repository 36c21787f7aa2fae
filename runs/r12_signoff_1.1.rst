..
   ===========================================================================
   r12_signoff_1.1.rst   Recorded sign-off of release 1.1
   ===========================================================================

=====================================
R12: recorded sign-off of release 1.1
=====================================

1. What was run
===============

At commit ``ca3b458``, on the 1.0 database that ``make eco`` rebuilt
(netlist, abstract, models and latency report equal to R09's by SHA-256),
``make eco1-layout``, ``make eco1-views`` and ``make eco1-checks`` built
the ECO and ran the project's own checks on it, and ``signoff run
signoff/flt_eco1.toml --record`` judged it and wrote the figures of
``flt_eco1`` into ``runs/signoff.csv``. The command's verdict lines are in
``runs/r12/signoff_summary.txt``, the own checks' lines in
``runs/r12/own_checks.txt`` and the manifest of the 1.1 views in
``runs/r12/views_manifest.txt``.

2. Result
=========

The command ended with::

    SIGNOFF FAIL flt_eco1 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Every check but ``faults`` passed, ``frozen`` with the six exceptions of
``signoff/flt_eco1.toml`` and ``goals`` with all nine goals met. The fault
run did not start: during the run, ``signoff/pending`` was added to the
working tree beside the existing ``tb/pending``, the copy that the fault
check takes saw both, and the command refuses two lists of open items.
``tb/pending``, which was empty, was removed in commit ``2da305c``, and
The fault was seen failing the hot-bank run by hand (260 hit entries aged
out), and in R13 the ``faults`` check passed, the hot-bank run failing on
the undone hold.

The main figures are listed below beside R08, the recorded sign-off of
release 1.0.

======================================  ==============  ==============
Figure                                  R08 (1.0)       R12 (1.1)
======================================  ==============  ==============
setup slack at SS                       +48.9 ps        +9.6 ps
hold slack at FF                        +6.9 ps         +6.2 ps
port skew at FF                         18.5 ps         18.4 ps
placed cells                            51,676          52,028
registers                               11,694          11,754
cell area                               8,431 um2       8,480 um2
power                                   142.2 mW        142.3 mW
IR drop                                 1.43 %          1.43 %
mutants caught, all and control         29/30, 19/20    29/30, 19/20
coverage, lines and branches            99.5, 98.5 %    99.5, 98.7 %
cells added, removed, resized, moved    --              357, 5, 1, 1
hot-bank run, dropped and aged out      --              260, 0
======================================  ==============  ==============

The project's own checks on the layout of 1.1 passed but the M7 aggressor
check: the equivalence check proved the ECO's netlist equal to the
patched RTL, all 16 scan chains shifted, the latency report gave 12 cycles
in all 19 rows, the layout targets and port skew passed, and the views
check passed at every corner. The M7 aggressor check failed with -16.4 ps
of setup at SS (-13.9 ps with the tracks empty), on the hold count of bank
3. Its worst path has eleven cells and a capture clock about 48 ps early
against its launch, and the check's extraction reads about 13% more
capacitance than sign-off's, which passes the same path at +9.6 ps. The
miss stands in ``signoff/pending``.

3. Setup
========

Setup fell from +48.9 to +9.6 ps at SS, and the worst ends are all in the
hold count that the ECO adds. The 1.0 paths keep their slack, since no 1.0
cell was resized or moved but one hold buffer.
