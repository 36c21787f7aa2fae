..
   ===========================================================================
   r35_baseline_1.4.rst   Baseline of release 1.4 at 770 ps
   ===========================================================================

==================================
R35: baseline of release 1.4
==================================

1. What was run
===============

With the files of commit ``7d80f5d``, before they were committed, ``make speed-baseline
THREADS=8`` ran the RTL of 1.3 (the copy with the patches of 1.1 and 1.3)
through every stage of the 1.2 flow with the grade's clock of 770 ps and
nothing else changed, to the routed and extracted layout of its two repair
rounds (``build/speed_base/pnr/9_eco``). ``make speed-baseline-timing`` ran
sign-off's timing group on it (``signoff run signoff/flt_speed.toml --only
timing``), ``scripts/slack_classes.py`` sorted its endpoints by class, and
``--only power,ir`` and the M7 aggressor check ran on the same layout. The
M7 check then read the constraints before the parasitics, as at ``9839cc2``
(section 3).

2. Result
=========

Synthesis estimated the clock met with 2 ps to spare (41,308 cells).
Placement read -556 ps of setup on estimates, the clock tree stage
-39.5 ps after its repair, and the routed layout +11.1 ps on the flow's
extraction. Sign-off's timing passed.

=====================================  ==============
Figure                                 R35
=====================================  ==============
setup at SS, sign-off                  +9.5 ps
hold at FF, sign-off                   +10.1 ps
TNS at SS                              0
placed cells (flow report, 9_eco)      49,200
SLVT share                             9.4%
``power_mw``                           155.26
static IR drop                         1.38%
M7 aggressor check, setup and hold     -3.1 ps, +3.6 ps
=====================================  ==============

Every class of endpoints passes setup and hold
(``runs/r35/slack_classes.txt``). The worst setup paths run from
``evt_ready`` to the event FIFO's free flags and count. Sign-off reports
them as below.

::

    func SS: slack +9.5 ps, 9 data stages, launch clock 305.4 ps, capture clock 260.8 ps (-44.6 ps)
    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event_fifo.evt_free[2]$_DFF_P_

The layouts of 1.0 and 1.3 had these classes within 55 ps of their worst
at 840 ps, and 1.3's worst at +31.2 ps (scanner to fingerprint write data).
At 770 ps the baseline's own repair after the clock tree and routing took
them to +25.3 ps (seed additions) and +42.6 ps (scanner to fingerprint
writes), with 9.4% SLVT against 6.0% in 1.3.

3. What failed
==============

The M7 aggressor check failed with -3.1 ps of setup on the tail of scan
chain 9, from ``u_resolve.way_action8[7]`` to ``scan_out[9]``. Sign-off
reads the same path at +78.4 ps. The check and the flow's repair rounds
counted the output budget from a register on the west edge, picked before
the parasitics were read, and sign-off from one picked on the extracted
tree (run R36 and R37, ``runs/r36_trials_1.4.rst``).

4. Not run
==========

No whole sign-off run and no other own check judged R35. It is a
reference, not a release.
