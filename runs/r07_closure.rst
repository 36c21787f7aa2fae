..
   ===========================================================================
   r07_closure.rst   Hold correlation, clock tree and cell classes
   ===========================================================================

============================================================
R07: hold correlation, clock tree and placed cells by class
============================================================

1. Hold: flow against sign-off
==============================

R06 signed off with +1.9 ps of hold at FF, while the flow's own analysis of
the same layout (``9_eco``) read +6.5 ps, and its repairs aimed at 15 ps.
The ten worst FF hold endpoints of the R06 sign-off, and its ten worst SS
setup endpoints, were timed again in the flow's session (``flow/load.tcl``,
the flow's constraints, one corner loaded) on the R06 database, once with
the flow's parasitics and once with the SPEF that sign-off extracted, by
``make correlation`` (``scripts/correlation.tcl``) with
``CORRELATION_SPEF`` set to each file. The slacks are listed below, in ps.

==============================================  ========  ==========  ==============
Endpoint (hold, FF)                             Sign-off  Flow, own   Flow, sign-off
                                                          extraction  extraction
==============================================  ========  ==========  ==============
``u_way_s0_w2.u_bank_high.u_macro/wd_in[125]``       1.9         6.5             2.6
``u_way_s0_w3.u_bank_high.u_macro/wd_in[124]``       5.2         7.9             5.3
``u_way_s0_w3.u_bank_high.u_macro/wd_in[125]``       8.5        11.1             8.6
``u_way_s0_w2.u_bank_high.u_macro/wd_in[124]``      11.7        17.4            12.5
``u_way_s0_w3.match/SI``                            11.8        16.6            11.8
``u_command.packet5[110]/D``                        12.9        15.3            12.9
``u_update.u_queue.g_entry[2].stored[111]/SI``      13.0        16.9            13.0
``u_way_s0_w0.u_bank_high.u_macro/wd_in[78]``       13.5        15.7            13.4
``u_way_s0_w1.u_bank_low.u_macro/wd_in[5]``         13.6        16.2            14.3
``u_way_s1_w3.u_bank_low.u_macro/wd_in[123]``       13.7        15.5            13.7
==============================================  ========  ==========  ==============

===============================================  ========  ==========  ==============
Endpoint (setup, SS)                             Sign-off  Flow, own   Flow, sign-off
                                                           extraction  extraction
===============================================  ========  ==========  ==============
``u_counters.g_counter[3].g_event.count[27]/D``      12.6         4.6            12.7
``u_counters.g_counter[3].g_event.count[31]/D``      15.7         8.1            15.8
``u_counters.occupancy[31]/D``                       18.5        11.3            18.4
``u_counters.occupancy[30]/D``                       21.5        13.8            21.4
``u_counters.g_counter[0].g_event.count[31]/D``      25.8        18.0            25.9
``u_counters.g_counter[7].g_event.count[28]/D``      29.1        22.3            29.2
``u_counters.g_counter[0].g_event.count[29]/D``      30.3        21.8            29.8
``u_update.u_main.target_way[0]/D``                  31.7        22.1            26.0
``u_update.u_refresh.finished_time[20]/D``           32.7        28.6            31.6
``u_update.u_refresh.finished_time[13]/D``           35.4        30.7            33.8
===============================================  ========  ==========  ==============

The term that differs is the extraction. The layout tool's extractor gave
13% more capacitance per net than the pattern-rule extraction that sign-off
runs (median over 52,849 nets, 129.2 pF against 120.1 pF in all), with the
same resistance within 2%. The extra load slowed both data and clock, so
the flow read setup 4 to 10 ps low and hold 2 to 6 ps high. With sign-off's
SPEF, the flow's session agrees within 0.8 ps on nine of the ten hold ends
and within 1.6 ps on nine of the ten setup ends. The exception is
``target_way[0]``, read from an SRAM output, 5.7 ps low in the flow. Derates,
clock propagation, CRPR and the port delays are the same in both, and a
session with the slow and fast corners loaded gave the same hold figures
on these ends as one with the fast corner alone. The extractor's
own settings (coupling threshold, merge resistance, resistance from the
LEF, its older engine) moved the capacitance by at most 4%.

