..
   ===========================================================================
   plan.rst   Specification of structure, floorplan and clocking
   ===========================================================================

=====================
Cunene-FLT plan
=====================

1. Design
=========

Cunene-FLT is the exact-match flow lookup table of one 400GbE port
pipeline. The parser delivers at most one 112-bit key every second cycle of
an 840 ps clock, which is 595 M lookups/s, the minimum-frame rate of
400GbE. The block finds the key in a two-way d-left hash table of 4,096
entries or in a stash of 8 entries and returns its 16-bit action exactly
12 cycles after the key input register. Misses are learned into the
emptier of the two candidate buckets, idle entries are aged out, and both
are reported on the event port. The block is flat, in ASAP7, with 20 SRAM
macros. The external behaviour is specified in ``doc/interface.rst``.

The scheme follows the hash table with an overflow CAM of the DDR3
Hash-CAM flow lookup paper (Section III, Proposed Lookup Scheme), with
two subtables in place of its two hash functions over one memory, a flop
stash in place of the CAM, and a single update block in the manner of its
Section IV.B (Design of the Update Block). The way tiles take from the
PLUG slides (PLUG Hardware) the idea of moving the computation to the
memories and routing every tile with the same delay.

2. Table organisation
=====================

2.1 Hash
--------

Each subtable has its own CRC polynomial and its own seed, mixed into the
key by a lane-wise addition (``doc/interface.rst`` section 7.1). A single
polynomial for both subtables would make ``b1`` a fixed function of ``b0``,
so that keys colliding in one subtable always collide in the other. With
the two polynomials the 30 rows of ``b0``, ``fp`` and ``b1`` have full rank
over the key (``scripts/hash_rank.py`` prints 30 of 30, and 21 of 30 with
one polynomial for both). The addition's carries make the mix nonlinear,
so a new seed changes which keys collide.

2.2 Memories
------------

The memories are listed below. The macros have no write mask, so every
partial write is a read-modify-write.

==================  ================  =====  ==============  ======================================
Memory              Macro             Count  Size (um)       Organisation
==================  ================  =====  ==============  ======================================
Fingerprint banks   fakeram_256x64    4      16.72 x 42.0    2 per subtable, bucket bit 0 picks the
                                                             bank, bits 8:1 the word, 4 slots of
                                                             {valid, age[2:0], fp[11:0]}
Key banks           fakeram_256x128   16     16.72 x 84.0    per way a high bank (key 111:48) and a
                                                             low bank (key 47:0, action), each word
                                                             holding buckets 2n and 2n+1
Stash               flip-flops        8      --              valid, age, key, action
==================  ================  =====  ==============  ======================================

The macro area is 16 x 1,404.5 + 4 x 702.2 = 25,281 um2.

3. Lookup pipeline
==================

The pipeline is cut so that every outcome has the same number of
registers from the key input register (edge 0) to the result output
register (edge 12). The stages are listed below.

====  ===========  ==============================================================
Edge  Region       Registered at this edge
====  ===========  ==============================================================
0     west         key input register, configuration flag, back-to-back drop
1     west         seed mix of both subtables (four 28-bit additions each)
2     west         both CRCs: bucket indices and fingerprint
3     west         fingerprint banks sample the address
4     west         fingerprint compare, way enables, slot state, in-flight record
5     spine        bank command register, one command word for all eight tiles
6     tiles        key banks sample the command, tiles keep a copy of the key
7     tiles        half select, 112-bit compare, match and action register
8     spine, east  match and action registers at the east end, stash compare
9     east         resolve, refresh and learn requests, configuration execute
10    east, west   learn status and queue answer from the update engine
11    east         result format
12    east         result output register
====  ===========  ==============================================================

3.1 Cycle budget
----------------

The period is 840 ps and setup uncertainty 25 ps, which leaves 815 ps.
Sign-off adds 5% derate on cells and nets and 10% on the macros' delays,
whose views are typical only. In releases 1.0 to 1.4 that derate reaches
only the macros' clock-to-output, and their setup and hold checks stay at
the typical view's 50 ps at every corner. Release 1.5 derates the checks
by 10% as well, to 55 ps (section 13.2). The tightest stages are:

* Edge 6 to 7 in the tiles: macro clock-to-output 218 ps, plus 10% is
  240 ps, leaving about 520 ps after flop setup for the half select, the
  112-bit compare (XOR and a seven-level AND tree) and the match register.
* Edge 5 to 6 on the spine: the command register drives about 250 um of
  wire to the farthest tile, with repeaters, in one cycle.
* Edge 7 to 8: match bits and actions cross from the farthest tile to the
  east end.
* Edges 1 and 2: the seed mix (28-bit additions) and the CRC XOR trees
  (about 56 inputs per output bit) have a stage each.

3.2 Port budgets
----------------

The port budgets of the specification leave the following time inside the
block, after the 25 ps setup uncertainty: key bus 840 - 336 - 25 = 479 ps
to the key input register, result bus 840 - 378 - 25 = 437 ps from the
result output register, and event port 840 - 462 - 25 = 353 ps each way.
Every port is registered directly at its pin except ``evt_ready``. An
event is transferred at the edge where ``evt_valid`` and ``evt_ready`` are
both high (interface section 2), so ``evt_ready`` drives the event FIFO's
pop, its free flags and its count through logic, in the event budget. The
event FIFO is placed under the event pins.

4. Update engine
================

A single update engine writes the fingerprint banks, the key banks and the
stash. Lookups only read. The engine takes a fingerprint bank in every
cycle in which no lookup reads the fingerprint banks, and the command
register in every cycle in which no lookup with a fingerprint hit needs
it. Because packets are at least two cycles apart, at least every other
cycle is free for the engine on both.

4.1 Cycle budget
----------------

At the workload of the specification (a key every second cycle, one in
eight new), a learn arrives every 16 cycles, and once the table is full
ageing must free one entry in the same time. Every hit at a nonzero age
requests a refresh, which at line rate is up to one every second cycle.
The use of the shared resources in 16 cycles is listed below.

==========================  =========================  ===================================
Operation per 16 cycles     Command register slots     Fingerprint bank cycles
==========================  =========================  ===================================
Lookups (8, 7 with a hit)   7                          8 cycles, all four banks
Learn (1)                   2 (compare, write)         3 (read of two banks, write of one)
Age-out (1)                 1 (key read)               shares the scan step
Scan step (1 at step 16)    0                          2 (read, write)
Refreshes (up to 8)         0                          2 each (read, write)
==========================  =========================  ===================================

