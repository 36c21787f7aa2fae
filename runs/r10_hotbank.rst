..
   ===========================================================================
   r10_hotbank.rst   Hot-bank run on the RTL of releases 1.0 and 1.1
   ===========================================================================

==========================================
R10: hot-bank run on releases 1.0 and 1.1
==========================================

1. What was run
===============

``test=hotbank`` is the failing case of release 1.1. Every lookup hits an
entry of fingerprint bank 0 at line rate, with age limit 1 and step
interval 16, in two bursts of 256 distinct entries with 8 learns, and then
at age limit 3 with 48 entries. It counts the dropped requests as the
requests less the refreshes written, and requires that no entry hit
between two steps of its bucket ages out at the second. The run is part of
the testbench patch ``eco/tb.patch``.

It ran in the simulator on the RTL of release 1.0 (``rtl/``) and on the
patched copy of release 1.1 (``build/eco1/src``), both with the testbench
of 1.1, at commit ``cfc4e66``::

    make BUILD=build/eco1_on10 TB_RTL_LIST=rtl/files.f \
        DESIGN_JSON=build/eco1/src/design.json \
        TB_FILES="build/eco1/src/tb/flt_model.sv build/eco1/src/tb/flt_tb.sv" \
        bench-one TEST=hotbank
    make eco1-bench

The report lines are in ``runs/r10/hotbank_1.0.txt`` and
``runs/r10/hotbank_1.1.txt``.

2. Result
=========

Release 1.0 fails, as the specification of the change states, and release 1.1
passes with as many requests dropped.

===================================================  ============  ============
Figure                                               1.0           1.1
===================================================  ============  ============
requests, limit 1                                    512           512
dropped, limit 1                                     260           260
hit entries aged out at the next step, limit 1       260           0
requests, limit 3                                    48            48
dropped, limit 3                                     16            16
hit entries aged out early, limit 3                  48            0
verdict                                              FAIL          PASS
===================================================  ============  ============

The first lines of the 1.0 failure read::

    BENCH FAIL at edge 253920: 260 entries hit between two steps aged out at the second

In 1.0 each dropped entry aged out at the first step of its bucket after
the hit and each refreshed one at the second. In 1.1 the dropped entries of
the first burst age out at the fourth step and the refreshed ones at the
fifth, since the overrun holds bank 0 for two sweeps. At limit 3 the
dropped entries age out at the fifth step after the hit, later than the
four steps that a refresh gives, and the unhit entries of the bank age
out at the fifth step after the burst, inside the bound of section 7.4.

3. Not covered
==============

No run makes a request merge into a full lane, so the hold on a merged
overrun is exercised only by the model (``doc/model.rst``). The run's
drops come in bursts, because a held bank stops ageing and its hits then
request no refresh once refreshed.