Routed stages are therefore extracted by ``flow/extract.tcl``, which runs
the same pattern-rule extraction with the cut resistances of the
platform's ``setRC.tcl``, and timed by ``flow/timing.tcl`` on that SPEF.
The ECO repairs on it too. On the first layout built so (commit
``91e2e17``), ``signoff run --only timing`` read +12.6 ps setup and +4.3 ps
hold, where the flow read +12.7 ps and +5.0 ps.

One more cause stood behind the thin margin. The ECO's hold repair ended
at +15.1 ps in its own view, on estimates of the nets it rewired, and the
layout read +5.0 ps once routed and extracted. In one trial it read
-4.0 ps. The ECO therefore runs twice (``9_eco_1`` from ``7_finish``, and
``9_eco`` from ``9_eco_1``), each round on the extraction of the layout
before it, and the second round pads what the first left. Its margin is
6 ps, which covers the top level's flat timing (hold inside a block 4 to
6 ps worse than alone) and the 0.7 ps by which the flow still reads hold
high. The margin before extraction (clock tree and global routing) is
8 ps, because worst hold fell 6.6 ps from the tree's estimates to the
routed extraction in trial F3 (+8.1 ps at ``5_cts``, +1.5 ps at
``7_finish``).

The first sign-off of the layout with the refresh lanes (commit
``bb3c161``) showed one more term. It failed hold at FF by 1.8 ps on
``scan_in[7]`` to ``u_way_s1_w0.key[4]/SI``, where the flow had read
+6.4 ps. The port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off times each corner alone and takes
the register nearest the fast corner's mean, while the flow's session with
both corners took one register for both, which the fast corner clocks
about 10 ps later. Every input's hold at FF therefore read about 10 ps
high in the flow. The second ECO round now loads the fast corner alone and
repairs hold only, and ``flow/timing.tcl`` reads setup with the slow
corner alone and hold with the fast corner alone. On the same layout
that round found -13.1 ps and added 12 cells, and the flow then read
+6.3 ps of hold. With one corner loaded the flow reads those port ends
2.7 ps lower than sign-off (``make correlation`` on the failing run).

2. Clock tree
=============

The R06 tree (RVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, clusters of 20
sinks) had 1,244 buffers, 6 to 9 levels from the port to a register, and
an estimated insertion of 360.5 to 382.1 ps at SS. The deepest paths run
through the 60 clock gates, which sit five levels down and drive two more
levels of their own, and the free-running branches are padded with
single-fanout buffers to match them. The worst setup path of R06 shows the
cost. Its two counter registers were clocked through 9 and 6 levels, and
with 5% OCV on about 350 ps of unshared tree the capture clock read 63 ps
before the launch clock after 10 ps of CRPR.

The trials below started from the ``3_place`` database of commit
``91e2e17`` and ran the tree, routing, finishing and the ECO with 4
threads. Insertion, depth and buffers are the tree builder's report at
SS. Port skew is the flow's check of the port registers at the tree, and
setup, hold and cells are the flow's figures on the sign-off extraction
after the ECO. The base run used 8 threads and, like E1 and E3, one ECO
round. The others ran two.

=====  ==========================  ===============  ======  ================  ========  =====  ======  =======  ======
Trial  Tree buffers, cluster       SRAM clock       Hold    Insertion (ps)    Depth     Port   Setup   Hold     Cells
                                                    margin                               skew   (ps)    (ps)
