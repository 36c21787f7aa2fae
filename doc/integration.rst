..
   ===========================================================================
   integration.rst   Notes for chip integration
   ===========================================================================

=============================
Cunene-FLT integration notes
=============================

Cunene-FLT is a flat ASAP7 block of 304.668 x 203.040 um with 20 SRAM
macros, one clock (``clk``, 840 ps) and a synchronous reset. It is
integrated from the views listed in section 1 and these notes alone. Each
figure names the run that measured it (records in ``runs/``).

1. Hand-off views
=================

``make views`` writes every view of the layout that sign-off judges
(``9_eco``) into ``build/pnr/views/``, with ``manifest.txt`` giving each
file's stage, the script that wrote it, the commit, its size and its
SHA-256 (``scripts/views_manifest.py``). The views are listed below.

=========================  =================================================
File                       Content
=========================  =================================================
``flt.gds``                layout, cells merged from the ASAP7 platform, the
                           SRAMs as outlines to be filled by their own cells
``flt.lef``                abstract, every reserved M7 track left open
``flt_slow.lib``           timing model, SS 0.63 V 100 C
``flt_typical.lib``        timing model, TT 0.70 V 25 C
``flt_fast.lib``           timing model, FF 0.77 V 0 C
``flt.v``                  routed netlist
``flt.spef``               parasitics of the routed netlist
``flt.sdc``                constraints of the functional mode as signed off
``latency_report.txt``     lookup latency by key bank, stash, miss and
                           answer, from the workload run on ``flt.v``
=========================  =================================================

Each timing model is written in a session with only its own corner
loaded, because a session with several corners gives the fast model the
slow clock-to-output. The models are written with ideal port drivers, so
the top level times its own drivers into the block's pins. Their
clock-to-output arcs are nominal, while their setup and hold checks
already hold the block's derates, so the top level derates the arcs like
any cell and leaves the checks as they are (section 10.3).

2. Pins
=======

The pins by edge are listed in ``doc/pins.rst``, which
``scripts/pin_table.py`` generates from the abstract (``make pin-table``).
Key inputs, ``clk`` and ``rst_n`` are on the west edge, results on the
east, events on the north and scan on the south, all on M4 (west and
east) or M5 (north and south).

3. Clock
========

``clk`` enters on the west edge. The clock tree is built of LVT buffers
up to ``BUFx16f``, seven or eight levels deep. The port budgets of the
specification (``doc/plan.rst`` section 3.2) count from the mean clock
arrival at the block's registers, so the top level balances its own
registers to that arrival. The figures are listed below (R08, ``make
port-skew`` on the final layout, ideal edge at ``clk``, mean over all
registers).

=====================================  ==============
Figure                                 Value
=====================================  ==============
Mean arrival at SS                     266.6 ps
Mean arrival at FF                     164.8 ps
Latest port register at SS             279.5 ps
Port registers from the mean           12.8 ps at most (limit 30 ps)
=====================================  ==============

The views check (section 10) measures the mean over the 307 port
registers alone, which is earlier (240.0 ps at SS).

4. Reset
========

``rst_n`` is synchronous, registered at the pin and spread by a reset tree
of depth 2. The block ignores packets from two edges after ``rst_n`` is
first sampled low until two edges after it is first sampled high
(``doc/interface.rst`` section 3.2). One low edge is enough. The
initialization walk that follows ends at most 300 cycles after the release,
and lookups before its end are answered as misses. The parser must be
released from the same reset.

5. Supply and IR drop
=====================

M8 and M9 carry the block's supply straps, which are its supply pins (VDD
and VSS, 12 and 13 straps on M8, 14 each on M9). The top level connects to
them from its own grid. The block's static drop is 1.35 % on VDD and
1.43 % on VSS (R08), with the SRAMs at their full access rate and the
supply held at every M9 strap. The chip's own drop to those straps adds to
it.

6. Routing over the block
=========================

