..
   ===========================================================================
   model.rst   Model checking of the update protocol
   ===========================================================================

=====================================
Cunene-FLT update protocol models
=====================================

1. Models
=========

The update engine is the only writer of the fingerprint banks, the key
banks and the stash, while lookups read them at fixed pipeline edges. Its
protocol was model-checked in Murphi (Rumur 2025.02.02) before the engine
RTL was written, in two models at the smallest size at which requests
collide. The cycle model was later extended with the refresh lanes of
release 1.0, the hold of ageing after a refresh lane overrun of release
1.1, and the ageing rule of release 1.3 with a lowered age limit. ``make
model`` (``model/model.mk``) runs both models, the cycle model a second
time with the lookups that fill a refresh lane, and twice more with a
lowered age limit (section 5), outside CI, and fails on an error, a
time-out of 300 s or a missing tool. ``make model-findings`` puts each
replaced rule back, one at a time, and fails unless every such variant
gives an error trace.

Both models use the same table. Keys K1 and K2 share both candidate buckets
and the fingerprint, so a fingerprint hit never proves a key. Each bucket
has one way and the stash has one entry. A third flow (KO, with another
fingerprint) holds the subtable 0 bucket at the start, and in the message
model also the stash, so that the table can be full. KO ages out like any
entry. The age limit is 1 outside the ageing runs. Fields that are idle
(fingerprint and age of an invalid slot, an empty stash entry, empty queue,
lane and FIFO entries, finished packets) are undefined, so that they do not
multiply the states.

In the cycle model the subtable 0 bucket of K1 and K2 lies in fingerprint
bank 0 and their subtable 1 bucket in bank 2. For the lanes run, bank 0 has
two more buckets, held at the start by the flows O1 and O2 at the age
limit, so that three slots of one bank can have refreshes waiting. Lookups
of KO, O1 and O2 hit their own slot or miss, request refreshes like any
lookup and learn nothing. The places of the cycle model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 40

   * - Place
     - Bank
     - Sweep order
     - Content at the start
   * - Subtable 0 bucket of K1, K2
     - 0
     - 1
     - KO, age 0
   * - Bucket of O1
     - 0
     - 2
     - O1, age 1 (lanes run only, else empty and not swept)
   * - Bucket of O2
     - 0
     - 3
     - O2, age 1 (lanes run only, else empty and not swept)
   * - Subtable 1 bucket of K1, K2
     - 2
     - 4
     - empty
   * - Stash entry
     - none
     - 5
     - empty

Banks 1 and 3 hold no bucket, so their lanes never receive a request and
are not modelled. The lanes of different banks are independent, because
each waits only for its own bank and its own buckets.

The models are listed below with the figures of one ``make model
MODEL_THREADS=8`` run at commit ``03575fe``, on the development machine
while other jobs ran (load average about 19). Time is wall time. The
message model is unchanged since release 1.0, and the main run of the
engine model gives the same counts as before the hold took its final
form, because it fills no lane.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 10

   * - Model
     - Content
     - States
     - Rules fired
     - Time
   * - ``update_messages.m``
     - The protocol as messages: lookups (fingerprint read, key read and
       stash compare, resolve), learns, refreshes, scan steps and age-outs,
       explicit insert and delete of K1, learn enable, seed writes and the
       seed epoch, insertion queue of 1, event FIFO of 1, host taking
       events. Any interleaving of these steps.
     - 10,868,338
     - 77,277,028
     - 174 s
   * - ``update_engine.m``
     - The engine cycle by cycle: one rule per clock edge, with the key
       bus packet, ``evt_ready`` and the scanner's step tick as inputs.
       Lookup pipeline edges 2 to 10, fingerprint banks, command register,
       key banks, stash, engine operation, scanner, refresh lanes of banks
       0 and 2 and of the stash with their request register, the hold
       of ageing of each bank after an overrun, interlocks, duplicate
       windows of 12 cycles, insertion queue of 1 and event FIFO of 1. At
       most 3 packets of K1 and K2 per run.
     - 2,282,658
     - 8,362,562
     - 231 s
   * - ``update_engine.m``, lanes run (``update_engine_lanes``)
     - The same model with three lookups of KO, O1 and O2 in any order and
       timing, then one insert of K1, and ``evt_ready`` held high. The
       lookups fill the lane of bank 0 and overrun it, while the scanner
       steps the buckets of bank 0 and the insert meets the subtable 0
       bucket.
     - 4,273,109
     - 7,709,801
     - 101 s

