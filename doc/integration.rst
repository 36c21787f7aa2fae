..
   ===========================================================================
   integration.rst   Notes for chip integration
   ===========================================================================

=============================
Cunene-FLT integration notes
=============================

1. Hand-off views
=================

``make views`` builds the views that the top level reads, from the finished
database. They are listed below.

=====================================  ==================================================
File (under ``build/pnr/``)            Content
=====================================  ==================================================
``flt.gds``                            layout, cells merged from the ASAP7 platform
``views/flt.lef``                      abstract, with every reserved M7 track left open
``views/flt_slow.lib``                 timing model, SS 0.63 V 100 C
``views/flt_typical.lib``              timing model, TT
``views/flt_fast.lib``                 timing model, FF
``views/flt.sdc``                      constraints of the functional mode as signed off
``7_finish.v``                         routed netlist
``7_finish.spef``                      parasitics of the routed netlist
``checks/latency_report.txt``          lookup latency by key bank, stash, miss and answer
=====================================  ==================================================

Each timing model is written in a session with only its own corner loaded,
because a session with several corners gives the fast model the slow
clock-to-output. The models are written with ideal port drivers, so the
top level times its own drivers into the block's pins.

2. Routing over the block
=========================

The top level owns every third M7 track, at x = 0.016 + 0.064 k um with k
divisible by 3, over the whole block. The block puts no signal, clock or
supply shape on those tracks, and the abstract leaves them open. The block
routes no signal or clock on M7 at all, because every free M7 track lies
beside a reserved one. M7 carries only the landing pads of the supply via
stacks from M6 to M8, on free tracks. The block was also timed with a
switching wire on every reserved track (``make m7-aggressors``) and keeps
positive setup and hold slack (R05), with coupling doubled for setup and
dropped for hold. That analysis assumes minimum-width wires on every
reserved track and no timing windows.

M8 and M9 carry the block's supply straps, which are its supply pins. The
top level connects to them from its own grid and must not route signals on
M8 or M9 over the block.

3. Clock and reset
==================

``clk`` enters on the west edge at mid-height. The insertion delay at the
port registers and their spread around the mean arrival are given in the
README's results table, with the run that measured them. The port budgets
of the specification count from the mean clock arrival at the block's port
registers, so the top level balances its own registers to that arrival.

``rst_n`` is synchronous and is registered at the pin. The block ignores
packets from two edges after ``rst_n`` is first sampled low until two edges
after it is first sampled high (``doc/interface.rst`` section 3.2). The
parser must be released from the same reset.

4. Scan
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable and the test enable of every clock gate.
The scan flip-flops have only an inverted output, so a chain may invert
the shifted data. The chain lengths are printed by ``make scan-shift``.
Scan shift is timed at 4.0 ns.