The top level owns every third M7 track, at x = 0.016 + 0.064 k um with k
divisible by 3, over the whole block. The block puts no signal, clock or
supply shape on those tracks, and the abstract leaves them open. The block
routes no signal or clock on M7 at all, because every free M7 track lies
beside a reserved one. M7 carries only the landing pads of the supply via
stacks from M6 to M8, on free tracks.

The block was timed with a switching wire on every reserved track
(``make m7-aggressors``), with the coupling to those wires doubled for
setup and dropped for hold. It kept +29.6 ps of setup at SS and +4.2 ps
of hold at FF (R08), against +36.3 ps and +6.9 ps with the tracks empty.
It uses the layout tool's extraction, which reads about 13% more
capacitance than sign-off's. That analysis assumes minimum-width
wires on every reserved track, switching at the worst time for every net
(no timing windows), and gives the capture clock the same coupling factor
as the data. The top level must not route on M8 or M9 over the block, nor
put anything on the free M7 tracks.

7. Timing
=========

The block is signed off at 840 ps with 25 ps of setup and 8 ps of hold
uncertainty, 5% OCV on cells and wires and 10% on the SRAMs' delays (R08
setup +48.9 ps at SS, hold +6.9 ps at FF). The SRAMs have typical views
only, used at every corner, so every figure that rests on an SRAM path is
an estimate. In releases 1.0 to 1.4 the 10% reaches only the SRAMs'
clock-to-output, and their setup and hold checks are timed at the typical
view's 50 ps. Release 1.5 derates those checks by 10% as well (section
15). Hold inside a flat top level can read a few ps worse than in
the block alone, and the block keeps a hold margin of 6 ps in its ECO for
that.

8. Scan
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable and the test enable of every clock gate.
Chains 0 and 8 hold 730 flip-flops and the others 731 (11,694 in all,
``make scan-shift`` in R08). The scan flip-flops have only an inverted
output, so the data is inverted once for each flip-flop, and comes out of
the chains of 731 inverted and out of the two of 730 as shifted in. Scan
shift is timed at 4.0 ns.

9. Latency
==========

Every lookup is answered exactly 12 cycles after its key input register,
for every key bank, the stash, misses and configuration answers.
``latency_report.txt`` gives the rows, measured by the workload run on the
routed netlist (R08).

10. Views check
===============

``make check-views`` reads the hand-off views back as the top level reads
them. The abstract and each timing model are placed in a top-level netlist
in which the block has a top-level register (``DFFHQNx2_ASAP7_75t_R``)
abutting each port but ``clk``, all clocked by one top clock, and each
model is compared with the routed netlist from which it was written. The
report is ``build/checks/views/report.txt``, and the pin table of the
abstract is written beside it (``pins.rst``, by ``scripts/pin_table.py``).
The target fails on any miss and on any input that it cannot read.

10.1 Inputs
-----------

The check reads the files listed below, whose names are set at the top of
``scripts/views.mk``.

========================================  ==============================================
File (under ``build/pnr/``)               Read for
========================================  ==============================================
``views/flt.lef``                         pins, reserved M7 tracks, supply pins, and the
                                          block instance of the top-level netlist
``views/flt_{slow,typical,fast}.lib``     the timing model, one corner per session
``views/flt.sdc``                         clock, clock uncertainty and derates
``9_eco.v``, ``9_eco.spef``               the routed netlist the views were written from
========================================  ==============================================

10.2 Abstract
-------------

Each port of the specification must be present with its direction and
must touch the edge that ``doc/interface.rst`` section 2 gives it. No M7
shape of the abstract, pin or obstruction, may come within 0.048 um of the
centre of a reserved track anywhere in the block, which is half the
track's width of 0.032 um plus the M7 spacing of 0.032 um, so a
minimum-width wire of the top level fits on every reserved track. VDD and
VSS must have shapes on both M8 and M9. The LEF reader stops at any
statement that it does not know, so a shape that it cannot see never
passes as open.

10.3 Timing
-----------

Each corner is timed in three sessions, each with only that corner's
libraries loaded.