Lookups leave 9 command slots free in 16 cycles, of which learns and
age-outs take 3. The fingerprint banks are free in 8 of 16 cycles, four
banks at a time, which gives 32 bank cycles. Refreshes take up to 16 of
them, learns and the scan step 5, and 11 remain. Operations on different
banks proceed in the same cycle.

Each fingerprint bank has a refresh lane of its own, and the stash a lane
that only writes ages (``doc/interface.rst`` section 7.4). A bank lane
reads the word in one free cycle and writes it in the next free cycle, and
takes its next request in the cycle of the write, so it finishes a refresh
every 4 cycles while the sequencer and the scanner leave its bank alone.
That is twice the mean load of a bank at line rate, one request in 8
cycles. The hashes spread requests over the banks at random, and a bank
lane holds 8 requests for the runs that fall on one bank. With 4, the burst
of ``test=refreshrate`` dropped up to 2 of 4,040 requests in a run (commit
``21cc43c``), and with 8 none in 20 runs (commit ``6bd117b``). Requests
come from the resolver at the east end, and each lane registers them
before its merge compares, which would otherwise load each bit of the
request with about 90 inputs.

The engine overlaps one key bank operation with refreshes and scan steps,
and holds an interlock on each subtable and bucket pair and stash entry
that an operation in flight uses. A refresh lane holds the bucket of its
refresh from the read to the write, and the sequencer and the scanner check
the bucket of every lane. The lanes grow the update engine from 12,958 to
18,138 cells in synthesis (``make synth``, ``build/syn/units.txt``, at
commits ``d1f43e8`` and ``6bd117b``).

Release 1.1 adds the ageing hold of ``doc/interface.rst`` section 7.4. Each
bank lane reports an overrun, a request that finds its 8 entries full, and
the scanner keeps a 12-bit count of held steps for each bank, with a flag
that says it is not zero. The overrun is registered once in the scanner,
and the count is loaded one cycle after it with 256 x (limit + 1). The
registered overrun holds the bank in the cycle between, so a step that
writes in the cycle after the overrun is held, as the specification
requires. A held write clears the scanner's write enable, and the bank's
writes are registered before they count down, so the count sees neither
the lanes' merge compares nor the bank grant in one cycle. Release 1.0 dropped the request and
the slot could age out at the next step of its bucket.

4.2 Duplicate window
--------------------

A lookup reads its fingerprint word at edge 3 and reaches the engine with
its learn request at edge 9. A lookup that read the word just before a
learn's fingerprint write therefore arrives up to 7 cycles after that
write. Finished learns and refreshes stay in the duplicate checks for 12
cycles, which covers it with margin.

5. Clock and reset
==================

5.1 Clock
---------

There is one clock, ``clk``, at 840 ps in the mode ``func`` and 4.0 ns in
the scan shift mode ``shift``. The clock enters on the west edge at the
spine axis. Sign-off requires every register on a port path to be within
30 ps of the mean clock arrival, and the key registers (west edge), event
registers (north-west) and result registers (east edge) lie up to 300 um
apart.

The plan was an unloaded trunk to the middle of the spine with two arms of
equal length. A trial of that structure put the port registers up to 63 ps
from the mean arrival (``runs/r03_clock_tree.rst``), against about 20 ps
from the tree builder's own balanced tree with a skew bound of 20 ps over
all registers, so the tree is built by the tree builder from the west pin.
The SRAM clock pins are taken off the clock net while the tree is built,
and each SRAM is then clocked through a copy of the nearest leaf buffer of
the free-running clock, which balances it with the flip-flops of its own
tile.

5.2 Reset
---------

``rst_n`` is synchronous, because the ASAP7 scan flip-flops have no
asynchronous reset. It is registered at the port and fanned out through
one balanced register stage per region, so every register sees it after
``d`` = 2 cycles. The reset window at the ports follows from ``d``
(``doc/interface.rst`` section 3.2).

5.3 Scan and clock gating
-------------------------

Every flip-flop is on one of 16 scan chains of about equal length, stitched
by placement (in release 1.2, in the order of the clock tree, section 10.3). ``scan_en`` is the test enable of every clock gate, so the
gates are transparent in shift. Clock gates, SRAMs and the reset fan-out
sit behind wrapper modules.

6. Floorplan
============

The data flow runs west to east along a horizontal spine at mid-height.
The regions are:

* West: key input register, hashes, the four fingerprint banks (subtable 0
  north of the spine, subtable 1 south), fingerprint compare, the update
  engine with its queues, configuration and counters, and the event FIFO
  in the north-west corner under the event pins.
* Way tiles: each tile is a high bank (mirrored, pins east), a channel with
  the comparator and merge logic, and a low bank (pins west). The four
  tiles of subtable 0 stand in a row against the north edge and those of
  subtable 1 against the south edge, all facing the spine. Adjacent tiles
  abut back to back.
* Spine: the band between the rows carries the command, key, write data and
  read-back buses east and the match buses east.
* East: stash, resolver and result output register, under the result pins.

6.1 Outline
-----------

The core is sized from the synthesized cell area and the macro area at 52%
utilization and an aspect ratio of 3:2, rounded to the site width and to
eight rows. The frozen figures are listed below (stash depth 8, RTL freeze
of the README).

=====================================  =====================
Figure                                 Value
=====================================  =====================
Synthesized cell area, with taps       6,439 um2
Macro area                             25,281 um2
Core                                   302.508 x 200.880 um
Die (1.08 um margin on every side)     304.668 x 203.040 um
Utilization at the floorplan           52.2 %
Same, with the refresh lanes (R08)     54.1 %
=====================================  =====================

The refresh lanes (``doc/design_review.rst`` F-1) changed the RTL after
the outline was frozen, and the outline stays, so the utilization at the
floorplan rose to 54.1%. The floorplan check holds the frozen outline to
that figure (``frozen_utilization`` in ``flow/settings.tcl``).

6.2 Regions
-----------

Each way tile is two key banks of 16.72 um with a 16.2 um channel between
them, 49.9 um in all, and the four tiles of a row take 199.6 um. The
fingerprint banks form a fifth pair of the same width west of the tiles,
against the spine, and the east region keeps 21.6 um for the stash, the
resolver and the result register. The west region takes the rest of the
width, about 31 um. The two rows of key banks are 84 um tall each, which
leaves a spine of about 32.9 um. A tile's 850 cells take about 150 um2 of
its channel's 1,360 um2, and the rest of the channel carries the buses
from the spine to the pins of its two banks.