=====  ==========================  ===============  ======  ================  ========  =====  ======  =======  ======
base   RVT x4 x8 x12f, 20          twin of leaf     15      360.5 to 382.1    6 to 9    20.2   +12.7   +5.0     50,261
E1     LVT x4 x8 x12f, 20          twin of leaf     15      329.7 to 348.5    8 to 10   18.0   +44.0   -2.5     49,887
E3     RVT x4 x8 x12f, 20          one level up     15      360.5 to 382.1    6 to 9    30.8   +3.4    +15.1    49,587
F1     LVT x4 x8 x12f, 20          one level up     15      329.7 to 348.5    8 to 10   50.5   +31.2   +8.9     49,651
F2     LVT x4 x8 x12f, 20          one level up     8       329.7 to 348.5    8 to 10   50.5   +37.6   +6.4     48,112
F3     LVT x4 x8 x12f, 20          twin of leaf     8       329.7 to 348.5    8 to 10   18.0   +40.9   +6.1     48,111
F5     LVT x4 x8 x12f, 20          BUFx16f twin     8       329.7 to 348.5    8 to 10   17.7   +45.6   +6.2     48,209
F6     LVT x8 x12f x16f, 30        twin of leaf     8       289.5 to 307.1    7 to 9    13.6   +30.8   +6.7     46,431
=====  ==========================  ===============  ======  ================  ========  =====  ======  =======  ======

LVT buffers took 30 ps off the insertion, and larger buffers with clusters
of 30 took 40 ps more and 148 buffers off the tree. Feeding the SRAM clock
twins one level higher clocked the SRAMs with their registers, but the
long wires it hung on upper nets pulled the port registers 50 ps from the
mean, against the limit of 30, so the twin stays beside its leaf. F6 was
taken (commit ``b66ab20``). Its best setup among the trials was not the
reason, since the trials differ by about 15 ps from run to run at equal
settings. It was taken for the shortest insertion, the fewest cells and the
smallest port skew. ``make eco views`` with 8 threads at ``b66ab20``
repeated F6's figures exactly.

The final tree at SS is a ``BUFx16f`` root, three upper ``BUFx16f``
levels, then ``BUFx16f``, ``BUFx12f`` and ``BUFx8`` leaves, about 35 to
50 ps a level. A path through a clock gate takes five levels, the gate
(``ICGx6p67DC`` or ``ICGx8DC``) and one more buffer. The worst setup path
of the flow's analysis at ``b66ab20`` is shown below with its clocks.

::

   Startpoint: u_config.seed0[18]$_DFFE_PP_
   Endpoint: u_hash.mix0[71]$_DFF_P_
      9.1    9.1 ^ clk (in)
     34.1   43.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     42.6   85.7 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     40.2  125.9 ^ clkbuf_2_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     48.8  174.7 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     50.7  225.4 ^ clkbuf_leaf_15_clk/Y (BUFx16f_ASAP7_75t_L)
     42.0  267.4 ^ clkbuf_5_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     35.2  302.6 ^ clkbuf_leaf_40_clk/Y (BUFx8_ASAP7_75t_L)
   ...
     34.2 1065.2 ^ u_hash.u_gate_mix.u_cell/GCLK (ICGx6p67DC_ASAP7_75t_SL)
     29.7 1094.9 ^ clkbuf_leaf_4__12852_/Y (BUFx12f_ASAP7_75t_L)
    -25.0 1070.6   clock uncertainty
     34.4 1105.0   clock reconvergence pessimism
            30.8   slack (MET)

The refresh lanes (``doc/design_review.rst`` R3-6) later added 1,206
registers. On that RTL (commit ``86bf965``, ``make eco`` with 8 threads)
the tree of clusters of 30 had 1,142 buffers, 8 to 11 levels and 327.6 to
345.8 ps of insertion, and one leaf (``BUFx8``, 78 ps at SS) that ran a
long wire to ``res_valid`` clocked it 33.7 ps from the mean of the port
registers, over the limit of 30 ps. Three trials from that design's
``3_place`` database, with 4 threads, are listed below.

=====  ===============================  ========  ================  =======  =====  ======  =====  ======
Trial  Clusters                         Buffers   Insertion (ps)    Depth    Port   Setup   Hold   Cells
                                                                             skew   (ps)    (ps)