``make model-findings MODEL_THREADS=8`` at the same commit gave an error
trace for each of the eight variants of section 4 and took 1 min 55 s in
all.

2. Rules checked
================

The rules below are those the models hold the design to. Rules 9, 10, 11
and 14 are the corrected ones of section 4, rule 15 is the change of
release 1.1 and rule 16 that of release 1.3. The message model has a single refresh queue in place of the
lanes of rule 7 and no hold.

1. The update engine is the only writer of the fingerprint banks, the key
   banks and the stash. Every change is its own read-modify-write. An
   engine operation holds an interlock on its subtable and bucket pair and
   on its stash entry, a refresh or scan step on its slot, and a later
   operation on a held place waits. Lookups only read.
2. Reads and writes of one bank pass through the same command register and
   reach the bank in issue order. The engine writes the key words at least
   one edge before the fingerprint word that makes the entry valid. A
   delete clears the fingerprint slot and leaves the key words.
3. The insertion queue holds learns, inserts and deletes in packet order,
   and the engine carries out one at a time. An insert takes its action
   when it is queued.
4. A learn adds its key only if it is absent from the table and the stash:
   into the bucket with fewer valid slots (subtable 0 on a tie), lowest
   free way, else the lowest free stash entry. With both buckets and the
   stash full the learn fails, is counted, and gives a learn-failed event
   only if the event FIFO has room.
5. An insert of a present key sets its action in place and its age to 0.
   An insert with no free place gives insert failed, a delete of an absent
   key delete not found. Every queued insert and delete gives exactly one
   completion event.
6. The engine starts an operation that gives an event only when the event
   FIFO has room for it, and keeps that room until the event is written,
   in the same edge as the write that makes the change visible. Learn,
   age-out and completion events are never dropped. The engine holds the
   operation, with its interlocks, while the FIFO is full.
7. A hit requests a refresh only if the age it read is not 0. The request
   goes to the lane of the slot's fingerprint bank, or to the stash lane,
   and waits one edge in the lane's request register. There it is merged
   with a request for the slot that is queued, in progress or finished in
   the last 12 cycles, else queued, or dropped if the lane held its full
   number of requests at the last edge. A bank lane takes its next request
   in the cycle in which the last one ends, checks the bucket the cycle
   after, and reads and writes the fingerprint word at two free bank edges
   with one edge between them. It does not write a slot that is no longer
   valid or already at age 0. The stash lane writes one age every 2
   cycles at best, and not in the cycle of a scan step's stash write.
8. The scanner visits every bucket and stash entry once per sweep, and
   decides in the cycle of its write, not of its read. It writes a
   fingerprint word at an edge at which no lookup reads the fingerprint
   banks, and a stash entry's age at an edge at which no lookup makes its
   stash compare.
9. At a scan step a valid slot counts as refreshed, and its age is set to
   0, when it has a refresh queued or in progress in its lane, a refresh
   finished in the last 12 cycles, or a fingerprint hit of a lookup in the
   pipeline. A lookup counts from the edge at which it read the
   fingerprint word (edge 3) until its lane has queued, merged or dropped
   its refresh request (edge 10), and for a stash entry from its stash
   compare (edge 8).
10. An entry that is not refreshed is deleted and reported if its age is
    already at or above the age limit at the step, and otherwise ages by
    one. An age-out reads the key words for its event before it clears the
    slot.
11. A learn request is answered already pending when the youngest operation
    on its key of the same seed epoch, in the queue or the engine, is a
    learn, or, with none there, when a learn of the key finished in the
    last 12 cycles. Only learns that added their key or found it present
    enter that window, and a delete or age-out of the key ends its stay.
12. A seed write is refused unless learning is disabled, the table, the
    stash, both queues and the engine are empty, no insert is on its way to
    the queue, and no seed write was accepted in the last 12 cycles. The
    seed epoch toggles on an accepted seed write, and the engine drops a
    learn of the old epoch (counted) and answers an insert of the old
    epoch with insert failed.
13. The event FIFO has 8 entries. Lookups never stall.
14. The engine writes the key words of a free slot no earlier than three
    edges after the fingerprint write that freed it, so a lookup that read
    the old fingerprint reads the old key words. The engine's own latency
    gives this (section 3), without a stall.
