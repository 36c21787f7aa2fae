..
   ===========================================================================
   r41_trials_1.5.rst   Layout trials and bench probes of release 1.5
   ===========================================================================

==================================================
R41: layout trials and bench probes of release 1.5
==================================================

1. What was run
===============

The bench of 1.5 (``eco/speed_eco_tb.patch``) was run on the RTL of 1.0,
1.1 and 1.3 (1.2 and 1.4 have the RTL of 1.1 and 1.3), for the runs
``ageingwrite``, ``ageingoff`` and ``heldhit`` (``runs/r41/bench_older_rtl.txt``,
``make test-speed-eco-bench-1.4`` for 1.3). The RTL of 1.5 was then laid
out by ``make speed-eco-layout THREADS=8`` four times, each judged by
sign-off's timing group (``signoff run signoff/flt_speed_eco.toml --only
timing``) and, for b and c, by the M7 aggressor check on the final stage:

* a: the flow of 1.4 with the 1.5 constraints, ending at ``9_eco``,
* b: a with the last stage ``10_port_swap`` added (``flow/10_port_swap.tcl``),
* c: b with the event FIFO's region (``flow/speed_eco/event_region.tcl``)
  up to the core's north and west edges, and the first repair round in
  the functional mode,
* d: c with the region 3 um short of both edges, the layout of 1.5.

An earlier layout, from the RTL patch before its start gate
(``age_step != 0`` in ``ready``, found by the bench's ``ageingoff`` run),
read +26.3 ps of setup and +6.6 ps of hold in sign-off's timing group. The
one-line change moved the placement enough to lose 27 ps on ``evt_ready``.

2. Bench on older RTL
=====================

Every release before 1.5 refuses ``SET_AGEING`` 0/0 and deletes one entry
of ``ageingoff``'s 400 while ageing is off. The two dropped hit entries of
``heldhit`` age out early in 1.0 (both inputs, with 18 other hit entries
aged) and 1.3 (both inputs), and in 1.1 only with input B, the limit raised
after the hold began. The runs of 1.0 and 1.1 stop at the first ``READ`` of
0x0C, which those releases answer with status 3, after their figures.

==============================  ======  ======  ======  ======
Figure                          1.0     1.1     1.3     1.5
==============================  ======  ======  ======  ======
``ageing_zero_status``          2       2       2       0
``ageing_off_deletes``          1       1       1       0
``held_hit_early_a``            2       0       2       0
``held_hit_early_b``            2       2       2       0
==============================  ======  ======  ======  ======

3. Layout: cause and fix
========================

Trial a missed sign-off by 0.9 ps on ``evt_ready`` to the event FIFO's
``evt_free[1]`` (``runs/r41/setup_worst_a.txt``), with 45 endpoints of the
FIFO under 15 ps. The flow's second round had read the path at +5.3 ps:
its constraints leave ``scan_en`` free, and their input budget counted
from a register whose clock arrived at 320.2 ps against sign-off's 326.8
ps. Every cell of the path but the capture register was already SLVT at
its largest size, and ``repair_timing`` on the path, with cell moves or a
higher area allowance, changed nothing. Stage ``10_port_swap`` stepped the
capture registers of the input paths one threshold faster (b), which
brought sign-off to +8.0 ps but left the M7 aggressor check at -11.7 ps on
``evt_data[108]`` (``runs/r41/m7_worst_b.txt``). Slowing the FIFO's gated
clock leaves by a threshold step gained nothing there: the same
registers' output paths to ``evt_data`` then failed the check by 15 to 29
ps.

The FIFO sat 60 to 200 um east of the event pins, in the channels between
the key banks, at y 104 to 155 um, while the pins are on the north edge
at x 3 to 81 um. Its registers and the gates before their data pins that
drive only them were kept in an inclusive region x 1 to 82 um, y 150 to
202 um (1,046 registers and 444 gates). A first form with the registers
alone left the muxes outside and missed by 208 ps at routing. The
legalizer keeps every other cell out of the region, so in c the buffer of
``evt_ready`` sat at y 149.6 um, 53 um from its pin, and the port net of 1
kohm and 4.5 fF put the timing model's setup slack 1.5 ps above the
netlist's in the views check (tolerance 1.0 ps). In d the region stops 3
um short of the north and west core edges, the buffer sits at its pin, and
the views check passes.

==========================================  ==========  ==========  ==========  ==========
Figure                                      a           b           c           d
==========================================  ==========  ==========  ==========  ==========
setup at SS, sign-off                       -0.9 ps     +8.0 ps     +21.4 ps    +33.6 ps
hold at FF, sign-off                        +6.2 ps     +6.2 ps     +5.8 ps     +6.7 ps
flow's setup at ``9_eco``                   +5.3 ps     +5.3 ps     +14.3 ps    -0.2 ps
cells swapped by ``10_port_swap``           --          103         108         2
M7 aggressor check, setup                   --          -11.7 ps    +1.8 ps     +13.8 ps
M7 aggressor check, hold                    --          +8.0 ps     +6.3 ps     +3.7 ps
views check                                 --          --          fails       passes
cells (flow report)                         49,076      49,076      49,410      49,253
==========================================  ==========  ==========  ==========  ==========

Trial c's port swap read the input paths at +8.7 ps before and +13.6 ps
after, and hold at FF fell from +8.0 to +5.8 ps on a scan link between two
of the FIFO's registers that it made SLVT. In d it stepped one capture
register and one hold buffer, from -0.2 to +14.0 ps
(``runs/r41/port_swap_d.txt``). The views check ran on c and d only.
The first round in the functional mode changed nothing on trial a's
layout, where it repaired the same 10 cells and 27 resizes as with the
flow's constraints. Trial b's full sign-off run failed only the design
check (15 bench entries, at most 12) and the missing record: power 155.58
mW, faults 6 of 6, every other check passing.

4. Not run
==========

The region was not tried at other bounds or without the gates two levels
deep, and no useful skew by inserted clock buffers was built. Trial c was
built twice, in two build folders, with byte-equal final DEFs
(``ed6ed8865ade0086``), and so was trial d (section 1 of
``runs/r42_layout_1.5.rst``).