=====  ===============================  ========  ================  =======  =====  ======  =====  ======
R2     30                               1,142     327.6 to 345.8    8 to 11  33.7   +31.1   +6.8   54,516
V1     30, at most 50 um across         1,094     345.6 to 364.2    8 to 10  13.7   +41.6   +6.3   52,890
V2     20                               855       265.7 to 282.8    7 to 8   12.8   +44.1   +6.4   51,666
V3     30, at most 35 um across         1,062     300.2 to 314.2    7 to 9   20.9   +46.8   +6.1   51,958
=====  ===============================  ========  ================  =======  =====  ======  =====  ======

Clusters of 20 gave the shortest and shallowest tree, the smallest port
skew and the fewest cells, and were taken (commit ``bb3c161``). The
figures of the signed-off layout are in ``runs/r08_signoff.rst``.

A trunk pre-routed on M5 and M6 along the spine was not tried. The trunk
with two arms of R03 gave 63 ps of port skew, and the figures above leave
the tree with the smallest share of the period that the trials reached.
Clock gates placed beside their loads were not tried either. The gates
already sit among their registers, since placement puts them by their
fanout, and their branches are two levels deep.

3. Placed cells by class
========================

``make cell-classes`` counts every placed cell of a layout into one class
by its name and master (``scripts/cell_classes.tcl``). The counts of the
R06 layout and of the layout at ``b66ab20`` are listed below.

==================================  ==========  ==========
Class                               R06         b66ab20
==================================  ==========  ==========
synthesized logic                   33,607      33,654
clock tree buffers                  1,244       1,068
SRAM clock buffers                  20          20
clock gates                         60          60
tie cells                           4           4
port buffers                        326         326
scan chain output buffers           10          10
scan enable tree                    724         734
hold buffers on SRAM inputs         626         320
hold buffers on scan links          6,807       4,193
hold buffers elsewhere              1,727       1,083
setup repair buffers                4,657       4,645
setup repair, rebuilt logic         295         202
slew repair buffers                 128         112
placed cells                        50,235      46,431
==================================  ==========  ==========

Hold buffers were the largest class that layout added, 9,160 in R06, and
most of them sat on scan links, not on SRAM inputs as ``doc/plan.rst``
had said. The flow constraints leave ``scan_en`` free, so the shift paths
from each scan flip-flop's output to the next one's scan input are
repaired for hold, and they were padded to 15 ps. With a margin of 8 ps
set from the agreed analysis, and the tree's shorter unshared paths, hold
buffers fell to 5,596. The SRAM clock arrives after the registers that
launch into the SRAMs (by 40 ps at FF on average in R06, since each twin
drives the macro's 25 fF clock pin), which causes most of the hold buffers
on SRAM inputs. Clocking the SRAMs earlier was tried (E3, F1, F2) and
broke the port skew limit, as section 2 says.

The placed count fell to 46,431, below the 50,000 of the requirements.
No cells were added to make up the difference. The refresh lanes of the
RTL change after the freeze (``doc/design_review.rst`` F-1) later brought
it to 51,676 (R08), and ``doc/plan.rst`` section 7 gives that size.

4. Sign-off of the frozen RTL's layout
======================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``b66ab20`` (the frozen RTL with the flow of sections 1 to 3) ended in
``SIGNOFF PASS`` with every check of the project's own passing, at +30.9 ps
of setup and +5.7 ps of hold. ``signoff run signoff/flt.toml --release``
on the same build, with that record, also ended in ``SIGNOFF PASS``
(29 passed, ``record`` compared). These runs were not committed as the
release, because the refresh lanes changed the RTL afterwards.

5. What was not run
===================

The clock trunk along the spine and clock gates moved by hand were not
tried (section 2). The trials ran with 4 threads, and only F6's settings
were run again with 8 before the RTL change. The sign-off figures of the
final layout are in ``runs/r08_signoff.rst``.