6.3 M7 reservation
------------------

The top level takes every third M7 track (x = 0.016 + 0.064 k um with k
divisible by 3). Each reserved track carries a routing obstruction over
the whole die, and the abstract leaves those tracks open. Every free M7
track lies beside a reserved one, so the top level's buses would couple
into any block wire on M7. Signals and clocks are therefore routed on M2
to M6, and M7 holds only the landing pads of the supply via stacks.

7. Size
=======

The stash depth is the sizing parameter (8 to 24 entries). Its value is
set from measurements to come nearest 50,000 placed cells, counted after
scan, clock tree and hold repair. The figures are listed below (run
records ``runs/r02_stash_depth.rst``).

=====================================  ==============
Figure                                 Cells
=====================================  ==============
Synthesis, depth 16                    39,137
Synthesis, depth 12                    36,953
Per stash entry, synthesis             546
Routed, depth 16 (R01)                 54,862
Routed, depth 9                        50,725
Per stash entry, routed                about 610
=====================================  ==============

Depth 8 gave 50,235 placed cells in R06 and depth 9 gave 50,725 in R02, so
the depth is 8, the lowest that the architecture accepts. The planned cell
budget of the architecture (about 42,000 placed cells) left out most of the
layout's additions and is replaced by these figures.

The layout's additions were then cut at their causes (``runs/r07_closure.rst``).
The hold repair had padded scan links to a 15 ps margin on an analysis that
read hold about 5 ps high, and the clock tree took 360 to 382 ps of
insertion at SS. With the flow timed on the sign-off extraction, a hold
margin of 8 ps before extraction and 6 ps in the ECO, and a tree of LVT
buffers, the frozen RTL placed 46,431 cells (R07). The refresh lanes
(``doc/design_review.rst`` F-1) then added about 5,500 synthesized cells.
The placed cells by class are listed below (``make cell-classes``).

==================================  ==========  ==========  ==========
Class                               R06         R07         R08
==================================  ==========  ==========  ==========
synthesized logic                   33,607      33,654      39,201
clock tree and SRAM clock buffers   1,264       1,088       875
clock gates and tie cells           64          64          64
port and scan output buffers        336         336         336
scan enable tree                    724         734         777
hold buffers on SRAM inputs         626         320         611
hold buffers on scan links          6,807       4,193       3,855
other hold buffers                  1,727       1,083       820
setup and slew repair               5,080       4,959       5,137
placed cells                        50,235      46,431      51,676
==================================  ==========  ==========  ==========

The planned size is therefore about 51,700 placed cells at stash depth 8
(R08, commit ``bb3c161``), 3% over the 50,000 of the requirements. The
stash depth stays at 8, the lowest that the architecture accepts. Hold
buffers remain the largest addition. Most of them sit on scan links, whose
shift paths are repaired for hold in the flow, and the SRAM inputs need
50 ps of hold with the SRAM clock after the registers that launch into
them (by 40 ps on average at FF in R06).

8. Power grid
=============

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that
carry the supply across the block and form its pins. M6 joins M8 through
via stacks whose M7 landing pads sit on unreserved tracks. Macros connect
through M5 straps over their M4 rails. Static drop must stay under 3% per
rail, with 3 mW for each key bank and 2 mW for each fingerprint bank.

9. Release 1.1 ECO
==================

Release 1.1 changes the RTL after hand-off (section 4.1, ageing hold), so
it is built as a functional ECO on the finished database of release 1.0.
The RTL and testbench changes are patches in ``eco/``, which ``make``
applies to a copy in ``build/eco1/src``. The scripts of 1.0 are unchanged,
and ``make`` rebuilds 1.0 first, so its netlist, abstract, timing models
and latency report keep the SHA-256 of R09's manifest.

The ECO runs in the steps below (``scripts/eco1.mk``).

1. The patched copy is synthesized with the script of 1.0.
2. ``scripts/eco_cones.py`` compares the new netlist with the routed 1.0
   netlist by simulating both on the same random values of inputs,
   register outputs and SRAM outputs, which pair by name. A new net that
   equals a routed net while the added registers are cleared is that net
   modified, and where this mends changed ends and changes no other, the
   new logic is built beside the routed net and takes its loads. The
   other changed ends get their fan-in cones copied, stopping at any net
   whose values equal a routed net's. The whole patch is simulated once
   more and must leave no end changed.
3. ``flow/10_patch.tcl`` applies the edits to the 1.0 database, removes
   the gates left without loads, places the new cells by global placement
   with every other cell locked, and legalizes them. Each new register is
   a scan flip-flop, put on the chain of the nearest flop just ahead of it.
   The new registers of one bank (its hold count and flags) share one leaf
   clock net, the one that most of them have among their three nearest
   flops' leaves, so the count's carry paths see no skew; in R12, with a
   leaf chosen for each register, bank 3's count launched 49 ps after it
   captured (``runs/r14_m7_closure.rst``). The new logic is repaired for
   setup to a 60 ps margin on placement estimates with every unchanged
   cell and net untouched. Only the nets whose pins changed are routed
   again.
4. ``flow/10_swap.tcl`` reads the sign-off extraction of the routed patch
   at SS and moves the patch's cells on each path under 50 ps one
   threshold step faster (RVT to LVT, LVT to SLVT), until no such path is
   left. The estimates of step 3 read the patch's worst path 78 ps better
   than the extraction did in R12, and the M7 aggressor check reads it
   about 26 ps worse than the flow. The flavours of a cell differ only in
   the implant layer, so no wire changes, and unchanged cells are never
   swapped.
5. The two repair rounds of 1.0 (``flow/9_eco.tcl``) repair setup at SS
   and hold at FF on the sign-off extraction, fill, and the GDS is merged.

The outline, pins, pin order and M7 reservation do not change. The size
of the ECO is listed below (run R15 at commit ``0951c28``, trials in
``runs/r11_eco1_trials.rst`` and ``runs/r14_m7_closure.rst``).

=======================================  ==========
Figure                                   Cells
=======================================  ==========
logic cells of the patch                 284
registers added (scan flip-flops)        60
buffers of the new logic's setup repair  5
cells of the patch moved RVT to LVT      35
gates removed, left without loads        5
hold buffers added by the repair rounds  9
1.0 hold buffers upsized by the rounds   2
placed cells, 1.0                        51,676
placed cells, 1.1                        52,029
=======================================  ==========

The scan chains grow by the 60 registers, so their lengths differ from
1.0's (``doc/integration.rst`` section 8).

10. Release 1.2 layout
======================

