..
   ===========================================================================
   r42_layout_1.5.rst   Recorded sign-off of release 1.5
   ===========================================================================

======================================
R42: recorded sign-off of release 1.5
======================================

1. What was run
===============

On the layout of trial d of R41 (``make speed-eco-layout THREADS=8`` with
the files of commit ``167d21d``, in a build folder of its own),
``signoff run signoff/flt_speed_eco.toml --record`` judged the layout and
wrote its 55 figures into ``runs/signoff.csv``. The frozen start was 1.4's
final DEF, rebuilt on this machine with the SHA-256 of R37's
(``d55b3fd3264c927c``). The same layout was built again in
``build/speed_eco`` (``make speed-eco-release-checks THREADS=8``), with a
byte-equal final DEF (``1d7ce00abe070335``), and its views, own checks and
failing cases ran there (``runs/r42/own_checks.txt``). ``make
speed-eco-ci`` passed on the same tree.

2. Result
=========

Sign-off ended ``SIGNOFF PASS flt_speed_eco`` with 30 checks passing, and
antenna, rebuilt, levels and record not applicable
(``runs/r42/signoff_record.txt``). Every own check passed. The targets of
1.5 are listed below beside 1.4's (R38).

===================================  ===========================  ==========  ==========
Target                               Specification                1.4         1.5
===================================  ===========================  ==========  ==========
setup at SS 0.63 V 100 C             at least 0 at 770 ps         +10.0 ps    +33.6 ps
hold at FF                           at least 0                   +7.9 ps     +6.7 ps
SRAM setup and hold checks           typical view plus 10%        50 ps       55 ps
``bench_lookup_mlps``                at least 649                 649.4       649.4
latency, bench and routed netlist    12 cycles in every case      12          12
``SET_AGEING`` 0/0                   answered done                --          done
deletes with ageing turned off       none                         --          0
dropped hits aged out early          none                         --          0 and 0
``placed_cells``                     at most 52,500               49,211      49,253
``power_mw``                         at most 160                  155.26      155.51
SLVT share                           at most 28%                  9.5%        10.7%
static IR drop                       at most 3% per rail          1.38%       1.48%
M7 reserved tracks                   no shape                     0 shapes    0 shapes
M7 aggressor check                   positive                     +4.2 ps,    +13.8 ps,
                                                                  +6.6 ps     +3.7 ps
port registers from the mean         at most 30 ps                16.5 ps     13.7 ps
cells on scan links                  at most 600                  19          17
scan chains                          16 in clock-leaf order       740 to 741  740 to 741
faults                               each caught by the bench     3 of 3      6 of 6
===================================  ===========================  ==========  ==========

Port skew is sign-off's figure. The own check reads 22.0 ps. Lines and
branches reach 99.5% and 98.8%, mutants 96.7% of all (29 of 30) and
90.0% of the control logic's (18 of 20). The worst hold endpoint at FF is
a scan link, and the SRAM write data pins on the command spine have +8.0
ps or more with the 55 ps check (``runs/r42/slack_classes.txt``).

3. Open
=======

Three mutants survive the draw: bit 5 of the hold count's increment
inverted in ``flt_scanner.sv``, ``scan_banks[3]`` stuck at 1 in
``flt_update.sv`` and ``op.kind != KIND_DELETE`` stuck at 1 in
``flt_update_main.sv``. The first changes the length of a hold by 32 steps
of the bank, which no run measures that closely. No better test was
written for them.

4. Not run
==========

The sign-off run read the layout from its own build folder with ``-D
layout`` and ``-D netlist``. R43 builds and judges the release from a
clean checkout.
