..
   ===========================================================================
   design_review.rst   Findings of the plan review and their cover
   ===========================================================================

=========================
Cunene-FLT design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work by
reviews that worked concrete cases through it, and F-1 came from a bench
run after the RTL freeze. Each finding below names the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Run names are those of the testbench
(``design.json``) unless stated. Some entries of ``design.json`` hold two
runs separated by a comma (``explicit,sharedfp``), and each keeps its own
name here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A learn every 16 cycles plus one age-out every 16 cycles on a full
       table kept a serial engine 86% to over 100% busy, and the 8-entry
       queue dropped learns.
     - high
     - The engine overlaps one key bank operation with refreshes and scan
       steps on free fingerprint bank cycles, with interlocks per bucket
       pair and stash entry. Budget in ``doc/plan.rst`` section 4.1.
     - ``test=workload`` (learn drops, engine busy share, queue peak),
       ``test=budget`` on a full table, which fails with learn drops on a
       sequencer slowed to one operation in 24 cycles
       (``make bench-budget-bad``)
   * - DR-2
     - A key offered in the first cycle after reset was cleared by the
       input register's own reset, and results went on for the tree depth
       after ``rst_n`` fell.
     - high
     - A balanced reset tree of depth 2 for every register, and a reset
       window at the ports defined from it (``doc/interface.rst`` 3.2).
     - ``test=reset``
   * - DR-3
     - A trunk tapped along the spine from the west clocked the east result
       registers about 60 ps after the west key registers, against the
       30 ps limit for port registers.
     - high
     - A skew bound for all registers before the first clock tree run. The
       planned trunk with two equal arms was tried and gave 63 ps, so the
       tree builder's balanced tree was kept (``runs/r03_clock_tree.rst``).
     - clocks check of R01: port registers within 19.9 ps of the mean
   * - DR-4
     - Lookups in flight that read the fingerprint word before a learn's
       write learned the same new flow three or four times, and a line-rate
       hit stream raised several refreshes per aging step.
     - medium
     - Finished learns and refreshes stay in the duplicate checks for 12
       cycles, and refreshes of one slot are merged.
     - ``test=linerate``
   * - DR-5
     - An entry one step below the age limit was hit and then aged out
       before its refresh reached the engine.
     - medium
     - A slot with a queued refresh, or with a fingerprint hit of a lookup
       in flight, counts as refreshed at its scan step.
     - ``test=ageing`` (age limits 1 and 2), ``test=refreshwindow`` (a
       finished refresh counts for its own slot only)
   * - DR-6
     - Learns queued from reset made seed writes impossible, and a seed
       write two cycles after an absent key let the key be learned under
       the old seed.
     - medium
     - Learning is off at reset, a seed write needs an empty idle table,
       and every packet carries a seed epoch bit.
     - ``test=seeds``
   * - DR-7
     - The cell estimate fell well short of the 50,000 of the
       requirements at every stash depth.
     - medium
     - The first synthesis gives the count, the stash depth is set from it,
       and the planned size is corrected if still off. No padding.
     - ``runs/r02_stash_depth.rst`` (cells by build, stash depth 8)
   * - DR-8
     - Two inserts queued behind learns both took the action register's
       later value.
     - low
     - An insert captures its action when it is queued.
     - ``test=explicit``
   * - DR-9
     - With table and stash full, every miss raised a learn-failed event and
       flooded the event port.
     - low
     - Failures are counted, and the event is sent only when the event FIFO
       has room.
     - ``test=full``
   * - R2-1
     - Two CRC-32 hashes that differ only by seed give ``b1 = b0`` XOR a
       constant, so keys that collide in one subtable collide in the other
       under every seed.
     - high
     - Two polynomials (0x04C11DB7, 0x1EDC6F41) and a nonlinear lane-wise
       seed addition (``doc/interface.rst`` 7.1).
     - ``scripts/hash_rank.py`` (30 of 30 rows), ``test=banks``
   * - R2-2
     - Block sign-off extracts M7 with the reserved tracks empty, so the
       coupling to the top level's buses is missing from the parasitics.
     - medium
     - The routed block is extracted again with a wire on every reserved
       M7 track, and timed with each coupling to those wires doubled for
       setup and dropped for hold (``make m7-aggressors``). It failed by
       146.6 ps with signals on M7, so signals and clocks are routed on M2
       to M6 only.
     - ``make m7-aggressors``, R05: setup +10.4 ps at SS and hold +7.8 ps
       at FF with the aggressors
   * - R2-3
     - An insert of a key that is already present had no defined outcome.
     - medium
     - The insert overwrites the action in place, resets the age and gives
       insert done.
     - ``test=explicit``
   * - R2-4
     - A delete of a key aged out first, or an insert into a full bucket
       pair and stash, ended without a completion event.
     - medium
     - Every queued insert and delete gives exactly one completion event,
       with the types insert failed and delete not found.
     - ``test=explicit``, ``test=full``
   * - R2-5
     - Two seed writes restored the one-bit epoch and let an insert hashed
       with the old seed through.
     - medium
     - A seed write is refused while an insert is on its way to the queue
       and within 12 cycles of the last accepted seed write.
     - ``test=seeds``
   * - F-1
     - ``test=refreshrate`` hit every entry of a full table at line rate
       with ageing at step 16 and limit 1. On the frozen RTL 827 entries
       hit between two steps of their bucket aged out at the second, and
       with every hit at a nonzero age 2,687 of 4,040 refresh requests were
       dropped. The single refresh unit carried one refresh at a time, at
       most one in 6 cycles at line rate, behind a queue of 4.
     - high
     - A refresh lane for each fingerprint bank, with 8 requests, and one
       for the stash. A bank lane finishes a refresh every 4 cycles, and
       lanes of different banks share the free cycles
       (``doc/interface.rst`` 7.4, ``doc/plan.rst`` 4.1). The RTL changed
       after the freeze in commits ``c441d1b``, ``5725200`` and
       ``6bd117b``.
     - ``test=refreshrate`` (no request dropped, no entry aged out after a
       hit), ``test=refreshlane`` (a lane that fills drops exactly the
       requests beyond the bound), ``make bench-refresh-bad``