Release 1.2 is a new layout of the 1.1 function (section 9) in the same
outline, with the same pins and pin order, built for fewer cells and less
power. Its RTL is the patched copy that ``make`` already builds for 1.1, and
its flow is the 1.0 flow with two stages of its own (``flow/area/``): the
placement keeps no buffers of the placer's timing trials, and the clock tree
stage strings the scan chains again in the order of the tree. Releases 1.0
and 1.1 keep building from the same checkout (``scripts/area.mk``).

10.1 Baseline
-------------

The baseline is the 1.1 RTL through the 1.0 flow unchanged, to the routed
and extracted layout of its two ECO rounds (``make area-baseline``, run
R19). Every 1.2 figure below is taken at the same stage (``9_eco``). Its
cells fall into the classes below (``make cell-classes``).

=======================================  ==========
Class                                    Cells
=======================================  ==========
synthesized logic                        39,647
clock tree buffers and SRAM clock        1,172
hold buffers on scan links               4,200
hold buffers on SRAM inputs              1,470
hold buffers elsewhere                   818
setup repair buffers                     4,767
scan enable tree                         807
slew repair buffers                      239
other repair and port cells              507
placed cells                             53,627
=======================================  ==========

Two classes were taken up at their causes. The scan links' hold buffers
come from chains stitched by location after placement, before the clock
tree exists, so two flops in a row sit on different leaves in two thirds
of the links. The setup repair buffers were broken down by
``make area-repair-causes`` (``scripts/repair_causes.py``). Of R19's 5,567
``rebuffer`` cells, 796 are fed from ``scan_en`` and are counted in the
scan enable tree, and 4,721 were put in by the timing-driven global
placement, which keeps the buffers of its own trial repairs. Of these,
3,966 lie outside the ``scan_en`` tree, and 99% of them sat on paths with
positive slack in the placed layout (ideal clock). Every timed setup
repair buffer ended the flow with over 50 ps at the pin that drives it,
87% with over 100 ps. These figures are taken with the buffers in place, so they
show where the buffers sit, not that they can go. Runs R21a and R21b
(section 10.4) take the two changes apart.

10.2 Placement
--------------

Placement is timing driven as in 1.0, but the placer keeps no buffers of its
trial repairs (``-keep_resize_below_overflow 0``), so the netlist enters the
clock tree stage as synthesis left it, with the slew repair's buffers on
long and wide nets. Behind the tree this netlist misses setup by up to
452 ps, mostly on nets of high fanout that the slew repair buffers in
chains, such as ``evt_ready`` to the event FIFO's 130 data registers. The
setup repair then builds those trees for timing, where it needs them (2,495
buffers put in and 527 taken out in R22). The chains of 1.0 are still
stitched by location after global placement, so the placed netlist has
complete chains for the early checks. Their links are replaced behind the
tree.

10.3 Scan chains by clock leaf
------------------------------

Once the tree and the SRAM clock buffers stand, ``flow/area/scan_by_leaf.tcl``
takes every scan input off its net, removes the buffers and inverters that
then drive nothing (7 in R22), and strings the 11,754 scan flops again in a
depth-first walk of the clock tree from the ``clk`` port. The input buffers
of the ``scan_in`` ports stay at the heads of the chains. At each tree net
the walk takes the net's own flops nearest first, and then the child
subtree whose flops' centroid lies nearest, until none is left. The flops
of one leaf are therefore consecutive, and neighbouring leaves in the walk
are siblings or near cousins in the tree. The walk starts in the south-west
corner, where the scan ports lie, and is cut into 16 chains of 734 or 735
flops, each from ``scan_in[i]`` to the buffer that drives ``scan_out[i]``.

Hold on a link between two leaves depends on how much clock path the two
do not share, since the on-chip variation derate (5%) applies to that part
on both sides. In R19, links between leaves that part within four levels of
the leaves took 0.03 hold buffers each, and links that part nearer the root
took 0.3 to 0.9 each. The walk orders by the tree rather than by arrival.
Ordering sibling subtrees latest first, tried on R19's tree, lengthened the
chains' wire from 42 to 53 mm and left more links whose capture clock
arrives over 3 ps after the launch clock (72 against 52).

A link whose capture leaf arrives later than its launch leaf by more than
the hold margin needs either a lock-up latch or hold buffers. Each of these
links took one or two buffers. A lock-up latch is also one cell, about
three times a buffer's area, and it loads the leaf clock and switches every
cycle in functional mode, so no lock-up latch is used and the timing
repair behind the tree pads the links. A latch would be the better choice
for a link that needed three or more buffers, which none did. In R22 the
repair put 19 buffers on scan links, four of them on the link from
``scan_in[0]``, whose input delay is 0 ps at hold.

The chains of R22 are listed below (``reports/5_cts_scan_chains.txt``).
Depth counts tree nets from the ``clk`` port's net (depth 0).

=================================  ============
Figure                             R22
=================================  ============
chains                             16
flops per chain                    734 or 735
leaves per chain                   37 to 59
links between leaves               715
of these, parting at depth 7 to 9  594
of these, parting above depth 5    18
link wire (Manhattan)              42.4 mm
port links (Manhattan)             55 to 362 um
cells on scan links                19
lock-up latches                    0
=================================  ============

Only chain 0 starts beside its port, since the walk is cut wherever a chain
is full. The other port links run up to 362 um. They are timed like the
other ports (``signoff/flt_area.toml``): half of the 840 ps period at each
end in functional mode, where ``scan_out`` follows the last flop's output,
and 2.0 ns of the 4.0 ns shift period in shift. The repairs buffer them for
slew and timing, and those buffers count as slew or setup repair, not as
cells on scan links.

The shift mode is unchanged: 250 MHz with ``constraints/flt_shift.sdc``, and
``scan_en`` the only control, also the test enable of every clock gate. The
gated leaves are walked like any other, behind their gate. The functional
mode is timed with ``scan_en`` at 0. The flow's own constraints leave
``scan_en`` free, so the repairs time the links at the functional period,
which covers shift setup. Shift hold is covered too, since
``flt_shift.sdc`` has the flow's 8 ps hold uncertainty and derates and the
same 0 ps hold input delay at ``scan_in``, and the repairs aim at FF. The
``scan_en`` tree itself is timed only by the flow (section 10.5). The chain
trace fails on a scan flop that lies on no chain or on two, and
``make scan-shift`` shifts a pattern through every chain of the final
netlist. The order of each chain is handed off as ``views/scan_order.txt``
(``doc/integration.rst`` section 12).