1. The routed netlist gives the mean clock arrival of the port registers,
   midway between early and late arrival, with an ideal clock edge at
   ``clk``. The top-level registers are clocked at this mean, while the
   block's ``clk`` pin takes the edge itself, because the model carries the
   block's insertion delay.
2. The model is timed in the top-level netlist. Its pins are compared with
   those of the abstract, and the worst setup and hold slack from the
   registers on each input group and the latest and earliest
   clock-to-output of each output group are taken. The arrival and slew
   that each register gives at its pin, and the load that each register
   puts on its pin, are written down.
3. The routed netlist is timed alone under those arrivals, slews and
   loads, and gives the same figures. Each port that the netlist
   times must have the matching arcs in the model (``key_data[126:112]``,
   which the block ignores, have neither).

The port budgets of the specification (``doc/plan.rst`` section 3.2) are
then applied to the model's pins, counted from the top-level registers'
clock. Inputs arrive the budget after it and outputs are due the budget
before the next edge, and for hold both budgets are 0. No slack may be
negative.

The model's delays are nominal, while its setup and hold checks already
hold the block's derates. The check therefore applies the derates of
``flt.sdc`` to the model's clock-to-output as to any top-level cell and
leaves its checks unscaled. The top level must treat the model in the same
way, or its clock-to-output comes out 5% short at late and long at early.

10.4 Tolerance
--------------

A model must agree with the netlist within 1.0 ps on each figure. Both
sides see the same arrivals, slews and loads at the pins, so they can
differ only through the way the model was made and through its table
lookups. The contributions are listed below.

* The clock reaches the model's ``clk`` pin with no slew, which is the
  first breakpoint of the tables, so the clock axis adds nothing.
* The registers' data slews (22 to 38 ps at the slow corner, 10 to 24 ps
  at the others) fall between breakpoints of the setup and hold tables,
  which change by at most 8.1 ps from one breakpoint to the next. The
  check's figures put the resulting error at 0.1 ps or less.
* A register's D pin (0.53 to 0.62 fF) loads an output 0.5 fF into the
  first interval of the clock-to-output tables, which ends at 5.76 fF.
  The table is a straight line across that interval, while the netlist's
  delay bends away from it by 0.11 ps at 0.5 fF and by 0.47 ps at most (at
  3 fF), at the slow corner.
* At the breakpoints of the tables, where no interpolation enters, the late
  clock-to-output of the models lies above the netlist's by at most
  0.59 ps (slow), 0.41 ps (typical) and 0.34 ps (fast), and the early one
  by at most 0.07 ps. The cause was not traced.
* The models were written with ideal drivers, so a model takes the
  register's ramp at its pin as given, and the netlist is driven by the
  same ramp. A real driver also sees the resistance of the port net. The
  block's data port nets have at most 104 ohm and 0.16 fF (``9_eco.spef``),
  an RC product under 0.02 ps, which leaves that out. The ``clk`` port net
  (1.7 kohm, 16.6 fF) is driven by the top level's clock tree, which is
  balanced to the measured arrival instead (section 3).
* The Liberty values are rounded to 0.01 ps.

The late clock-to-output at the slow corner collects the most, 0.59 ps of
offset, 0.11 ps of bend, 0.02 ps for the driver and 0.01 ps of rounding,
0.73 ps in all, and the tolerance rounds that up to 1.0 ps. A larger top-level load within the first interval could add up to
0.36 ps more. The tolerance is under a thirtieth of the smallest budget
slack, so a model within it cannot hide a missed budget. The breakpoint
and bend figures were measured in the netlist session at each corner
(commit ``57e8ff9``) with the derates set to 1 and the outputs unloaded,
against the first entry of each clock-to-output table, and with the load
of ``res_data[23]`` stepped from 0 to 5.66 fF. That measurement is not part
of the check.

10.5 Results
------------

The figures below were measured by ``make check-views`` in run R08
(``make signoff`` at commit ``690ea0e``), on the views of that run. The
abstract passed its checks. All 335 ports are on their edges, none of the
1,587 reserved M7 tracks is covered by any of the 3,875 M7 shapes, and VDD
has 12 straps on M8 and 14 on M9, VSS 13 and 14. The results by corner
are listed below.

