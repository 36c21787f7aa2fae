..
   ===========================================================================
   r04_signoff.rst   First full sign-off after RTL freeze
   ===========================================================================

===================================================
R04: first full sign-off after RTL freeze (ab413cd)
===================================================

1. What was run
===============

``make signoff`` ran in a clean checkout of commit ``ab413cd`` (RTL frozen
at ``c06a481``, outline frozen): the whole flow to the ECO stage's layout
and GDS, the hand-off views, the project's own checks on the final layout
(``9_eco``), the four-state reset check, the M7 aggressor check, and then
``signoff run signoff/flt.toml`` with every check in both modes. The run
took 30 minutes, of which the sign-off command took 22. ``runs/layout.png`` is ``flow/picture.tcl`` on this run's
``9_eco.def``, reduced to 600 pixels with ImageMagick, and
``runs/r04/latency_report.txt`` is the report that ``make
latency-report`` wrote from the gate-level workload run on the final
netlist.

2. Result
=========

Twenty-three checks passed, among them slack in both modes at SS, TT and
FF, clocks, electrical, sdc, constrained, exceptions, routing, LVS, power,
IR drop, gate-level simulation, equivalence and the RTL comparison. The
project's own checks passed apart from the M7 aggressor check. The main
figures are listed below.

==============================  ===================
Figure                          R04
==============================  ===================
setup slack, func SS            +28.8 ps
hold slack, func and shift FF   +13.6 ps
port register skew (sign-off)   17.1 ps
clock latency at SS             334 ps
placed cells                    48,990
cell area                       7,821 um2
utilization                     54.9 %
power (workload, TT)            139.6 mW
static IR drop                  1.51 %
router violations               0
SLVT share                      2.7 %
lookup latency, every row       12 cycles
M7 aggressors, setup at SS      -146.6 ps
==============================  ===================

The failing checks, as the command printed them::

    ERROR coverage     1 of 2 items passed
            error run: run test=ageing of flt_tb does not pass: BENCH FAIL at edge 123909:
            idle flow cd1c59057b64322497a0837c9e7d not aged out with limit 2 ...
    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] ...: key_data[112] ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 818 of 'Min. horizontal spacing between M4 : 40nm' at (49.74, 121.26) ...
    FAIL  goals        4 of 5 items passed
            fail bench_learn_drops: 3 (at most 0)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for flt: run once with --record, and commit it

3. Diagnosis and fix
====================

* structure: key_data[119:112] carry nothing in any packet. They are
  listed under ``[[allow]]`` with that reason.
* goals: the three learn drops fall in the first 400 cycles of the
  workload, when the testbench sent only new keys until the first learn
  event, which is not the specified load of one new key in eight. With the
  load kept at one new key in eight from the start, the workload gives no
  drop and a queue peak of 1.
* coverage and mutants: the ageing run failed under the coverage build,
  and five mutants survived. The testbench's ageing cases were corrected
  and better tests were written: coverage 99.2% of lines and 97.8% of
  branches, mutants 26 of 30 and 19 of 20 in control logic.
* drc: every marker lies inside an SRAM abstract, between a signal pin
  and the macro's own M4 supply strap 24 nm away (1,212 such pins in the
  kit's LEF views, 409 of them in the windows that were checked). The GDS
  merge had drawn the LEF pins and straps into the SRAM cells, so the deck
  judged the abstract as a layout. The SRAM cells are now written as
  outlines, which sign-off takes as black boxes whose pins it draws and
  checks the block's wires against. The same layout re-merged gave no
  M4.S.2 marker.
* m7-aggressors: with every reserved M7 track switching against the block,
  setup falls from +20.9 ps to -146.6 ps (review case R2-2). Signals and
  clocks were moved off M7 (R05).