10.4 Size and power
-------------------

The classes below compare the baseline (R19), the first trial (R20, whose
restitch removed the ``scan_in`` input buffers), the two changes apart
(R21a: the restitch on 1.0's placement; R21b: 1.2's placement with chains by
location) and the 1.2 layout (R22), all at ``9_eco``.

=================================  ========  ========  ========  ========  ========
Class                              R19       R20       R21a      R21b      R22
=================================  ========  ========  ========  ========  ========
synthesized logic                  39,647    39,935    39,538    39,967    39,968
clock tree and SRAM clock          1,172     943       1,172     943       943
cells on scan links                4,200     27        40        4,328     19
hold buffers on SRAM inputs        1,470     1,104     1,986     863       1,022
hold buffers elsewhere             818       1,475     1,217     1,087     1,576
setup repair buffers               4,767     2,337     5,030     2,311     2,534
slew repair buffers                239       1,412     226       1,444     1,434
scan enable tree                   807       453       758       446       459
other repair and port cells        507       533       619       521       531
placed cells                       53,627    48,219    50,586    51,910    48,486
SLVT share                         5.3%      3.8%      7.2%      3.4%      5.9%
``power_mw``                       142.72    142.12    142.62    142.27    142.17
=================================  ========  ========  ========  ========  ========

Each change alone leaves the placed cells above 49,000. The restitch takes
the scan links' hold buffers out with either placement. The placement
change takes about 2,500 setup repair buffers out and puts about 1,200
slew repair buffers in. The setup repair buffers that remain in R22 split a
register's loads so that the late one is driven alone, and most end with
slack (90% with over 100 ps at the pin that drives them). The hold buffers
elsewhere grew by 758 over R19, most on register inputs (1,158 of them in
R20), while those on SRAM inputs fell by 448.

Power is the sign-off figure (``power_mw``), from the workload run's
activity at the typical corner, with the SRAMs' stated power added. R22
saves 0.55 mW on R19, 0.40 mW of it in the clock tree, and its split by
cell group (``scripts/power_split.py``) is in ``runs/r22/power_split.txt``.

10.5 Open points
----------------

* The ``scan_en`` tree, to every scan enable and clock gate test enable, is
  timed by the flow at 840 ps with ``scan_en`` free (setup at SS and hold
  at FF, in ``reports/9_eco_timing.txt``), but by no sign-off mode, since
  both hold ``scan_en`` constant. This is as in 1.0 and 1.1.

11. Release 1.3 ECO
===================

Release 1.3 changes the function of 1.2 in three points and is built as a
functional ECO on the finished 1.2 database, as 1.1 was on 1.0. A step
deletes every slot at or above the age limit in a held bank too, two
counters show the refresh requests dropped and the ageing holds started,
and the status register shows which banks are held (``doc/interface.rst``
sections 5.4, 7.4 and 8). The RTL and testbench changes are patches in
``eco/`` that ``make`` applies after those of 1.1 to a copy in
``build/eco2/src`` (``scripts/eco2.mk``). Releases 1.0 to 1.2 keep
building from the same checkout.

11.1 Ageing rule
----------------

The scanner has deleted every slot at or above the limit since 1.0, in the
table and the stash, so a lowered limit never let an age wrap through its
three bits there. The hold of 1.1 is the exception: a held step writes
nothing, so after ``SET_AGEING`` lowers the limit, a held bank keeps its
slots above the new limit until the hold ends, up to *L* + 1 sweeps later.
In 1.3 such a step runs unheld when its bucket holds a slot above the
limit, or at the limit while the limit is below the one that the hold
started with. Each bank keeps that limit in three registers beside its
hold count, loaded with the count at each overrun. A slot at the limit of
its own hold leaves the step held, since it may be the slot whose refresh
was dropped.

The unheld step writes the word that every unheld step writes, so the
write data to the four fingerprint banks does not change, and only the
hold itself is gated. That keeps the patch off the 256 write data inputs
of the banks: a first form of the RTL, in which a held step cleared the
deleted slots and kept the others at their age, changed all of them and
took 1,851 cells. The compares of the four ages with the limit are
registered as the word is read (eight registers), so the hold's gate
depends on registers and the hold flags alone, and no compare lies on the
path from the bank's read data to its write enable.

11.2 Drop and hold counters
---------------------------

Each lane gives a drop when a request finds it full and does not merge,
and registers it beside itself (five registers), since a drop comes late
from the merge compare over the queue and the finished window, the lanes
lie up to 70 um apart and the counters 40 to 110 um away. Lookups request
at most one refresh every second cycle, so one lane at most drops or
overruns in a cycle, and each counter adds the OR of its inputs. Hold
starts are the bank overruns that the scanner already registers beside its
hold counts. The counters are two more of the event counters (indexes 12
and 13), and a ``CLEAR`` in the cycle of an increment keeps the increment.
Each takes its OR through one more register beside it, since without it
the path from the stash lane's drop register through the counter's carry
chain had 3.2 ps of setup slack at SS in the first layout with the whole
patch (R28).