=======  ======================  ===================  ====================
Corner   Mean clock arrival of   Worst difference,    Worst budget slack
         307 port registers      model and netlist
=======  ======================  ===================  ====================
slow     240.0 ps                0.9 ps               64.8 ps (key hold)
typical  185.1 ps                0.5 ps               38.4 ps (key hold)
fast     154.8 ps                0.5 ps               23.9 ps (key hold)
=======  ======================  ===================  ====================

The setup and hold figures of the models agree with the netlist within
0.1 ps at all three corners, and the clock-to-output within 0.9 ps. The
budget slacks through the models are listed below, setup before hold.

===========  ==============  ==============  ==============
Group        slow (ps)       typical (ps)    fast (ps)
===========  ==============  ==============  ==============
key          213.4, 64.8     299.5, 38.4     344.4, 23.9
rst_n        310.1, 68.7     366.7, 38.9     395.6, 24.6
evt_ready    77.4, 65.6      148.6, 45.6     183.0, 32.7
res          104.6, 120.5    207.0, 74.0     265.1, 47.2
evt          72.8, 93.4      143.5, 62.7     179.5, 43.3
===========  ==============  ==============  ==============

``make test-check-views`` at commit ``57e8ff9`` showed that the check
fails on an abstract with an M7 obstruction added on the reserved track at
x = 152.272 um (reported as covering it) and on a slow model with the
setup arc of ``key_data[5]`` removed (reported as a port that the netlist
times without a setup check in the model). Both runs ended in
``VIEWS FAIL`` with the other checks passing.

11. Release 1.1
===============

Release 1.1 is a functional ECO on the layout of release 1.0, and is
integrated from its own views, which ``make eco1-views`` writes into
``build/eco1/pnr/views/`` with their manifest. The changes seen by the top
level are listed below.

* Function. An overrun of a refresh lane holds the ageing of its
  fingerprint bank for (limit + 1) sweeps, so a dropped refresh no longer
  deletes a hit entry (``doc/interface.rst`` section 7.4). Ports,
  registers, counters and events are unchanged.
* Pins and outline. The die, core, pins, pin order and the M7 reservation
  are those of 1.0. The abstract differs from 1.0's only in the
  obstructions that follow the rerouted nets.
* Scan. The 60 registers of the change are scan flip-flops on the chains
  of 1.0, so chain lengths grow and the inversion of some chains changes
  (``make scan-shift`` on the final layout prints them).
* Timing. The models are written and checked as for 1.0. Their figures
  are listed below.

The views check of release 1.1 (``make eco1-checks`` on the layout of
run R15, built at commit ``fe02164``) passed on every item. All 335 ports
are on their edges, no reserved M7 track is covered, and the results by
corner are listed below beside those of 1.0 (R08).

=======  ===================  ===================  ====================  ====================
Corner   Mean port register   Worst difference,    Worst budget slack,   Worst budget slack,
         arrival, 1.1         model and netlist    1.1                   1.0
=======  ===================  ===================  ====================  ====================
slow     240.3 ps             0.9 ps               65.8 ps (evt_ready)   64.8 ps (key hold)
typical  185.4 ps             0.7 ps               38.8 ps (rst_n hold)  38.4 ps (key hold)
fast     155.0 ps             0.5 ps               23.9 ps (key hold)    23.9 ps (key hold)
=======  ===================  ===================  ====================  ====================

The port budgets move by less than 1 ps, since the ECO touches no port
register and no clock buffer above the leaves. The M7 aggressor check
passes on release 1.1 (same run): +27.2 ps of setup at SS with a wire
switching on every reserved track (+30.5 ps with the tracks empty) and
+3.8 ps of hold at FF, on paths of 1.0. In R12 it failed (-16.4 ps) on
the hold count of bank 3, whose registers sat on leaves 49 ps apart; the
ECO now puts each bank's new registers on one leaf and speeds up the
patch's late cells (``doc/plan.rst`` section 9, ``runs/r14_m7_closure.rst``).