2. Mutants
==========

The mutants check (``signoff help function``) draws 30 mutants over all
modules and 20 more in control logic. Run R06 caught 26 of the 30 and 19
of the 20. Three runs were added for the survivors, written from
``doc/interface.rst``. With them in the bench the check caught 28 of 30
and 19 of 20 (``signoff run signoff/flt.toml --only mutants --out
build/signoff_mutants -j 4`` at commit ``9cfba04``).

The refresh lanes of F-1 changed the draw. With them the check caught 28
of 30 and 17 of 20 at commit ``d104a16``, and three survivors lay in the
lanes. ``test=refreshlane`` was added for those, and the check caught 29
of 30 and 19 of 20 at commit ``acfb488``. The request register of each
lane (commit ``6bd117b``) brought one more survivor, its reset value, for
which the reference model now requires the engine idle during the
initialization walk. At commit ``86bf965`` the check caught 29 of 30 and
19 of 20 (``signoff run signoff/flt.toml --only bench,coverage,mutants
--out build/signoff_fn4 -j 4``), and coverage was 99.5 % of lines and
98.5 % of branches.

2.1 Runs for the survivors
--------------------------

The added runs, the behaviour that each checks and the mutant that each
catches are listed below. Figures are from ``make bench`` at commit
``7ad3e53``, and for ``test=refreshlane`` at commit ``6bd117b``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Behaviour checked
     - Mutant caught
     - Result on the RTL
   * - ``test=sharedfp``
     - An ``INSERT`` whose key shares its fingerprint with another entry
       of its bucket pair, and goes to way 0 or 2, finishes while every
       lookup has a fingerprint hit at line rate, one in eight being a new
       flow. No learn queued behind it is dropped.
     - 25, ``read_tile[0]`` held at 1 (``flt_update_main.sv`` line 513).
       Such an insert reads the wrong way whenever a lookup holds the
       command register, and retries on every lookup cycle until the hits
       stop, so the insertion queue fills and learns are dropped.
     - 6 inserts, slowest 37 cycles, 199 learns, no drop
   * - ``test=refreshwindow``
     - An entry refreshed 200 cycles before a scan step of its bucket, with
       the next refresh on another bucket 2 to 46 cycles before that step,
       ages out at the second step after its own refresh.
     - 26, a bit of the finished-refresh timer inverted
       (``flt_update_refresh.sv`` line 148). A refresh that finishes more
       than 12 cycles after the one before it makes that earlier slot count
       as refreshed for 15 more cycles, so the earlier entry lives a sweep
       longer.
     - 12 pairs, every age-out at its predicted step
   * - ``test=budget``
     - Every bucket holds three hot flows and an idle one, and the stash
       seven hot flows. At step interval 16 and limit 1, every step of the
       second sweep deletes an idle flow, and every eighth lookup is a new
       flow for a freed slot, so that the table stays full. No learn is
       dropped.
     - none of the survivors (section 2.2). A sequencer slowed to one
       operation in 24 cycles fails it with 231 learn drops
       (``make bench-budget-bad``).
     - busy 97.6 %, queue peak 1, no drop, 903 learns and 1,181 age-outs
       in 16,512 cycles
   * - ``test=refreshlane``
     - Forty entries on one fingerprint bank are hit in a row at line rate
       at a nonzero age. Exactly the requests beyond the bound of
       ``doc/interface.rst`` 7.4 are dropped, and each of their entries
       ages out at its first step. Entries in way 3 hit 3 to 35 cycles
       before their second step follow the steps 3, 4 and 2 of the
       second-step family of ``test=ageing``. A stash entry hit near the
       scanner's age write of the entry before it outlives its own step.
     - 106, ``~valid[tail]`` held at 1 in the push of lane 0
       (``flt_update_refresh_lane.sv`` line 102), which overwrites a queued
       request. 8, bit 3 of the scanner's query from lanes 0 to 2 held at
       0 (``flt_update_refresh.sv`` line 130), so that a refresh of way 3
       that is queued or finished at the step does not count. 96, the
       stash lane loads its current entry in every cycle
       (``flt_update_refresh_stash.sv`` line 98), so that a refresh that
       waits for the scanner's age write writes another entry.
     - 12 of 40 requests dropped and 28 written, 33 way-3 entries in
       order, 14 stash trials