15. A request that reaches a bank lane while the lane holds its full
    number of requests is an overrun, whether the request then merges or
    is dropped. An overrun holds the ageing of that bank for the next
    (L + 1) x 256 steps of the bank's buckets, L being the age limit at
    the overrun, which is L + 1 sweeps with one step of each bucket per
    sweep. A step is held when its fingerprint write falls in the cycle
    after the overrun or later, including a step already under way. A
    held step takes its bank cycle as an unheld step does but writes
    nothing, so every slot keeps its age (a refreshed slot too), nothing is
    deleted and no event is given, in releases 1.1 and 1.2 (rule 16 gives
    1.3). A step that writes in the cycle of the overrun is not held by
    it. Another overrun of the bank reloads the count, also in the cycle of
    a held step's write. The stash lane has no hold. Refreshes, learns,
    inserts and deletes are not held.
16. In release 1.3 ``SET_AGEING`` can lower the age limit at any time,
    and each hold keeps the limit of the overrun that last started it
    (*L*). A step of a held bank whose slot stands above the limit, or at
    the limit while the limit is below *L*, as read by the step, is not
    held: it deletes, refreshes or ages the slot as an unheld step does.
    Every other step of a held bank writes nothing. Release 1.4 keeps this
    rule. Release 1.5 replaces rules 15 and 16 by the hold rules of section
    7.4 of the interface, and the models were not updated for them.

The properties checked in both models are:

* ownership: no slot changes between a writer's read and its write (the
  engine, the scanner and the bank lanes compare their read copy at the
  write), and every key write is to a place the engine holds,
* data: a lookup reports a value (miss, or hit with an action) that its
  key had at some time between the key input register and the result. No
  key is stored twice, and every valid table slot holds the key of its
  fingerprint,
* order and events: the host keeps a copy of the table from the events
  alone. An event that does not fit that copy or the host's list of
  queued inserts and deletes (a learn of a present key, a completion out
  of order or without an operation) is an error, and with the FIFO empty
  the copy must equal the table,
* learns: a lookup miss with learning enabled leaves its key present, or a
  learn or insert of it pending, or a counted drop or failure,
* ageing: an entry hit since its last scan step is not aged out, whether
  or not its refresh request was dropped (in the ageing runs only until
  the limit is lowered, section 5),
* refreshes: a request that is not dropped is queued or merged with a
  refresh that will still write, and a request merged with a finished
  refresh finds the slot at age 0, so no refresh is lost except by a drop,
* ownership: at most one of the engine operation, the scanner and a lane
  holds a place at any time. A fingerprint bank has one user per edge by
  construction of the model, since every access waits for an edge at which
  no other unit uses that bank, while the lanes of different banks use the
  same edge,
* deadlock: from every state, a state with the engine idle, both queues,
  the refresh lanes, the lanes' request register and the event FIFO empty
  and every queued insert and delete completed can be reached (Rumur
  liveness), with the event port stalled at will (held ready in the lanes
  run).

``update_engine.m`` also checks that a learn of a key already present is
never queued again (K2 is only ever learned, so a second learn of it
means the duplicate window missed a lookup in flight).

3. Engine timing checked
========================

The engine model takes its edges from the plan's lookup pipeline:
fingerprint read at edge 3, command register at edge 5, key read at edge
6, stash compare at edge 8, resolve at edge 9, learn status and queueing at
edge 10. Edges 0 and 1 touch no table state, so a packet enters the
model at edge 2. A lookup holds both fingerprint banks at its edge 3, the
command register at its edge 5 if it has a fingerprint hit, and the stash
at its edge 8 against a scan step. The engine units take what is left, in
the order engine operation, scanner, refresh lanes.
The engine operation proceeds as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Step
     - Edge
   * - Take
     - ``t``: the queue is not empty and no scan step or refresh holds a
       place
   * - Fingerprint read
     - first edge after ``t`` with both fingerprint banks free
   * - Key read
     - command loaded at the first free command edge ``c`` after that,
       banks read at ``c`` + 1
   * - Decide
     - edge ``c`` + 3 or later, with the stash compare and room in the
       event FIFO
   * - Key write
     - command loaded at the first free command edge ``w`` after the
       decision, banks write at ``w`` + 1
   * - Fingerprint write
     - first edge from ``w`` + 2 with the bank free: the change is
       visible, the event enters the FIFO and the interlock is released
   * - Stash write
     - the edge after the decision, with the event

