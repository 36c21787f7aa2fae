..
   ===========================================================================
   r38_layout_1.4.rst   Recorded sign-off of the 1.4 grade
   ===========================================================================

=========================================
R38: recorded sign-off of the 1.4 grade
=========================================

1. What was run
===============

On the layout of R37 (``make speed-layout THREADS=8`` with the files of
commit ``7d80f5d``), ``make speed-release-checks`` ran the grade's views,
own checks and failing cases, and ``signoff run signoff/flt_speed.toml
--record --out build/signoff_speed`` judged it and wrote its 41 figures
into ``runs/signoff.csv``. The frozen start was 1.3's final DEF, rebuilt
from ``9839cc2`` on this machine with the SHA-256 of R32's
(``5a58358c3650347c``). ``make speed-slack-classes`` sorted the run's
endpoints by class.

2. Result
=========

Sign-off ended ``SIGNOFF PASS flt_speed`` with 30 checks passing, and
antenna, rebuilt, levels and record not applicable
(``runs/r38/signoff_record.txt``). Every own check passed
(``runs/r38/own_checks.txt``). The targets of the grade are listed below.

===================================  ===========================  ==========
Target                               Specification                R38
===================================  ===========================  ==========
setup at SS 0.63 V 100 C             at least 0 at 770 ps         +10.0 ps
hold at FF                           at least 0                   +7.9 ps
shift mode, setup and hold           at least 0 at 4 ns           +1,687 ps,
                                                                  +7.9 ps
``bench_lookup_mlps``                at least 649                 649.4
latency, bench and routed netlist    12 cycles in every case      12
``placed_cells``                     at most 52,500               49,211
``power_mw``                         at most 160                  155.26
SLVT share                           at most 28%                  9.5%
static IR drop                       at most 3% per rail          1.38%
M7 reserved tracks                   no shape                     0 shapes
M7 aggressor check                   positive                     +4.2 ps,
                                                                  +6.6 ps
port registers from the mean         at most 30 ps                16.5 ps
cells on scan links                  at most 600                  19
scan chains                          16 in clock-leaf order       740 to 741
faults of 1.3                        each caught at 770 ps        3 of 3
===================================  ===========================  ==========

Port skew is sign-off's figure. The own check reads 15.7 ps. Lines and
branches reach 99.5% and 98.7%, mutants 96.7% of all and 95.0% of the
control logic's. The router left no violation, and sign-off's DRC found
none outside the stock classes.

3. Not run
==========

The views of the grade were written from the uncommitted tree (their
manifest says so). R39 builds them again from a clean checkout.
