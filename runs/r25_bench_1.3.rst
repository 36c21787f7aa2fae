..
   ===========================================================================
   r25_bench_1.3.rst   Bench and models of release 1.3
   ===========================================================================

========================================
R25: bench and models of release 1.3
========================================

1. What was run
===============

The testbench of 1.3 (``eco/eco2_tb.patch`` on top of 1.1's) was run on
the RTL of 1.2, which is 1.1's, with ``make eco2-bench-1.2``, and on the
RTL of 1.3 by the sign-off command's ``bench`` check. ``make
test-eco2-bench-1.2`` ran the first on the RTL of 1.3, where it must fail.
``make model MODEL_THREADS=4`` and ``make model-findings MODEL_THREADS=4``
ran the protocol models with the ageing rule of 1.3. The three fault
patches of ``tests/faults/`` were each applied to a scratch copy and run.

2. Result
=========

On 1.2 every run of the 1.3 bench fails, on the new registers (status 3),
after printing its figures. The lowered-limit run shows the case that 1.3
mends: 29 slots at or above the lowered limit were not deleted at their
first step, 25 of them in the held bank and 4 of the burst whose requests
were dropped. On 1.3 all twelve runs pass.

=================================================  ==========  ==========
Figure                                             1.2         1.3
=================================================  ==========  ==========
``limit_deletes``                                  36          65
``limit_late_deletes``                             29          0
``lane_full_merges``                               0           4
``hotbank_dropped``, ``hotbank_hit_aged_out``      260, 0      260, 0
=================================================  ==========  ==========

``make test-eco2-bench-1.2`` printed "eco2-bench-1.2 fails on the RTL of
1.3, as it must". Each fault patch was caught by the bench: the 1.3 rule
undone (``eco2_held_no_delete``) by ``lowerlimit`` ("age 1 at limit 1 in
a hold of limit 7, step run unheld, not deleted at its step"), the drop
counter stopped by ``reset``, ``refreshlane``, ``hotbank`` and
``lowerlimit`` ("refresh drops read 0, expected 4 to 4"), and 1.1's hold
undone by ``refreshlane``, ``hotbank``, ``lanemerge`` and ``lowerlimit``.

All five models passed (``doc/model.rst`` section 5). The held run, with
the first form of the held step, had given the trace of section 5.2,
which changed the rule before the RTL patch landed.

3. Not run
==========

The counters' wrap and two drops in one cycle cannot be made at the ports
and were not tested. The bench runs on the RTL of 1.2 were made with the
simulator only, not in Verilator.