A scan step reads the fingerprint word, reads the key words through the
command register (three edges) only if the entry may age out, and writes
the word at the first free bank edge. A held step reads no key words and
writes nothing at that edge. A stash step takes one edge. A bank lane
proceeds as follows, counted from the edge ``r`` at which the lookup's
refresh request (edge 9) is loaded into the request register.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Step
     - Edge
   * - Queue or drop
     - ``r`` + 1, against the lane as it was at edge ``r``
   * - Take
     - ``r`` + 2 with the lane idle, else the edge at which the refresh
       before it ends
   * - Bucket check
     - the edge after the take, repeated while the engine or the scanner
       holds the bucket
   * - Read
     - first edge after the check with the bank free
   * - Stale check
     - the edge after the read: a slot no longer valid or at age 0 ends
       the refresh
   * - Write
     - first edge after the stale check with the bank free: age 0, the
       refresh ends and enters the window of 12 cycles

With lookups every second edge, a lane takes the first request of a run 2
edges after it was loaded and the next ones every 4 edges, as the
specification gives. A lane of depth 1 then drops the third request of a
run at line rate, where the lane of 8 drops the 17th. The stash lane takes
a request at ``r`` + 2 when idle and writes the age at the next edge at
which no scan step writes the stash and neither the engine nor the scanner
holds the entry.

With this timing the key write into a freed slot comes at least eight
edges after the fingerprint write that freed it (rule 14 needs three), and
a lookup that read a fingerprint word just before a learn's write reaches
the learn status 7 edges after it. A duplicate window of 6 cycles fails
the duplicate learn check and 7 passes, so 12 leaves 5 cycles of margin.

4. Findings
===========

Each finding below gives the rule as first planned, the counterexample
that the model printed, and the rule that replaced it. ``make
model-findings`` reproduces each of them. Each counterexample is a test
case for the testbench.

4.1 Age limit 1 never refreshes (update_messages.m, PLAN_AGE_COMPARE)
---------------------------------------------------------------------

Planned: a scan step increments the age and deletes the entry whose age
reaches the limit. Hits refresh only an age that is not 0.

Counterexample: K1 is learned into subtable 1 with age 0. A lookup of K1
hits and reads age 0, so it requests no refresh. The next scan step
increments the age to 1, which is the limit, and ages K1 out although it
was hit since the last step. With a limit of 1 every entry is deleted at
the second step after its learn, however often it is hit.

Rule: the step deletes an entry whose age already equals the limit and
otherwise increments it (rule 10). An entry is then aged out after it was
not hit for a number of whole sweeps equal to the limit, and a limit of 1
is usable.

4.2 Refresh merged into a finished one (both models, PLAN_REFRESH_WINDOW)
--------------------------------------------------------------------------

Planned: a refresh request is merged with one finished in the last 12
cycles. A scan step counts only queued refreshes and lookups in the
pipeline as refreshed.

Counterexample (message model): K1 is learned, a step ages it to 1. A hit
reads 1 and its refresh sets age 0. Within 12 cycles a step ages it to 1
again and a second hit reads 1, but its request is merged into the
finished refresh and dropped. The next step ages K1 out although it was
hit since the last step. The engine model finds the same sequence cycle
by cycle, and with the lanes it stops at the second request, whose merge
with the finished refresh finds the slot at age 1.

Rule: a refresh finished in the last 12 cycles also counts as refreshed at
a scan step (rule 9). A hit that reads a non-zero age after such a refresh
can then only have read before it, and the merge loses nothing.

4.3 Learn suppressed by a queued delete (update_messages.m, PLAN_LEARN_DEDUP)
------------------------------------------------------------------------------

Planned: a learn is not queued when its key is anywhere in the insertion
queue or the engine, or among the learns finished in the last 12 cycles.

