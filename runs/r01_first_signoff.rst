..
   ===========================================================================
   r01_first_signoff.rst   First sign-off of timing and layout
   ===========================================================================

=====================================================
R01: first sign-off of timing and layout (eb93a5b)
=====================================================

1. What was run
===============

The whole RTL at commit ``eb93a5b`` was synthesized and taken through
floorplan, placement, clock tree, routing and finishing, and the routed
DEF, GDS and netlist were copied aside. ``signoff run signoff/flt.toml
--only timing,layout`` then judged that copy. Function, logic and the
decks were not run.

2. Result
=========

Timing, placement, grid, macros, routing, exceptions, constrained and
clocks passed. The figures are listed below.

===========================  ===========
Figure                       R01
===========================  ===========
setup slack, func SS         +14.6 ps
hold slack, func FF          +3.2 ps
port register skew           19.9 ps
clock latency (SS)           350 ps
placed cells                 54,862
cell area                    8,616 um2
utilization                  55.2 %
router violations            0
===========================  ===========

Three checks failed::

    FAIL  sdc          12 of 20 items passed
            fail input_delay/func: rst_n: no [[timing.port]] gives input_ns ...
            fail driver/func: clk: driven by BUFx8_ASAP7_75t_R, and no [[timing.port]] gives its driver ...
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: BENCH FAIL at edge 458:
            learn event for key a43f570e2bcf895daa107096e614 already at st0 bucket 334 way 0
    ERROR ir           0 of 1 items passed   (same cause)

3. Diagnosis and fix
====================

The ``sdc`` failures were budgets that the constraints set but the sign-off
configuration did not state: the reset and scan ports, the buses in the
shift mode, and the drivers and loads. They were added to
``signoff/flt.toml`` with their reasons.

The gate-level workload failed because the clock tree stage clocked each
SRAM through a copy of the nearest leaf buffer, and for 18 of the 20 SRAMs
that leaf lay behind a clock gate. The equivalence check of the routed
netlist showed the same fault at ``u_fingerprint.u_fp_s0_b0.u_macro.clk``.
The stage now picks its copies only among leaves of the free-running clock.
