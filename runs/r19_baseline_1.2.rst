..
   ===========================================================================
   r19_baseline_1.2.rst   Baseline of release 1.2
   ===========================================================================

=================================
R19: baseline of release 1.2
=================================

1. What was run
===============

At commit ``2f3e374``, ``make area-baseline`` ran the RTL of release 1.1
(the copy with ``eco/*.patch`` applied) through every stage of the 1.0 flow
unchanged, with 8 threads, to the routed and extracted layout of 1.0's two
ECO rounds (``build/area_base/pnr/9_eco``), and counted its cells by class.
Two partial sign-off runs judged that layout through ``signoff/flt_area.toml``
with ``-D layout=build/area_base/pnr -D netlist=build/area_base/syn``:
``--only power`` and ``--only slack``. ``make area-repair-causes`` broke the
setup repair buffers down (``scripts/repair_causes.py``). The tables are in
``runs/r19/``.

2. Result
=========

The baseline is the "before" column of every table of release 1.2.

======================================  ==============  ==============
Figure                                  1.1 (R15, R16)  R19
======================================  ==============  ==============
placed cells                            52,029          53,627
cells on scan links (hold buffers)      about 3,855     4,200
setup repair buffers (``rebuffer``)     4,821 (R08)     4,767
setup slack at SS (sign-off)            +45.6 ps        +52.2 ps
hold slack at FF (sign-off)             +6.0 ps         +6.2 ps
``power_mw``                            142.35          142.72
SLVT share                              --              5.3%
======================================  ==============  ==============

The sign-off power of R19 splits into 122.83 mW of macros, 8.60 mW of
flip-flops, 5.96 mW of clock network and 5.33 mW of other logic
(``report.json``), and ``runs/r19/power_split.txt`` gives it by cell
group. The setup repair buffers break down as below (``runs/r19/repair_causes.txt``).

::

    Put in by
      placement (kept from its trial repairs)   4,721   84.8 %
      repairs behind the clock tree            846   15.2 %

    Setup slack at the pin that drives the buffer, at the end
      100 to 200 ps                          1,989   41.7 %
      200 to 300 ps                          1,306   27.4 %
      300 ps and more                          863   18.1 %
      50 to 100 ps                             611   12.8 %

Of the 4,721 from placement, 755 are fed from ``scan_en`` and count in the
scan enable tree. The scan links took 4,200 hold buffers because the
chains are stitched by location before the tree exists: at the clock
tree stage 7,906 of the 11,738 links joined flops on different leaves, and the links whose leaves
part high in the tree took most of them (plan section 10.3).

3. Not run
==========

No whole sign-off run judged R19, and none of the own checks ran on it.
It is a reference, not a release.