Counterexample: a ``DELETE`` of K1 is queued while learning is enabled. A
lookup of K1 misses and is answered already pending, because K1 is in the
queue. The delete finds nothing, and K1 is never learned, with no drop
counted. The same happens when a delete or age-out removes a key that was
learned less than 12 cycles before. The interface table for an explicit
delete against a pending learn ("delete first: delete not found, then the
key is learned") cannot hold under the planned rule.

Rule: only a learn as the youngest operation on the key, of the same seed
epoch, makes a learn already pending, and a delete or age-out ends a key's
stay in the window of finished learns (rule 11). A learn behind an insert
of the same key is queued and dropped by the engine when it finds the key
present. A learn of the old epoch in the queue does not hold back a learn
of the new one.

4.4 In-flight record one edge late (update_engine.m, PLAN_RECORD_EDGE)
-----------------------------------------------------------------------

Planned: the fingerprint compare registers the in-flight record at edge 4,
and the scanner counts lookups with a recorded fingerprint hit.

Counterexample: K1 is inserted into subtable 0 with age 0. A lookup of
K1 reads the fingerprint word at its edge 3 and sees age 0. The scan step
of that slot writes at the lookup's edge 4, before the record is
registered, and increments the age to 1. The lookup hits at its edge 9
and, having read age 0, requests no refresh. The next step ages K1 out
although it was hit since the last step.

Rule: a lookup counts as a fingerprint hit in the pipeline from the edge of
its fingerprint read (rule 9). The scanner takes the hit from the compare
in the cycle after the read, before the record register. The fingerprint
banks are busy with the lookup at that edge, so no write can fall between
the read and the compare.

4.5 Stash step at the stash compare (update_engine.m, PLAN_STASH_COMPARE)
--------------------------------------------------------------------------

Planned: nothing orders a scan step of the stash against the lookups'
stash compare at edge 8, and a lookup counts as a stash hit in the
pipeline once its compare is registered.

Counterexample: K2 is learned into the stash with age 0. A lookup of K2
makes its stash compare at its edge 8 and reads age 0, at the same edge at
which the scan step of the stash increments the age to 1. The step did not
count the lookup, whose compare was not registered yet. The lookup hits
and, having read age 0, requests no refresh, and the next stash step ages
K2 out although it was hit since the last step.

Rule: a scan step of a stash entry does not write at an edge at which a
lookup makes its stash compare, as it does not write a fingerprint word at
a lookup's fingerprint read (rule 8). The stash then behaves like a bank:
a lookup compares either before the step, and is then counted at the step,
or after it, and reads the new age.

4.6 Key words written into a slot still being read (update_messages.m, PLAN_NO_REUSE_GAP)
-------------------------------------------------------------------------------------------

The planned order, key words before the fingerprint word, does not alone
give a lookup the old or the new entry. In the message model, K1 is
inserted with action 1 into subtable 1, and a delete of K1 and a learn of
K1 are queued behind it. A lookup of K1 reads the fingerprint word while
K1 is valid. The delete clears the slot, and the learn writes the key
words of K1 with the learned action 0 into the same slot. The lookup then
reads the key banks, matches and reports a hit with action 0, which K1
never had, because the learn's fingerprint write is still to come. With
K2 in place of the re-learned K1, the lookup would report a hit on an
absent key. The rule written into the message model is rule 14. The engine
model, which has no such stall, shows that the engine's latency keeps the
gap.

4.7 Ageing not held after an overrun (update_engine_lanes, PLAN_NO_HOLD)
-------------------------------------------------------------------------

Release 1.0: a request that finds its lane full is dropped, and nothing
else changes.

Counterexample: KO is at age 0 in the subtable 0 bucket, O1 and O2 at age
1 in the other two buckets of bank 0. Edges are counted from the first
lookup's entry at edge 2 of its pipeline.

* Lookups of O1, O2 and KO enter at line rate, at edges 0, 2 and 4.
* The step of KO's bucket writes at edge 4, before KO's lookup reads its
  word at edge 5, and ages KO to 1. KO's lookup reads age 1.
* The steps of the buckets of O1 and O2 write at edges 7 and 10, while
  their lookups are in the pipeline, and set both to age 0. Their
  requests still reach lane 0 at edges 8 and 10. The lane takes O1's at
  edge 9, reads the word at edge 11 and finds it stale at edge 12.
* KO's request enters the request register at edge 11. At edge 12 the lane
  takes O2's request, but it was full at edge 11, so KO's request is
  dropped.
* The steps of the empty subtable 1 bucket and stash entry end at edges
  12 and 13. The step of KO's bucket starts at edge 14, reads the word at
  edge 15 and finds KO at the limit, with no refresh queued and its lookup
  gone. It reads the key words and ages KO out at edge 20, although KO
  was hit since its last step.

The insert of K1 that follows waits while the scanner holds the bucket.

Rule: rule 15, the hold of release 1.1. KO's request finds the lane full,
so bank 0 is held for two sweeps of its three buckets. The steps of KO's
bucket in both sweeps keep age 1, and KO is aged out at the first unheld
step after them only if it is not hit again.

The full-size test case is ``test=hotbank`` of the release 1.1 testbench
(``eco/tb.patch``), whose bursts overrun lane 0 as KO's request does here,
and ``test=refreshlane``, which overruns it with 40 requests.

5. Lowered age limit of release 1.3
===================================

In the ageing runs the age limit of the cycle model is a state variable.
Between any two edges ``SET_AGEING`` can lower it, and each hold keeps the
limit of its last overrun (rule 16). Both runs are the lanes run without
its insert of K1, at age limit 2, which can be lowered to 1. Ages then
range from 0 to 2, which gives a slot above the lowered limit, a slot at a
limit lowered below that of its hold, and a slot at the limit of a hold
that started after the change. The held run starts with bank 0 held for
its full count of 9 steps at limit 2, and with KO, O1 and O2 at age 2, as
after an earlier overrun whose lane has drained since.

The ageing runs make every check of section 2, with the ageing check
applied only until the limit is lowered. After a lowering, a slot above
the new limit whose refresh was dropped is deleted at its step although it
was hit, as section 8 of the interface gives. One check is added for the
lowered limit. At the first step of a place after a lowering, a slot that
stood at or above the new limit must be deleted, set to age 0, or kept at
the limit in a bank whose hold started after the lowering. The check also
accepts the slot at its age while its refresh is still on its way (queued
or in progress in its lane, in the lane's request register, or a
fingerprint hit in the pipeline), and the invariant "a slot kept over a
lowered limit has its refresh coming" fails when that refresh is then
dropped. The held run has two other lookups, not three, so that it ends
within the time-out.

The figures of one ``make model MODEL_THREADS=4`` run with the rule of
section 5.2 (run R25, with other jobs on the machine) are listed below. In
the same run the other three models gave the counts of section 1
unchanged, in 246 s, 229 s and 129 s.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 14 8

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``update_engine_ageing``
     - no error
     - 3,165,161
     - 6,621,837
     - 120 s
   * - ``update_engine_held``
     - no error
     - 812,978
     - 1,469,083
     - 22 s

``make model-findings MODEL_THREADS=4`` gave an error trace for each of
the nine variants, that of section 5.1 included (run R25).

The runs below were made by hand with 4 threads, each on a copy of
``build/model/update_engine_ageing.m`` with the settings given. Those
marked "age 0" also have the held step give a refreshed slot age 0 (the
branch ``elsif was_held then`` of the scanner's write changed to ``elsif
was_held & !refreshed(scan_pos) then``).

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 10

   * - Run
     - Result
     - States
     - Time
   * - ``PACKETS=4 FLOW_PACKETS=1``, with the insert of the lanes run
     - no error
     - 12,449,760
     - 554 s
   * - ``AGE_LIMIT=3``, lowered to 2 or 1
     - no error
     - 5,133,730
     - 188 s
   * - ``PACKETS=4 OTHER_LOOKUPS=4``, from reset
     - error trace as in section 5.2
     - 3,222,898
     - 40 s
   * - ``PACKETS=4 OTHER_LOOKUPS=4``, from reset, age 0
     - no error
     - 26,453,142
     - 1,029 s
   * - ``HELD_AT_START=true``, age 0
     - no error
     - 11,941,580
     - 385 s

5.1 Held step deleting nothing (update_engine_ageing, PLAN_HELD_NO_DELETE)
---------------------------------------------------------------------------

Releases 1.1 and 1.2: a held step writes nothing and deletes nothing.

Counterexample: KO is at age 0, O1 and O2 at age 2. Edges are counted from
the entry of the first lookup at edge 2 of its pipeline.

* A lookup of O1 enters at edge 0. The limit is lowered to 1 after edge
  2, which leaves O1 and O2 above it.
* Lookups of KO and O2 enter at edges 3 and 5. The step of KO's bucket
  writes at edge 3 and ages KO to 1, so all three lookups request
  refreshes.
* O1's request is queued at edge 8 and KO's at edge 11. O2's request
  finds lane 0 full at edge 13 and is dropped, and bank 0 is held for 6
  steps with a limit of 1.
* The step of O2's bucket writes at edge 19, held, with O2 at age 2 and
  no refresh. The rule of 1.2 keeps O2, which would stand above the limit
  until the hold ends, two sweeps later.

Rule: rule 16. The held step deletes O2 with an age-out event. O2 was hit
since its last step, but its refresh was dropped.

5.2 Hit slot kept above a lowered limit (update_engine_held), closed
--------------------------------------------------------------------

The first form of rule 16 had a held step delete a slot above the limit
but write nothing when it deleted nothing, so a slot that it kept as
refreshed kept its age, while section 8 of the interface had such a slot
kept at age 0. The held run, then with three other lookups, gave this
trace. Bank 0 is held at the start for 9 steps at limit 2, and KO, O1 and
O2 are at age 2. Edges are counted from the entry of KO's lookup.

* Lookups of KO, O1 and O2 enter at edges 0, 2 and 4 and read age 2. The
  limit is lowered to 1 after edge 3.
* The steps of the buckets of KO, O1 and O2 write at edges 4, 9 and 12,
  each while the slot's lookup is still counted in the pipeline. Each step
  keeps its slot as refreshed and writes nothing, so the three slots stay
  at age 2.
* KO's request is queued at edge 8 and O1's at edge 10. O2's request
  finds lane 0 full at edge 12 and is dropped, and the hold restarts for
  6 steps with a limit of 1.
* O2 is left at age 2, above the limit, with no refresh coming, and the
  next step of its bucket deletes it one step after the hit that its last
  step counted.

The rule was changed before the RTL patch landed: a step of a held bank
whose slot stands above the limit now runs as an unheld step, which gives
a refreshed slot age 0 (section 7.4 of the interface, ``doc/plan.rst``
section 11.1). With that rule the held run gives no error (section 5).

6. Decisions taken in the models
================================

The models needed the following choices, which the specification did not
make:

* The engine reserves the event FIFO entry when it decides, before its
  first write, so that it never waits for room between the key write and
  the fingerprint write, and a change and its event appear at the same
  edge.
* A learn that fails is counted, and its learn-failed event written only
  if the FIFO has room at the decision. Learns dropped for the old epoch
  or that failed do not enter the window of finished learns, so lookups
  in flight request their own learn.
* The refresh queue is a set of slots. Order among refreshes does not
  matter to any check.
* An engine operation starts only when no scan step or refresh holds one
  of its places, and a scan step or refresh does not start on a place
  that the engine holds.
* A scan step whose entry was not an age-out candidate at its read but is
  one at its write (the lookup that counted as a hit left without a
  refresh) goes back and reads the key words first.
* A ``DELETE`` of the old epoch runs against an empty table, because a
  packet behind a seed write reaches the queue before any packet of the
  new epoch can. The message model checks this.

The lanes and the hold needed the following choices, which the
specification of release 1.1 must state:

* A lookup counts as a hit in the pipeline at a scan step until its lane
  has queued, merged or dropped its request, which is edge 10, one edge
  after the request at edge 9 because of the lane's request register. The
  specification says only "still in the pipeline". A step that writes at
  edge 10 with the lookup no longer counted and the request still in the
  register would age out an entry that was hit, and with it the rule
  that a step in the cycle of the overrun is not held would fail.
* A request that arrives in the cycle in which its lane frees its head is
  an overrun when the lane was full at the last edge, and is then dropped
  unless it merges, as in the RTL. The lane's timing in section 7.4 of the
  specification gives the same count.
* A request merged with a refresh that finished in the last 12 cycles
  finds the slot at age 0, because a scan step in that window counts the
  slot as refreshed. The model asserts this at every such merge.
* A held step keeps its place in the bank's schedule. It reads the word,
  waits for a free bank edge and takes that edge without writing, and it
  is counted against the hold at that edge. A held step reads key words
  only when it deletes, which needs a lowered limit.
* The step of an empty bucket ends at its read in the model and counts
  against the hold there. At full size a step always writes its word.
* The stash lane waits while the engine or the scanner holds the stash
  entry, as the refresh unit did, and holds nothing itself. The RTL only
  waits for the scanner's stash write.

7. What the models leave out
============================

* One way per bucket and one stash entry. The choice of the lowest free
  way and the read-modify-write of other slots in the same fingerprint
  word are not exercised. The bucket pair that shares a key bank word
  (buckets 2n and 2n + 1) is one place, which is safe because only the
  engine operation writes key words, one operation at a time.
* Queue and event FIFO depth 1. The checks do not depend on depth, but
  queue-full and FIFO-full are reached sooner.
* ``update_messages.m``: one packet between fingerprint read and resolve,
  and a lookup reads its fingerprint word as it enters. The refresh
  queue, scan steps and the windows are untimed, and window ends and scan
  steps come in any order. Explicit operations are on K1 only, with one
  insert action.
* ``update_engine.m``: at most 3 packets per run (4 ran past five
  minutes). With KO in subtable 0 only, the table never fills, so learn
  failures and inserts into a full table are left to the message model.
  Learning is always enabled, there are no seed writes or epochs, and scan
  steps may start at any edge rather than every step interval. Counters,
  the result word and configuration other than insert and delete are not
  modelled.
* Lanes of depth 1 for the banks and the stash, in place of 8 and 4. A
  lane of depth 1 is full with one request waiting and one in progress,
  so three slots of one bank with refreshes waiting are enough for a
  drop. The depth sets how many requests come before a drop, while the
  drop, the hold and the merge do not depend on it, so the rules hold for
  lanes of 8 and 4 as they do for 1.
* Three buckets in bank 0, one in bank 2 and none in banks 1 and 3, in
  place of 256 each, and holds of 6 steps in bank 0 and 2 in bank 2, in
  place of 512 at the model's age limit of 1. Each hold is (L + 1) times
  the number of buckets of its bank in the model, as at full size. Steps
  of one bank visit its buckets in a fixed order, so a hold of that many
  steps covers exactly L + 1 steps of every bucket of the bank, the
  bucket of the overrunning request's entry included, whatever the number
  of buckets. The buckets of banks 1 and 3 and the unused buckets of banks
  0 and 2 would only add steps that change nothing in the model, and scan
  steps already start at any edge.
* One stash entry. A request for it that finds the stash lane full
  always merges, so the stash lane never drops in the model. The stash has
  no hold, because at full size its lane cannot fill. A stash entry
  requests a refresh only at a nonzero age, its requests merge while one
  is queued, in progress or finished in the last 12 cycles, and ages rise
  by at most one entry per step interval of 16 cycles or more. At most
  STASH_DEPTH requests plus one per step interval then reach the lane,
  which carries one every 2 cycles and loses one cycle only at each stash
  step. This argument was not checked by a model, since a full stash lane
  would need more stash entries and their lookups than the lanes run
  allows within its time limit.
* Age limit 1 only, outside the ageing runs. At that limit a hold of L + 1
  sweeps and a refresh give a dropped hit the same lifetime, and so does a
  hold of one sweep, the count of the earlier form of the change. The
  lanes run with the count reduced to one step per bucket (``hold_steps``
  returning ``bank_buckets(b)`` in a copy of
  ``build/model/update_engine_lanes.m``, built and run by hand with 8
  threads at commit ``03575fe``) found no error in 4,252,736 states and
  7,675,978 rules fired (118 s), so the model cannot tell the two forms
  apart and has no findings variant for the earlier form. The difference
  only shows at a limit of 2 or more, which would need a wider age field
  and a check of lifetime in sweeps rather than the check of hit since the
  last step, so it is left to the testbench with a run at age limit 3.
  That ageing of a bank resumes after its hold is not checked by the
  models either.
* The lanes run has at most three lookups, all of the other flows, and
  one insert of K1 after them, with ``evt_ready`` held high. Runs that
  also allowed lookups of K1 and K2, deletes, event stalls or the insert
  at any time went past five minutes. With deletes and event stalls
  added, the search had reached 8,200,000 states after 106 s. The main
  run keeps all of these but fills no lane. The other flows' lookups
  learn nothing when they miss.
* The ageing runs have no lookups of K1 and K2, no insert, delete or
  event stall, and lower the limit from 2 to 1 (from 3 by hand). Buckets
  have one way, so a held step that deletes one slot and keeps another as
  refreshed is not modelled. A held step that deletes reads the key words
  before its write, as rule 10 gives, where section 11.1 of the plan and
  the RTL write first and then read them. The drop and hold counters
  (registers 0x0C and 0x0D) and the held bits of the status register are
  not modelled.
* The refresh counter, its backlog and status bit ``idle`` are not
  modelled.
* Reset and the initialisation walk are in neither model. The hold
  counters are cleared by reset in the specification and start at 0 in
  the model, except in the held run. Ageing turned off is not modelled,
  since scan steps may start at any edge. ``SET_AGEING`` is modelled only
  in the ageing runs and only as it lowers the limit. Raising it is not
  modelled.