In ``test=budget`` the engine busy share counts the refresh lanes and the
scanner as well as the sequencer, and most of it is refreshes. The queue
peak of 1 is the sequencer's margin. On the frozen RTL about 157 of the
age-outs were hot flows whose refreshes found the refresh queue full
(section 2.3), and those flows are not looked up again. With the refresh
lanes ``make bench`` at commit ``6bd117b`` gives busy 98.0 %, queue peak
1, no drop, 1,024 learns and 1,022 age-outs, one for about each step, and
``make bench-budget-bad`` fails with 334 learn drops.

2.2 Survivors
-------------

The two mutants that survive at commit ``86bf965`` change only the work
that an engine operation does or the time it takes, and no age or event.
They were mutants 13 and 104 of the draw before the refresh lanes, which
also held a third of that kind (30, two more cycles for an operation that
reads no way). ``test=budget`` gave queue peak 1 on copies of the RTL
with mutant 13 and with mutant 30 (copies in the build folder, not kept).
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Reason it survives
   * - 15 (all)
     - ``scan_banks[3]`` held at 1 in the scanner's fingerprint bank grant
       (``flt_update.sv`` line 413)
     - The scanner waits whenever the sequencer claims bank 3, whichever
       bank it reads, so a scan step can start a few cycles later. No age
       or event changes.
   * - 104 (control)
     - ``op.kind != KIND_DELETE`` held at 1 in ``need_tile``
       (``flt_update_main.sv`` line 324)
     - A delete of an absent key also reads and writes the key banks of a
       free way. No lookup compares that way, because its fingerprint
       slot stays invalid, and a later learn or insert there writes the
       key banks again.

2.3 Refreshes at line rate
--------------------------

The run ``test=refreshrate`` fills the table (4,040 entries) and hits
every entry in a shuffled round at line rate, so that each is hit about
twice a sweep and no two refreshes merge, with ageing at step 16 and limit
1 and a new flow every 256 lookups. It requires that no entry hit between
two steps of its bucket ages out at the second. On the frozen RTL 827
entries did so within two sweeps (``make bench-one TEST=refreshrate`` at
commit ``d1f43e8``, in the simulator), and 808 in Verilator, in which that
target ran at commit ``9cfba04``. Every hit at a nonzero age requests a
refresh, which is up to one every second cycle at line rate, and the
4-entry refresh queue of the single refresh unit dropped the requests that
found it full.

The refresh lanes of F-1 carry one request every second cycle when the
requests are spread over the banks. The run now begins with a burst in
which every lookup requests a refresh, and counts the dropped requests
from the refresh counter. Its figures before and after the lanes are in
``doc/interface.rst`` section 7.4. It is in ``design.json``, in the entry
of ``linerate`` and ``refreshwindow``.

3. Closure findings
===================

