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
reviews that worked concrete cases through it. Each finding below names
the failing case, its severity, the fix taken into the specification, and
the test or run that covers it. Run names are those of the testbench
(``design.json``) unless stated.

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
     - ``test=workload`` (learn drops, engine busy share, queue peak)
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
     - ``test=newflow``
   * - DR-5
     - An entry one step below the age limit was hit and then aged out
       before its refresh reached the engine.
     - medium
     - A slot with a queued refresh, or with a fingerprint hit of a lookup
       in flight, counts as refreshed at its scan step.
     - ``test=ageing`` (age limits 1 and 2)
   * - DR-6
     - Learns queued from reset made seed writes impossible, and a seed
       write two cycles after an absent key let the key be learned under
       the old seed.
     - medium
     - Learning is off at reset, a seed write needs an empty idle table,
       and every packet carries a seed epoch bit.
     - ``test=seed``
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
     - ``test=seed``
