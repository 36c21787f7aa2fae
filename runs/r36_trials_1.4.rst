..
   ===========================================================================
   r36_trials_1.4.rst   Repair on the M7-coupled extraction at 770 ps
   ===========================================================================

=============================================
R36 and R37: repair rounds of the 1.4 grade
=============================================

1. What was run
===============

Both runs are ``make speed-layout THREADS=8``: the baseline's flow (R35),
whose first repair round reads at the slow corner the extraction of
``7_finish`` with the top level's M7 wires beside it, their couplings
counted twice, and repairs setup on it to 10 ps, as 1.3's first round
does. In R36 the round read the constraints before the parasitics, as
every round of 1.0 to 1.3. In R37 both rounds read the parasitics first
(``ECO_PARASITICS_FIRST``), and so does the M7 aggressor check from then
on. Each layout was judged by sign-off's timing group and the M7 check.
R37 is the layout of commit ``7d80f5d``.

2. Cause
========

In R36 the round found one endpoint under its margin, the event FIFO's
``evt_free[2]`` at +2.6 ps, and resized three cells. The M7 check still
failed on the tail of scan chain 9, at -3.1 ps as in R35, and at -1.9 ps
once it read the parasitics first (``runs/r37/m7_worst_setup_r36.txt``).
The port budgets count from the clock arrival at one register near the
mean, which ``at_mean_arrival`` picks in each session. Read before the
parasitics, the round picked ``u_resolve.way_action8[36]``, which shares
most of its clock path with the tail's first flop, and read the tail at
+14.2 ps. The check picked ``u_way_s1_w1.key[6]`` and read -1.9 ps.

::

    R36, round 1 (constraints first)   reference u_resolve.way_action8[36]   +14.2 ps
    R36, M7 check (parasitics first)   reference u_way_s1_w1.key[6]          -1.9 ps
    R36, sign-off                                                            +77.4 ps

3. Fix
======

With the parasitics first in the round, it picked
``u_update.u_queue.finished_key[28]`` and saw the tail at +2.6 ps among
three endpoints under 10 ps. Its first step resized 8 cells, and the
worst left was ``evt_free[2]`` at +4.9 ps, which sizing and buffering did
not raise further. The check then passed.

=======================================  ==========  ==========
Figure                                   R36         R37
=======================================  ==========  ==========
setup at SS, sign-off                    +11.0 ps    +10.0 ps
hold at FF, sign-off                     +7.5 ps     +7.9 ps
M7 aggressor check, setup                -1.9 ps     +4.2 ps
M7 aggressor check, hold                 +6.2 ps     +6.6 ps
cells added, resized by round 1          20, 17      20, 22
placed cells (flow report, 9_eco)        49,211      49,211
SLVT share                               9.5%        9.5%
=======================================  ==========  ==========

R37's worst path in the M7 check is ``evt_ready`` to ``evt_free[2]``
(``runs/r37/m7_worst_setup.txt``): eight SLVT cells from the pin's buffer
take 204 ps, and the capture clock arrives 44 ps before the late-derated
reference. The class table of R37's sign-off run is in
``runs/r37/slack_classes.txt``.

The M7 check with the parasitics first reads 1.2's layout at +26.9 ps
(R22: +19.5 ps) and 1.3's at +8.9 ps (R32: +6.4 ps) of setup, rebuilt
from ``9839cc2`` on this machine with the final DEFs equal to R22's and
R32's.

4. Not run
==========

The whole sign-off and the own checks of R37 are in the records of R38.
No floorplan, clock or RTL change was tried, since no class failed.