The register read of 1.2 is left as it was. A ``READ`` of 0x0C or 0x0D, and
a ``CLEAR`` of either, set one of three select registers at edge 10, and a
``READ`` of 0x15 captures the four hold flags there. The result stage
(edge 11) ORs the counter or the flags into the answer's data and answers
such an operation as done, so the answer reads the new counters one cycle
after the others. A drop passes four registers (the lane's request, its
drop register, the counter's input register and the counter), and an
overrun three, from a request that resolve makes at edge 9. The interface bounds the delay from a lookup to a
``READ`` that counts it at 24 cycles, which the testbench checks, so that
the placement of these registers can change without changing it.

11.3 ECO
--------

The stages of 1.1 run on the final 1.2 database (``9_eco``) and its
sign-off extraction, with the settings of 1.3 in ``flow/eco2/``.

1. The copy with both patches is synthesized with the script of 1.0.
2. ``scripts/eco_cones.py`` finds the changed fan-in cones. It simulates
   both netlists on random values, which hit a ``READ`` or ``CLEAR`` of
   one register index about once in 30,000 words. So a share of the words
   holds each such operation on the new indexes
   (``flow/eco2/patch_force.txt``). Without it, a decode of the counters'
   clear in 1.2 passed for the new counters' clear, and the patched
   counters failed the equivalence check (R26). Every modified net is
   tried as a place to build the new logic beside the old, nearest the
   change first, and a net whose values are the inverse of a placed one is
   reused through an inverter. A bank lane's drop register takes one AND
   gate of up to five placed nets where their values equal the drop and Z3
   proves it for every state of the registers (``--and-of-placed``). That
   holds for lanes 0, 2 and 3, whose compares of 54 cells each are then
   not copied. Lane 1's AND matched every simulated word of the search but
   not 3 of 131,072 others, and Z3 refuted it, so its compare is copied
   (R31).
3. ``flow/10_patch.tcl`` applies them with every other cell locked, places
   the new cells and routes the changed nets. The new registers of one bank
   (its hold limit), the eight compares, each lane's drop register, the
   answer selects and each half of a new counter form groups, and each
   group takes one leaf clock net, chosen as in 1.1 among the flops of its
   own clock root, so none sits on a gated leaf. Each new register goes on
   the scan chain of the nearest flop on its own leaf, just ahead of it,
   so every link between leaves stays where the order of the clock tree
   put it (section 10.3). A group of 16 on one leaf lengthened one chain,
   to chains of 734 to 768 flops against the floorplan check's spread of
   7, so the walk of the 16 chains is then cut again into chains that
   differ by 7 at most, each cut as near its old place as that allows
   (``flow/eco2/rebalance_chains.tcl``). Cut into equal lengths, a chain's
   new last flop lay far from the chain's tail and missed its
   ``scan_out`` budget by 65.2 ps (R28). Only the links at the moved
   cuts change, and ``views/scan_order.txt`` is written again. The new
   nets get electrical repair only (``repair_design``), and their setup
   is left to the first repair round: setup repair on placement estimates
   added 52 to 104 cells here that the extraction did not need (R31).
4. ``flow/10_swap.tcl`` moves the patch's late cells one threshold step
   faster on the extraction of the routed patch.
5. The two repair rounds of 1.0 finish the layout. The first reads, at the
   slow corner, the extraction of ``10_swap`` with the top level's M7
   wires beside it, their couplings counted twice to ground as in the M7
   aggressor check, and repairs setup on it to 10 ps before anything else:
   its first ``repair_design`` turns the timer to the router's estimates on
   every net, which read R29's ``10_swap`` at +14.7 ps where this
   extraction reads -84.6 ps. The repair takes the layout tool's few-cell steps,
   then sizing, pin swaps and buffers (``tools/layout_hooks.tcl``). At
   15 ps the last step buffered 452 cells (R31).

The outline, pins, pin order and M7 reservation do not change.

11.4 Scan chain tails
---------------------

The scan stitch puts a buffer (``scan_out_buffer_0`` to ``15``) after the
last flop of each chain, ahead of the port's output buffer. The setup
repair after the clock tree removes buffers where it rebuilds a net, and
took four of them, in 1.2 those of chains 5, 8, 9 and 15 (its log counts
527 buffers removed in that step), and in 1.0 and 1.1 those of chains 4, 7,
11 and 12. On those chains the last flop drives the output buffer through
the repair's own buffers and inverters (``rebuffer*``, ``load_slew*``),
which carry the scan data as well. The chain report of 1.3
(``reports/10_eco_scan_tails.txt``) lists each chain's last flop and the
cells from it to the port.

11.5 Size, timing and verification
----------------------------------

The size of the ECO is listed below (run R32, ``make eco2``), beside
R29's. R29's patch stage repaired setup to 60 ps on placement estimates,
and its first repair round kept 35 ps of setup at SS on the router's
estimates, because the M7 aggressor check read the whole patch 33.7 ps
below the flow (R28). In R32 the patch stage repairs electrical rules
only, the drop gates of three bank lanes are proved ANDs of placed nets,
and the first round repairs setup on the extraction with the M7 couplings
(section 11.3, ``runs/r31_trials_1.3.rst``).

=======================================  ==========  ==========
Figure                                   R29         R32
=======================================  ==========  ==========
logic cells of the patch                 684         548
registers added (scan flip-flops)        98          98
buffers of the patch stage's repair      104         15
cells of 1.2 removed, left without       67          67
loads
cells of the patch swapped to a faster   0           215
threshold
cells added by the repair rounds         582         24
cells of 1.2 resized by them             475         48
cells added, as sign-off counts them     1,468       685
placed cells, 1.2                        48,486      48,486
placed cells, 1.3                        49,887      49,104
=======================================  ==========  ==========

The target of 800 cells added is met with 685 (R32). The flow's extracted
timing of R32 has 26.4 ps of setup at SS and 7.8 ps of hold at FF, the
M7 aggressor check +6.4 ps of setup and +10.4 ps of hold, and 6.0% of the
cells are SLVT.

The function of 1.3 is checked by these runs, each of which must pass:

* the bench of 1.3 with the runs ``lowerlimit`` and ``lanemerge`` and the
  new registers read in ``hotbank``, ``refreshlane`` and ``reset``
  (interface section 7.4), and the same bench on the RTL of 1.2, whose
  lowered-limit run must show late deletes (``make eco2-bench-1.2``);
* three fault patches that the bench must catch (``[[fault]]`` in
  ``signoff/flt_eco2.toml``);
* the protocol models with the 1.3 rule (``make model``,
  ``doc/model.rst`` section 5);
* the mutation run on every new logic line (``make eco2-mutants``), in
  which three mutants still survive (README, known limits);
* equivalence of the final netlist with the RTL of 1.3, scan shift through
  every chain, the latency report, the layout targets, port skew, the
  floorplan check, the views check, cell classes with 1.2's limit of 600
  cells on scan links, and the M7 aggressor check (``make eco2-checks``).

12. Release 1.4 speed grade
===========================

Release 1.4 is a faster grade of the 1.3 function: the core clock runs at
770 ps (1,298.7 MHz), and a lookup every second cycle gives 649 M
lookups/s, 9% above the minimum-frame rate of 400GbE, which is the reason
for the period. The bench measures lookups at 649 M lookups/s with one key
in eight missed and learned. Other mixes on the key bus, such as inserts
in every free slot, are not measured. The latency stays 12 cycles for
every outcome, and the block keeps the outline, pins and pin order, the 20
macros and the M7 reservation of 1.3, so it takes the same slot at the top
level. The grade is a new layout, not an ECO. Its copy of the RTL is 1.3's,
with the grade's clock in its design description (``make speed-source``),
and its limits are the specification's for the grade
(``signoff/flt_speed.limits.toml``). Releases 1.0 to 1.3 keep building
from the same checkout (``scripts/speed.mk``).

12.1 Period and port budgets
----------------------------

The modes are those of 1.0: ``func`` at 770 ps and ``shift`` at 4.0 ns,
with the uncertainties of 1.0 (25 ps setup, 8 ps hold). The port budgets
of the specification stay in absolute time, because the parser, the
action stage and the host queue across the die keep their delays, so each
port loses the whole 70 ps inside the block. The time left inside the
block after the setup uncertainty is listed below, for a port register at
the mean clock arrival and for one at the 30 ps from it that sign-off
allows.

==============  ============  ========  ========  =================
Port            Budget        840 ps    770 ps    770 ps, 30 ps off
==============  ============  ========  ========  =================
key bus in      336 ps        479 ps    409 ps    379 ps
result bus out  378 ps        437 ps    367 ps    337 ps
event port      462 ps        353 ps    283 ps    253 ps
scan ports      half period   395 ps    360 ps    330 ps
==============  ============  ========  ========  =================

``evt_ready`` is not registered at its pin (section 3.2). Its path to the
event FIFO's pop, free flags and count takes the 283 ps of the event port
in logic, and is the worst setup path of the grade (section 12.4).

The grade's constraints are ``constraints/flt_speed_flow.sdc`` (synthesis
and layout, ``scan_en`` free) and ``constraints/flt_speed_func.sdc``
(sign-off, views and checks). Shift mode keeps ``constraints/flt_shift.sdc``.
Macro power at full access rate scales with the access rate, to 3.28 and
2.19 mW.