12. Release 1.2
===============

Release 1.2 is a new layout of the 1.1 function, so its function, ports,
registers, counters and events are those of 1.1. It is integrated from its
own views, which ``make area-views`` writes into ``build/area/pnr/views/``
with their manifest. The changes seen by the top level are listed below.

* Pins and outline. The die, core, pins, pin order and the M7 reservation
  are those of 1.1, and the sign-off run compares them with 1.1's final
  layout (``[frozen]`` in ``signoff/flt_area.toml``). Every cell is placed
  and routed anew, so the abstract's obstructions differ.
* Clock. The tree is built anew. Its port registers are clocked later
  than in 1.1, by 46 ps at the slow corner, and the timing models carry
  that latency, so a top level balanced to 1.1's models must be balanced
  again.
* Scan. The chains run in the order of the clock tree, not by location,
  so test patterns made for 1.0 or 1.1 do not apply and must be made anew
  from ``views/scan_order.txt``. It gives each flip-flop's chain, position
  from ``scan_in`` and inversion count. No chain ends in a lock-up latch,
  so a top level that joins these chains to those of another block with
  another clock tree must put a lock-up latch at the join. Shift stays at
  4.0 ns with ``scan_en`` the only control.
* Timing. The models are written and checked as for 1.0. Their figures
  are listed below.

The chains are listed below (run R22). The scan flip-flops have only an
inverted output, so the chains of 735 return their data inverted and those
of 734 as shifted in. Port links are the Manhattan distances from the
``scan_in`` pin to the first flip-flop and from the last to the
``scan_out`` pin.

=======  ==========  ===========  ================  =================
Chain    Flip-flops  Output       ``scan_in`` link  ``scan_out`` link
=======  ==========  ===========  ================  =================
0        734         as shifted     54.5 um          148.1 um
1        735         inverted      148.6 um          143.2 um
2        734         as shifted    145.3 um          196.0 um
3        735         inverted      196.6 um          137.1 um
4        735         inverted      136.8 um          214.8 um
5        734         as shifted    213.3 um          267.2 um
6        735         inverted      266.5 um          311.5 um
7        735         inverted      313.0 um          316.6 um
8        734         as shifted    313.9 um          258.8 um
9        735         inverted      260.7 um          303.7 um
10       734         as shifted    304.1 um          271.3 um
11       735         inverted      268.1 um          182.5 um
12       735         inverted      178.6 um          359.3 um
13       734         as shifted    361.8 um          267.0 um
14       735         inverted      267.4 um          234.1 um
15       735         inverted      233.8 um          246.7 um
=======  ==========  ===========  ================  =================

The views check of release 1.2 (``make area-checks`` on the layout of run
R22, built at commit ``a7339b0``) passed on every item. All 335 ports are on
their edges, no reserved M7 track is covered, and the results by corner are
listed below beside those of 1.1 (R15).

=======  ===================  ===================  ====================  ====================
Corner   Mean port register   Worst difference,    Worst budget slack,   Worst budget slack,
         arrival, 1.2         model and netlist    1.2                   1.1
=======  ===================  ===================  ====================  ====================
slow     286.1 ps             0.9 ps               73.1 ps (evt_ready)   65.8 ps (evt_ready)
typical  221.5 ps             0.7 ps               48.0 ps (key hold)    38.8 ps (rst_n hold)
fast     184.8 ps             0.6 ps               30.6 ps (key hold)    23.9 ps (key hold)
=======  ===================  ===================  ====================  ====================

The M7 aggressor check passes on release 1.2 (same run): +19.5 ps of setup
at SS with a wire switching on every reserved track (+28.3 ps with the
tracks empty) and +9.6 ps of hold at FF.

13. Release 1.3
===============

Release 1.3 is a functional ECO on the layout of 1.2. It is integrated
from its own views, which ``make eco2-views`` writes into
``build/eco2/pnr/views/`` with their manifest. The changes seen by the top
level and the host are listed below.