A reading of the signed-off R06 design raised the findings below. Each was
answered by a run or a test, and the table names it. R08 is the recorded
sign-off of the final layout (``runs/r08_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Finding
     - Cause and fix
     - Run or test
   * - C-1
     - Hold at FF read +1.9 ps in sign-off and +6.5 ps in the flow's
       analysis of the same layout, while the flow repaired to 15 ps.
     - The layout tool's extractor gave 13% more capacitance than the
       extraction that sign-off runs. Routed stages are now extracted as
       sign-off extracts them, the ECO runs two rounds on that extraction
       with a margin of 6 ps, and the margin before extraction is 8 ps.
     - ``runs/r07_closure.rst`` section 1 (ten worst ends within 0.8 ps
       but one), ``make correlation`` in R08
   * - C-2
     - 34,275 synthesized cells became 50,235 placed, and the plan put the
       growth on SRAM hold buffers.
     - 6,807 of the 9,160 hold buffers sat on scan links, padded to the
       inflated margin. The margin of C-1 and the shorter clock tree cut
       them. The planned size is corrected in ``doc/plan.rst`` section 7.
     - ``make cell-classes`` in R07 and R08
   * - C-3
     - Clock insertion at SS was 349 ps, 42% of the period, with 5% OCV
       on the unshared part.
     - LVT clock buffers up to ``BUFx16f`` took the tree from 6 to 9
       levels and 360 to 382 ps to 7 to 8 levels and 266 to 283 ps (tree
       estimates). Earlier SRAM clocks broke the port skew limit and were
       not kept.
     - ``runs/r07_closure.rst`` section 2 (trials), R08 clocks check
   * - C-4
     - No record showed a path of the signed-off layout.
     - ``make worst-paths`` cuts the three worst setup and hold paths and
       the worst shift path from the sign-off reports and counts the ends
       within 30 ps of the worst by class.
     - ``runs/r08/worst_paths.txt``
   * - C-5
     - Four mutants survived, one (``read_tile[0]`` at 1) without a test.
     - Runs ``sharedfp``, ``refreshwindow`` and ``budget`` (section 2.1).
       The two that survive change only an operation's time (section 2.2).
     - mutants check of R08
   * - C-6
     - A refresh that found the queue full was dropped, although a hit
       refreshes its age.
     - F-1 in section 1.
     - ``test=refreshrate``, ``test=refreshlane``
   * - C-7
     - ``make bench`` ran in Verilator with no reason given.
     - The bench runs in the team's simulator. Line and branch coverage
       stay in Verilator, where the sign-off command measures them,
       because the simulator measures none (``tools/README.rst``
       section 5.2).
     - ``make bench``, ``make bench-verilator``

4. Release 1.1 review
=====================

The change of release 1.1 (the ageing hold of ``doc/interface.rst``
section 7.4) was reviewed before its RTL against the requirements and the
change's first specification with its failing case (``test=hotbank``).
That specification held a bank for the next 256 steps after a dropped
request, with held steps that wrote nothing, and held the stash likewise.
The findings and the decisions that the specification had left open are
listed below with the form that was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Age limit 3. An entry at age 3 is hit and its request dropped. The
       next step of its bucket is held, the step after it deletes the
       entry one sweep after the hit, where a refresh keeps it three.
       At limit 1 a hold and a refresh cannot be told apart.
     - high
     - The hold lasts 256 x (*L* + 1) steps of the bank, the lifetime that
       a refresh gives, so a dropped slot lives at least as long as a
       refreshed one.
     - ``test=hotbank`` limit-3 phase, which fails on the first form
       (16 entries aged out at the second step)
   * - V-2
     - "Ageing resumes within one sweep" counted only to the last held
       step. The first unheld step can come 1,554 step intervals after a
       drop, and drops one sweep apart with a drifting phase left a whole
       sweep unheld, against "no ageing while drops recur".
     - medium
     - The bound is restated from the last overrun, in steps of the bank
       and in sweeps of (1,024 + ``STASH_DEPTH``) step intervals.
     - ``test=hotbank`` (ageing resumes at the step that the bound gives)
   * - V-3
     - Line-rate hits "without end" stop dropping once held steps leave
       every age at 0, so the example of endless drops was wrong.
     - medium
     - Held steps write nothing, so ages stay and hits keep requesting;
       the example is restated for overruns, and the run makes its drops
       in bursts.
     - ``test=hotbank`` (260 drops in two bursts)
   * - V-4
     - The stash lane cannot fill, so a stash hold is unreachable logic
       whose mutants survive.
     - low
     - No stash hold. The reason the stash lane cannot overrun is stated.
     - ``test=refreshlane`` stash trials; the mutants check
   * - V-5
     - ``SET_AGEING`` lowering the limit below ages in the table lets them
       wrap past the limit. This is release 1.0 behaviour.
     - low
     - None in 1.1. Release 1.3 found the case read wrongly: an unheld
       step has deleted every slot at or above the limit since 1.0, and
       only a held bank kept slots above a lowered limit, which 1.3 mends
       (``doc/plan.rst`` section 11.1).
     - ``test=lowerlimit`` (R25)
   * - V-6
     - A step that writes in the cycle of a drop is held by an earlier
       hold if one runs.
     - low
     - Worded as "not held by it".
     - ``test=hotbank`` second burst
   * - V-7
     - Figures assumed a stash depth of 8.
     - low
     - Sweeps are given as 1,024 + ``STASH_DEPTH`` steps.
     - none
   * - V-8
     - If ``SET_AGEING`` restarted the scanner, the count would run out
       before the hit bucket is stepped.
     - high if decided so
     - The scanner keeps its position across ``SET_AGEING`` and with
       ageing off; only reset returns it to bucket 0.
     - ``test=ageing``
   * - V-9
     - A drop in the cycle of the last held write: if the count ran down,
       the hit bucket's next step would not be held.
     - high if decided so
     - The overrun reloads the count in that cycle.
     - ``test=hotbank`` second burst
   * - V-10
     - A step writing one cycle after the drop must be held, or the hit
       has left the pipeline's record and the slot ages.
     - high if decided so
     - The overrun sets the count at the next edge, and the count gates
       the write in the following cycle. A step writing in the overrun's
       own cycle still sees the hit in the pipeline's record.
     - model ``update_engine`` (``make model``)
   * - V-11
     - A held step under way could still push an age-out event for an
       entry that stays valid.
     - high if decided so
     - A held step gives no event and returns to idle at its write.
     - ``test=hotbank`` (no age-out of a hit entry, events checked by the
       reference model)
   * - V-12
     - If reset kept the table, clearing the counts would let a hit entry
       age out.
     - high if decided so
     - Reset clears the table and the counts together.
     - ``test=reset``
   * - V-13
     - No register shows a hold or a drop.
     - low
     - None, so the ECO stays small. Dropped requests are the requests
       less the refreshes written.
     - ``test=hotbank`` (counts drops so)

5. Release 1.2 review
=====================

Before the flow of release 1.2 landed, section 10 of ``doc/plan.rst`` was
reviewed against the requirements alone, working the cases below through
it: links that cross leaves in each direction at SS and FF in shift, a
lock-up latch's phase in shift and in functional capture, the last flop of
a chain to its ``scan_out`` budget, a chain that crosses a clock gate's
leaves, chain balance, and what the equivalence and structure checks see.
The review had the plan of the first trial (R20). Its findings, and the
form that was built, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - The walk is cut wherever a chain is full, so 15 chains start and
       all 16 end far from the south-west scan ports (up to about 500 um
       assumed). ``scan_out`` follows the last flop in functional mode,
       and no budget, length or repeater was given for these links.
     - high
     - The port links are timed as every port: 420 ps of the 840 ps period
       at each end in functional mode, 2.0 ns of 4.0 ns in shift
       (``signoff/flt_area.toml``, ``constraints/flt_flow.sdc``). The chain
       report gives each port link's length (55 to 362 um in R22), and
       the plan states them.
     - sign-off slack and electrical checks in both modes (R22, R23)
   * - A-2
     - The setup repair changed the threshold of about 20,000 cells, and
       the plan gave no SLVT share, whose limit is 28%.
     - high
     - The plan gives the SLVT share of every run (5.9% in R22, 5.3% in
       R19). The repair moves cells both ways, so R22 ends at 83.4% RVT,
       10.6% LVT and 5.9% SLVT, near R19's 84.8%, 9.9% and 5.3%.
     - ``make layout-targets`` (``slvt_pct``) in ``make area-checks``
   * - A-3
     - R20 had no timing or sign-off figures, so fewer cells were not
       shown for a layout that closes.
     - high
     - Release 1.2 has its own sign-off level (``signoff/flt_area.toml``)
       with the same locked limits, the frozen pins and outline of 1.1,
       and a place in ``make signoff``. Its latency report and views are
       rebuilt.
     - R22 (record), R23 (compare under the release bars), R24 (release)
   * - A-4
     - The cause analysis of the setup repair buffers was measured with
       the buffers in place, so it could not show them unneeded, and R20
       changed placement and stitching at once.
     - medium
     - The two changes were run apart (R21a, R21b, plan section 10.4).
       Each alone leaves over 49,000 placed cells. The plan says what the
       breakdown shows and what it does not.
     - ``runs/r20_trials_1.2.rst``
   * - A-5
     - Both sign-off modes hold ``scan_en`` constant, so its change from
       shift to capture, through its tree to every scan enable and clock
       gate test enable, is timed by no sign-off mode.
     - medium
     - None in 1.2. The flow times these paths at 840 ps with ``scan_en``
       free, setup at SS and hold at FF, as in 1.0 and 1.1. Listed as an
       open point in the plan (section 10.5) and the README.
     - the flow's extracted timing (``9_eco_timing.txt``), not sign-off
   * - A-6
     - Only the shift simulation sees the chains that ship. The
       equivalence check holds ``scan_en`` at 0 and compares no scan
       output, and a flop dropped from every chain would pass a shift
       test that follows the traced chains.
     - medium
     - The chain trace fails on a scan flop that lies on no chain or on
       two. The order file is written by the same trace. A check of every
       flop's position against the order file in a timed simulation was
       not added.
     - ``make test-area-scan-chains`` (``tests/cases/flop_off_chain.tcl``),
       ``make scan-shift`` on the final netlist
   * - A-7
     - "Removes the cells that then drive nothing" also took the
       ``scan_in`` ports' input buffers away, so a port drove its long
       link directly and its load in the models rose.
     - medium
     - Only buffers and inverters are removed, and the ports' input
       buffers stay at the heads of the chains (R22: 326 port buffers,
       as in R21b).
     - ``make area-cell-classes`` (port buffers), views check
   * - A-8
     - Repair at the functional period covers shift setup, but shift hold
       only if the shift constraints have the same hold uncertainty,
       derates and ``scan_in`` hold delay.
     - medium
     - ``flt_shift.sdc`` has the flow's 8 ps hold uncertainty, its
       derates and 0 ps hold input delay, and the repairs aim at FF. The
       plan states it.
     - sign-off shift hold at FF (R22, R23)
   * - A-9
     - The baseline was not stated at the same stage as the 1.2 layout.
     - low
     - Every comparison is at ``9_eco``, after the two ECO rounds of 1.0.
       The README gives 1.1's figures beside them.
     - ``make area-baseline``, ``runs/r19_baseline_1.2.rst``
   * - A-10
     - The figures did not reconcile: 4,721 less 796 is not 3,966, and
       2,376 buffers put in against 2,337 in the table.
     - low
     - The 796 are all ``rebuffer`` cells fed from ``scan_en``, of which
       755 came from placement. Buffers put in by one repair may be taken
       out by the next, so the table counts the cells at the end.
     - ``make area-repair-causes``, ``make cell-classes``
   * - A-11
     - A power saving of 0.42% against 10% fewer cells was not shown to be
       more than noise, with no corner, activity or split.
     - low
     - The run record gives the split by cell group, the corner (typical)
       and the activity (the workload run). Power is deterministic for a
       given layout and workload.
     - ``scripts/power_split.py``, ``runs/r22_layout_1.2.rst``
   * - A-12
     - The test program and the top level were not told that patterns
       must be made anew, which chains invert, or that no chain ends in a
       lock-up latch.
     - low
     - ``doc/integration.rst`` section 12 states them and hands off the
       order file.
     - ``views/scan_order.txt`` in the views manifest
   * - A-13
     - The ``scan_en`` tree and the scan port links are sized for 840 ps,
       though nothing needs them faster than the 4.0 ns shift period.
     - low
     - None. A multicycle path would need its own proof, and the tree is
       bound by the fanout and slew limits (459 cells in R22, against
       807 in R19).
     - none
   * - A-14
     - The baseline and the repair cause breakdown are study tools kept
       as make targets.
     - low
     - Kept, because every figure in the documents must be rebuilt by
       ``make`` from committed files.
     - none

6. Release 1.3 review
=====================

Before the RTL patch of release 1.3 landed, the interface specification and
section 11 of ``doc/plan.rst`` were reviewed against each other alone,
working through them the cases below: the age limit lowered from 7 to 1
with slots at every age in the table, the stash and a held bank (a hold
started before the change and one started after it), each new row of
section 8, a counter at its wrap, and the new registers' scan, leaf clocks
and paths from the refresh lanes to the counters at SS and FF with the M7
aggressors. The review had the first form of the RTL, in which a held step
wrote the bucket itself. Its findings, and the form that was built, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - After a lowered limit, a step of a held bank deletes a slot whose
       refresh request was dropped, in a hold started before the change
       and in one started after it. This breaks the rule that an entry hit
       since its last step is not aged out at the next one.
     - high
     - A held bank does not know which slot lost its refresh, so no rule
       both deletes every slot above a lowered limit at once and keeps
       every hit entry. Release 1.5 keeps every hit entry: a held step
       deletes a slot at or above its limit only from the (limit + 1)-th
       step of its bucket after the last overrun, and ages no other slot
       (section 7.4 of the interface). Releases 1.3 and 1.4 keep the
       fault.
     - ``test=heldhit`` (input A), ``test=lowerlimit``, ``test=lanemerge``
   * - R-2
     - A hold's *L* is the limit at its overrun. With ageing off at limit
       0, or after a lowering, a slot dropped at an age above *L* is kept
       for *L* + 1 sweeps only once the limit is raised again.
     - high
     - In release 1.5 a higher limit set while the hold runs raises its
       *L* and lengthens the hold, and the delete rule of R-1 takes a slot
       dropped above *L*. Releases 1.1 to 1.4 keep the fault.
     - ``test=heldhit`` (input B)
   * - R-3
     - The plan and the interface disagreed on what a held step that
       deletes writes, and the plan's form would lose a refresh written
       between the step's read and write.
     - high
     - The held step no longer writes a word of its own: a step made
       unheld writes the word of every unheld step, which sets a refreshed
       slot to age 0. Section 7.4 and plan 11.1 say so.
     - ``test=lowerlimit`` (refreshes of kept slots)
   * - R-4
     - The reset row constrained nothing, and a drop in flight at reset
       could be counted after it.
     - medium
     - Every register on the count path is reset with the engine. The row
       now says that no drop or hold from before a reset is counted after
       it.
     - ``test=reset`` (24 overruns in the last 16 cycles before reset)
   * - R-5
     - The drop registers of five lanes shared one leaf, against the plan's
       reason for registering them at the lanes.
     - medium
     - Each lane registers its own drop on a leaf near it (plan 11.2 and
       11.3).
     - the leaf choice in the patch log (``logs/10_patch.log``)
   * - R-6
     - The coupling of the top level's M7 wires onto the new long nets was
       not shown.
     - medium
     - The M7 aggressor check of 1.0 runs on the 1.3 layout.
     - ``make m7-aggressors`` in ``make eco2-checks``
   * - R-7
     - The plan did not say that the patch is routed and extracted before
       the threshold swap, nor give 1.3's figures.
     - medium
     - Plan 11.3 names the extraction of each step and 11.5 the figures.
     - the run records of 1.3
   * - R-8
     - A new register on a gated leaf would miss counts, and added sinks
       change a leaf's load.
     - medium
     - The patch takes a leaf only among flops of the register's own clock
       root, so the counters and selects sit on leaves of ``clk`` itself.
       The repair rounds and sign-off time the whole layout.
     - sign-off timing and equivalence of the final netlist
   * - R-9
     - The held step's write enable depended on a compare of data read
       from the banks.
     - medium
     - The compares are registered as the word is read, so the write
       enable depends on registers only.
     - sign-off timing
   * - R-10
     - An overrun in the cycle of a held write after a lowering left the
       outcome open.
     - low
     - Section 7.4 states it: the hold is taken as it stands at the write.
     - none at the ports (below the bench's resolution)
   * - R-11
     - Section 11 listed no verification.
     - medium
     - Plan 11.5 lists the runs, the faults and the checks.
     - see plan 11.5
   * - R-12
     - Two drops in one cycle, a counter's wrap and a stash drop cannot be
       made at the ports.
     - low
     - The ports give at most one request every second cycle, so each
       counter adds one at most, and the RTL counts an OR of the lanes.
       The wrap is 32-bit addition. Neither is tested.
     - none (listed in the README)
   * - R-13
     - Whether the stash lane can drop rested on an unstated point.
     - low
     - Unchanged: section 7.4 argues that it cannot overrun, and 0x0C
       counts its drops all the same.
     - none
   * - R-14
     - The latencies of a count and of a held bit were not given.
     - low
     - Plan 11.2 gives them, and the interface bounds both at 24 cycles.
     - the bench's 24-cycle window
   * - R-15
     - The new flops' place in the chains and the chain lengths were not
       given.
     - low
     - Each new flop goes ahead of the nearest flop on its own leaf, and
       the walk of the chains is then cut again into chains that differ
       by 7 flops at most (plan 11.3). The chain report gives each chain's length,
       links between leaves and tail.
     - ``make eco2-scan-tails``, the floorplan check's chain lengths,
       ``make scan-shift`` on the final netlist
   * - R-16
     - The row on a lowered limit was worded wrongly for held banks.
     - low
     - Reworded in section 8.
     - ``test=lowerlimit``

7. Release 1.4 review
=====================

Before the grade's layout was judged, the requirements, ``doc/plan.rst``
with its section 12 and the grade's limits were reviewed against each other
alone, with the interface specification and the constraints of the grade.
The review worked through the port budgets and the tight stages at 770 ps
with the derates, the scan ports and the reset input, every figure of the
plan that is given in cycles or in time, the update bypass to the next
read, back-to-back keys, the 12-cycle latency, seed writes, ``SET_AGEING``,
reset entry and exit, and shift to functional mode and back. Every rule of
the interface that is counted in cycles carries over to 770 ps unchanged,
including the queue depths, the refresh lanes, the duplicate window, the
reset window and the seed rules. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Interface section 9 told a host to program the ageing step interval
       840/770 times as long to keep 1.3's ageing in seconds. The interval
       is 16 bits, so 1.3's 65,535 becomes 71,493, which does not fit.
       Masked, it programs 5,957 cycles and ages entries out 12 times too
       early.
     - medium
     - Interface section 9 gives the conversion as the smaller of 65,535
       and the interval times 12/11, rounded, and says that 1.3 intervals
       above 60,074 cycles have no equal at 770 ps (the longest step is
       50.46 us).
     - none (a statement of the interface; the bench is 1.3's)
   * - S-2
     - Plan section 3.2 says every port is registered at its pin, but
       ``evt_ready`` drives the event FIFO's pop, its free flags and count
       through logic, in the 283 ps that the event budget leaves.
     - medium
     - Plan sections 3.2 and 12.1 name this path and its measured slack.
       It is the worst setup path of the grade at SS (section 12.4).
     - sign-off ``slack`` (``func`` SS), the class table of
       ``make speed-slack-classes``
   * - S-3
     - The stage budgets of section 12.2 left out the 5% derate, the
       couplings of the top level's M7 wires (20 to 34 ps in earlier
       releases), the macro's own setup at edge 6 and the clock paths that
       launch and capture do not share, so the spine's 690 ps was 53 to
       67 ps high.
     - medium
     - Section 12.2 gives the budgets after the derate and states what
       they leave out, and section 12.4 gives the measured slack of each
       class. The grade's first repair round reads the extraction with
       the M7 couplings (section 12.3).
     - the class table, the M7 aggressor check (``make speed-checks``)
   * - S-4
     - The port table of section 12.1 ignored the 30 ps that a port
       register may sit from the mean clock arrival. At the limit the time
       inside the block is 379, 337 and 253 ps.
     - medium
     - Section 12.1 gives both columns. Sign-off holds the port registers
       to 30 ps, and the measured spread is in section 12.4.
     - sign-off ``clocks``, ``make port-skew``
   * - S-5
     - The 55 ps of section 12.2 meant flop setup alone in section 3.1 and
       setup with clock-to-output in 12.2, and was used for a stage that a
       macro launches.
     - low
     - Section 12.2 separates the two.
     - the class table
   * - S-6
     - Section 12 named neither the grade's flow nor its checks, nor any
       measured delay. 1.3's layout retimed at 770 ps would read about
       -44 ps.
     - low
     - Sections 12.3 and 12.4 name the flow, the checks and the baseline.
     - runs R35 and R36
   * - S-7
     - The claim that the 9% margin carries recirculated lookups and
       configuration packets has no goal or run behind it.
     - low
     - Section 12 keeps the margin as the reason for the period and says
       that the bench measures lookups at 649 M lookups/s with one key in
       eight learned, and no other mix.
     - ``bench_lookup_mlps`` (a mix with inserts in every free slot is not
       run)
   * - S-8
     - Interface sections 1 and 3.1 still gave 840 ps alone, while section
       9 said sections 2 to 8 hold unchanged.
     - low
     - Sections 1 and 3.1 name the grade's period and refer to section 9.
     - the grade's bench at 770 ps (``bench_lookup_mlps`` at least 649)