12.2 Cycle budget
-----------------

At 770 ps, 745 ps remain after the setup uncertainty. The tight stages of
section 3.1 then have the budgets below, before and after the 5% late
derate. A stage launched by a flop loses its clock-to-output and the
capture flop's setup, about 55 ps together at SS. The compare stage is
launched by the macro, whose clock-to-output of 218 ps takes the 10%
derate of its typical-only view (240 ps), and loses the flop's setup of
about 25 ps.

==========================================  ========  ========  ============
Stage                                       840 ps    770 ps    770 ps / 1.05
==========================================  ========  ========  ============
edge 6 to 7: after the macro (half select,  550 ps    480 ps    457 ps
112-bit compare)
edge 5 to 6: command spine to the far tile  760 ps    690 ps    657 ps
edge 7 to 8: match return to the east end   760 ps    690 ps    657 ps
edge 1: seed additions (28 bits)            760 ps    690 ps    657 ps
edge 2: CRC XOR trees                       760 ps    690 ps    657 ps
==========================================  ========  ========  ============

The budgets leave out the clock paths that launch and capture do not share
(5% of an insertion delay of about 300 ps on each side), the SRAM's own
setup where a stage ends at a macro (edge 6), and the couplings of the top
level's M7 wires, which cost the paths of earlier releases 20 to 34 ps.
Section 12.4 gives the measured slack of each stage.

12.3 Flow
---------

The grade is built by the flow of 1.2 (section 10): placement keeps no
buffers of the placer's trial repairs, and the scan chains are strung again
in the order of the clock tree. Synthesis, placement, the tree and routing
target 770 ps (``constraints/flt_speed_flow.sdc``). The first of the two
repair rounds repairs setup on the extraction of the finished layout with
the top level's M7 wires beside it, their couplings counted twice to ground
as in the M7 aggressor check, to 10 ps, as the first round of 1.3 does
(section 11.3). Both rounds read the parasitics before the constraints, as
sign-off and the M7 aggressor check do, so that the port budgets count from
a register that is picked on the extracted clock tree (section 12.4).
Repair may swap cells to SLVT where a path needs it, and the share is
measured against the 28% of the specification.

12.4 Baseline and closure
-------------------------

The baseline is the copy through the 1.2 flow with only the clock changed
(``make speed-baseline``, run R35), to its routed and extracted layout
(``9_eco``), judged by sign-off's timing group (``make
speed-baseline-timing``). Every endpoint of that run falls into one class
below (``scripts/slack_classes.py``). No class fails, so the baseline's
repair at 770 ps closed the classes that would fail at 770 ps in the
layouts of 1.0 and 1.3. Slack is in ps at SS (setup) and FF (hold), in
``func``.

=================================  =======  ========  ========  ========  ========
Class                              Ends     Setup     Setup     Hold      Hold
                                            R35       R37       R35       R37
=================================  =======  ========  ========  ========  ========
ports                              436      +9.5      +10.0     +10.1     +9.3
key-bank read and 112-bit compare  484      +54.8     +54.8     --        --
command spine to the tiles         3,136    +90.1     +90.4     +10.2     +7.9
match return to the east end       194      +61.8     +61.8     +20.0     +19.9
seed additions and CRCs            291      +25.3     +25.3     +24.0     +24.0
scanner to fingerprint writes      232      +42.6     +42.7     +20.7     +20.7
update engine and bypass           6,479    +44.2     +44.0     +15.1     +15.1
scan links and clock gates         11,928   +69.0     +69.0     +11.9     +11.9
other                              3,270    +54.4     +54.4     +13.2     +13.2
=================================  =======  ========  ========  ========  ========

What limits each class at 770 ps:

* Ports. ``evt_ready`` to the event FIFO's free flags and count, eight
  cells in SLVT from the pin's buffer to the flop (204 ps with the M7
  couplings). The budget counts from the mean arrival with the late
  derate, and the FIFO's flops are captured with the early derate, which
  takes 44 ps of the 283 ps.
* Key-bank read and compare. The macro's 240 ps, then the half select and
  the AND tree of the compare, local to each tile.
* Command spine. The 250 um from the command register to the far tile,
  with repeaters. Hold at the macros' write data is the tighter side.
* Match return. The crossing from the far tile to the east end.
* Seed additions and CRCs. The 28-bit additions of the seed mix (edge 1).
* Scanner to fingerprint writes. The write word from the scanner's
  position and the read word to the banks' write data.
* Update engine and bypass. The queue's compare of a key against the
  pending entries.
* Scan links and clock gates. The clock gates' enables, with over 60 ps to
  spare.

The baseline's only miss was in the M7 aggressor check: -3.1 ps of setup
on the tail of scan chain 9, from ``u_resolve.way_action8[7]`` on the east
side to ``scan_out[9]`` (run R35). A first repair round on the coupled
extraction (R36) left it untouched. That round read the constraints before
the parasitics, so its port budgets counted from another register than the
check's, with less of the clock path shared, and it read the tail at
+14.2 ps where the check read -1.9 ps. With the parasitics read first in
the round and in the check, the round's first step resized 8 cells on the
tail and the event FIFO's paths (R37), and the check passes with +4.2 ps
of setup and +6.6 ps of hold. Sign-off reads the tail at +77.4 ps in R36
and +89.5 ps in R37, and its worst setup path is ``evt_ready`` at +10.0 ps.