* Registers. Two 32-bit counters are added at free indexes, and the status
  register gains four bits. Every other register, its index and its reset
  value are those of 1.2.

  =====  ==============  =====  ===============================================
  Index  Register        Reset  Content
  =====  ==============  =====  ===============================================
  0x0C   refresh drops   0      refresh requests dropped, on any lane
  0x0D   ageing holds    0      bank lane overruns, each of which starts or
                                restarts an ageing hold
  0x15   status          (1.2)  bits 19:16 added: bank *k*'s ageing is held
  =====  ==============  =====  ===============================================

  ``CLEAR`` of 0x0C or 0x0D, and ``CLEAR`` 0xFF, set them to 0. A ``READ``
  or ``CLEAR`` counts every drop and hold of a lookup sampled at least 24
  cycles before it. A host that read 0x0C or 0x0D under 1.2 got status 3
  (unknown) and now gets the counts.
* Ageing. A step deletes every slot at or above the age limit, also in a
  bank whose ageing is held once ``SET_AGEING`` has lowered the limit
  (``doc/interface.rst`` section 7.4). A host that lowers the limit to win
  table space back gets it within one sweep.
* Host use. A rising 0x0C shows refreshes lost to overruns, so entries
  that were hit may age out later than the limit says. A rising 0x0D, or a
  status bit 16 + *k* that stays set, shows that hits keep overrunning bank
  *k*'s refresh lane, so that bank does not age and its idle entries stay.
  The host can then spread the load or lower the limit. Both counters wrap
  at 32 bits, so a host reads them as differences between two reads.
* Pins and outline. The die, core, pins, pin order and the M7 reservation
  are those of 1.2, and the sign-off run compares them, and the placement
  of every cell of 1.2 but the 67 that the patch removes and the 15 that
  the first repair round resizes and moves, with 1.2's final layout
  (``[frozen]`` in ``signoff/flt_eco2.toml``).
* Scan. The new registers are scan flip-flops on the chains, and the chains
  are cut again to lengths that differ by 7 at most, so test patterns of
  1.2 do not apply and must be made anew from ``views/scan_order.txt``.
  Shift stays at 4.0 ns with ``scan_en`` the only control.
* Timing. The models are written and checked as for 1.0.

The chains are listed below (run R32, ``make eco2-scan-tails``). Links
between clock leaves number 714, against 715 in 1.2. A chain returns its data
inverted where the count of inverting cells from ``scan_in`` to
``scan_out`` is odd.

=======  ==========  ===========
Chain    Flip-flops  Output
=======  ==========  ===========
0        744         as shifted
1        741         inverted
2        743         inverted
3        737         inverted
4        742         as shifted
5        737         as shifted
6        737         inverted
7        737         inverted
8        737         as shifted
9        737         inverted
10       744         as shifted
11       744         as shifted
12       744         as shifted
13       744         as shifted
14       744         as shifted
15       740         as shifted
=======  ==========  ===========

The views check of release 1.3 (``make eco2-checks`` on the layout of run
R32) passed on every item. All 335 ports are on their edges, no reserved
M7 track is covered, and the results by corner are listed below beside
those of 1.2 (R22).

=======  ===================  ===================  ====================  ====================
Corner   Mean port register   Worst difference,    Worst budget slack,   Worst budget slack,
         arrival, 1.3         model and netlist    1.3                   1.2
=======  ===================  ===================  ====================  ====================
slow     287.0 ps             0.9 ps               73.2 ps (evt_ready)   73.1 ps (evt_ready)
typical  222.1 ps             0.7 ps               48.3 ps (key hold)    48.0 ps (key hold)
fast     185.3 ps             0.6 ps               30.8 ps (key hold)    30.6 ps (key hold)
=======  ===================  ===================  ====================  ====================

The M7 aggressor check passes on release 1.3 (same run): +6.4 ps of
setup at SS with a wire switching on every reserved track (+21.1 ps with
the tracks empty) and +10.4 ps of hold at FF. The first repair round
repairs setup on that coupled extraction (plan section 11.3), which is
why the margin over the check is smaller than R29's +33.7 ps. Since 1.4
the check reads the parasitics before the constraints, as sign-off does,
and reads 1.3's layout at +8.9 ps of setup and +10.4 ps of hold (R39).

14. Release 1.4
===============

Release 1.4 is the 770 ps grade of the 1.3 function, laid out anew in the
outline of 1.3 with its pins and pin order. It is integrated from its own
views, which ``make speed-views`` writes into ``build/speed/pnr/views/``
with their manifest: the abstract, timing models at 770 ps for the three
corners, the SDC, the netlist, the SPEF, the GDS, the scan order and the
latency report. The top level gives and gets the following.

* Clock. ``clk`` at 770 ps in functional mode and 4.0 ns in shift, with
  the uncertainties of 1.3. The port registers' mean clock arrival is
  264.5 ps at SS, 202.5 ps at typical and 168.0 ps at FF after the clock
  pin, and the top balances its own registers to it.
* Port budgets. The same absolute delays as 1.3 (key bus 336 ps in, result
  bus 378 ps out, event port 462 ps both ways), so the top level's
  pipelines keep their registers. The scan ports get half the period in
  ``func`` (385 ps) and 2 ns in shift.
* Power. Macro power at full access rate is 3.28 mW for a 256x128 macro
  and 2.19 mW for a 256x64 macro. On the workload at 649 M lookups/s the
  block takes 155.26 mW, against 142.41 mW for 1.3 at 595 M lookups/s,
  and its static IR drop is 1.38% (run R38).
* Pins, outline, scan. Nothing changes at the pins or in the M7
  reservation. The chains are new: 16 chains of 740 or 741 flip-flops in
  clock-leaf order, so test patterns of 1.3 do not apply and must be made
  from ``views/scan_order.txt``.
* Host. Every interval of the interface counted in cycles is 8.3% shorter
  in time, including the ageing step interval (``doc/interface.rst``
  section 9).

The views check of the grade (``make speed-checks`` on the layout of run
R37) passed on every item. All 335 ports are on their edges, no reserved
M7 track is covered, and the results by corner are listed below.

=======  ===================  ===================  ====================
Corner   Mean port register   Worst difference,    Worst budget slack
         arrival              model and netlist
=======  ===================  ===================  ====================
slow     264.5 ps             0.5 ps               34.3 ps (evt_ready)
typical  202.5 ps             0.6 ps               38.1 ps (key hold)
fast     168.0 ps             0.4 ps               24.3 ps (key hold)
=======  ===================  ===================  ====================

The M7 aggressor check passes on the grade (same run): +4.2 ps of setup
at SS with a wire switching on every reserved track (+10.3 ps with the
tracks empty) and +6.6 ps of hold at FF.

15. Release 1.5
===============

Release 1.5 is the 770 ps grade with the ageing mends and the margin on
the SRAM checks, laid out anew in the outline of 1.4 with its pins and pin
order. It is integrated from its own views, which ``make speed-eco-views``
writes into ``build/speed_eco/pnr/views/`` with their manifest, as for 1.4.
The changes seen by the top level and the host are listed below.

* Host. ``SET_AGEING`` with an interval of 0 is accepted with any limit,
  and turning ageing off deletes nothing. An entry whose refresh request
  was dropped lives as long as a refreshed one, whatever the limit does
  around the hold, so a host that sees holds (0x0D, status bits 19:16)
  may lower the limit without losing hit entries. In a held bank, slots at
  or above a lowered limit go at the first step of their bucket that is at
  least the (limit + 1)-th after the last overrun (``doc/interface.rst``
  section 7.4).
* Timing. The models are written from the functional mode of 1.5, whose
  SRAM setup and hold checks carry a 10% derate (55 ps). The port budgets,
  clock and uncertainties are those of 1.4.
* Scan. The chains are new, so test patterns of 1.4 do not apply and must
  be made from ``views/scan_order.txt``.
* Pins, outline, M7. As 1.4, compared by sign-off with 1.4's final layout
  (``[frozen]`` in ``signoff/flt_speed_eco.toml``).