No floorplan, clock or RTL change was made for the grade, since no class
fails. The registers of the event FIFO could take useful skew toward the
mean arrival (about 15 ps early), or ``evt_ready`` could select between
two next states computed a cycle ahead. Neither was needed.

=======================================  ==========  ==========  ==========
Figure                                   R35         R36         R37
=======================================  ==========  ==========  ==========
setup at SS, sign-off                    +9.5 ps     +11.0 ps    +10.0 ps
hold at FF, sign-off                     +10.1 ps    +7.5 ps     +7.9 ps
M7 aggressor check, setup                -3.1 ps     -1.9 ps     +4.2 ps
M7 aggressor check, hold                 +3.6 ps     +6.2 ps     +6.6 ps
cells at ``9_eco`` (flow report)         49,200      49,211      49,211
SLVT share                               9.4%        9.5%        9.5%
=======================================  ==========  ==========  ==========

R35's M7 figures were read with the constraints before the parasitics,
R36's -1.9 ps with the parasitics first (-3.1 ps the other way).

13. Release 1.5
===============

Release 1.5 is the 770 ps grade of 1.4 with three mends: two ageing faults
of the RTL and the margin on the SRAM checks that the constraints claimed
and did not apply. It is a new layout in the outline, pins and pin order
of 1.4 (and 1.3), judged under the grade's locked limits. Its copy of the
RTL is 1.4's with ``eco/speed_eco_rtl.patch`` applied after the patches
of 1.1 and 1.3 (``scripts/speed_eco.mk``).

13.1 Ageing rules
-----------------

``SET_AGEING`` with an interval of 0 is accepted with any limit. Each step
takes the age limit in force when it starts, and no step starts once
ageing is off, so turning ageing off deletes and ages nothing beyond what
the limit before it allows. In releases 1.0 to 1.4, ``flt_config.sv``
refused 0/0, and the scanner compared the ages with the limit at the
step's write, so a step under way when 0/*n* was written deleted the slots
at or above *n* of its bucket.

A held bank does not know which slot lost its refresh, so a held step can
delete a slot at or above its limit only once a refresh would have let it
go. The hold counts the steps of its bank since the last overrun, so it
knows that each bucket has been stepped *m* - 1 times since any dropped
hit at its *m*-th step, and a slot at or above the limit *l* may go once
*m* - 1 >= *l*. A held step ages nothing. A slot dropped at age *a* then
goes no earlier than a refreshed one: if *a* <= *L* it keeps *a* through
the *L* + 1 held steps and is at most at age *m* - 2 afterwards, and if
*a* > *L* the delete rule takes it, since *L* is at least every limit
during the hold. That is why *L* rises with a higher limit set during the
hold. The scanner gains a step limit (3 flip-flops), a 12-bit count per
bank in place of 1.4's count down, and compares of the count's sweeps
with the step limit.

13.2 SRAM check margin
----------------------

The macros' views are typical only, and flt_common.sdc derates their
delays by 10%, which scales only the clock-to-output. Their setup and hold
checks stayed at the typical view's 50 ps at SS and FF in releases 1.0 to
1.4. Release 1.5 adds ``set_timing_derate -cell_check`` on the two macros
(``constraints/flt_sram_checks.sdc``), early 1.10 for hold and late 1.10
for setup, so both checks read 55 ps. Its modes and the flow read it
(``constraints/flt_speed_eco_*.sdc``). The worst hold endpoints of the
grade are SRAM write data pins on the command spine (+7.9 ps in 1.4, R38),
so the 5 ps more is met by hold repair in the flow.

13.3 Flow and closure
---------------------

The flow is that of 1.4 (section 12.3) with three changes, each made after
the run named (run R41, ``runs/r41_trials_1.5.rst``).

1. The first repair round times in the functional mode (its constraints,
   with ``scan_en`` low). On the first layout it repaired exactly what the
   flow's constraints did.
2. The event FIFO's registers, and the gates before their data pins two
   levels deep that drive only them, are kept in an inclusive region of
   the core north of the fingerprint macros and west of the first key bank,
   under the event pins and 3 um short of the core's north and west edges
   (``flow/speed_eco/event_region.tcl``). ``evt_ready``
   arrives 462 ps into the cycle and selects the next state of about 140 of
   those registers, and their data leave through the output budget of 462
   ps as well. Without the region the FIFO spread 60 to 200 um east of the
   port, and the layout missed sign-off by 0.9 ps and the M7 aggressor
   check by 11.7 ps on ``evt_ready``. No repair option moved that path,
   whose cells were already SLVT at their largest sizes.
3. A last stage on the routed database (``flow/10_port_swap.tcl``) moves the
   cells of paths from input ports under 20 ps, in the functional mode, one
   threshold step faster, which changes only their capture registers, and
   takes a swap back where hold at FF falls under 5 ps. The second repair
   round reads the input budgets from a register clocked 6.6 ps earlier
   than sign-off's functional mode (scan_en is free in the flow's
   constraints), so it leaves these paths short.

The results of the trials are listed below (sign-off's timing group, and
the M7 aggressor check on the final stage). Trial d is the layout of 1.5.

=======================================  ==========  ==========  ==========  ==========
Figure                                   R41 a       R41 b       R41 c       R41 d
=======================================  ==========  ==========  ==========  ==========
region                                   none        none        to edges    3 um short
swap stage                               no          yes         yes         yes
setup at SS, sign-off                    -0.9 ps     +8.0 ps     +21.4 ps    +33.6 ps
hold at FF, sign-off                     +6.2 ps     +6.2 ps     +5.8 ps     +6.7 ps
M7 aggressor check, setup                --          -11.7 ps    +1.8 ps     +13.8 ps
M7 aggressor check, hold                 --          +8.0 ps     +6.3 ps     +3.7 ps
cells swapped by the last stage          --          103         108         2
cells (flow report)                      49,076      49,076      49,410      49,253
=======================================  ==========  ==========  ==========  ==========

The legalizer keeps other cells out of the region, so in trial c, whose
region reached the north and west core edges, the buffer of ``evt_ready``
sat 53 um from its pin, and the port net (1 kohm, 4.5 fF) put the timing
model's setup slack 1.5 ps above the netlist's, outside the views check's
tolerance of 1.0 ps. Trial d's region stops 3 um short of both edges.
