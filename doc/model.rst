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
collide. ``make model`` (``model/model.mk``) runs both, outside CI, and
fails on an error, a time-out of 300 s or a missing tool. ``make
model-findings`` puts each replaced rule back, one at a time, and fails
unless every such variant gives an error trace.

Both models use the same table. Keys K1 and K2 share both candidate buckets
and the fingerprint, so a fingerprint hit never proves a key. Each bucket
has one way and the stash has one entry. A third flow (KO, with another
fingerprint) holds the subtable 0 bucket at the start, and in the message
model also the stash, so that the table can be full. KO ages out like any
entry. The age limit is 1. Fields that are idle
(fingerprint and age of an invalid slot, an empty stash entry, empty queue
and FIFO entries, finished packets) are undefined, so that they do not
multiply the states.

The models are listed below with the figures of one ``make model`` run,
with 8 threads, on the shared development machine while other jobs ran.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 12

   * - Model
     - Content
     - States
     - Time
   * - ``update_messages.m``
     - The protocol as messages: lookups (fingerprint read, key read and
       stash compare, resolve), learns, refreshes, scan steps and age-outs,
       explicit insert and delete of K1, learn enable, seed writes and the
       seed epoch, insertion queue of 1, event FIFO of 1, host taking
       events. Any interleaving of these steps.
     - 10,868,338
     - 164 s
   * - ``update_engine.m``
     - The engine cycle by cycle: one rule per clock edge, with the key
       bus packet, ``evt_ready`` and the scanner's step tick as inputs.
       Lookup pipeline edges 2 to 10, fingerprint banks, command register,
       key banks, stash, engine operation, scanner, refresh unit,
       interlocks, duplicate windows of 12 cycles, insertion queue of 1
       and event FIFO of 1. At most 3 packets per run.
     - 2,244,790
     - 97 s

2. Rules checked
================

The rules below are those the models hold the design to. Rules 9, 10, 11
and 14 are the corrected ones of section 4.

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
7. A hit requests a refresh only if the age it read is not 0. Requests for
   a slot are merged with a queued one, one in the refresh unit, and one
   finished in the last 12 cycles. A refresh of a slot that is no longer
   valid is dropped.
8. The scanner visits every bucket and stash entry once per sweep, and
   decides in the cycle of its write, not of its read. It writes a
   fingerprint word at an edge at which no lookup reads the fingerprint
   banks, and a stash entry's age at an edge at which no lookup makes its
   stash compare.
9. At a scan step a valid slot counts as refreshed, and its age is set to
   0, when it has a refresh queued or in the refresh unit, a refresh
   finished in the last 12 cycles, or a fingerprint hit of a lookup in the
   pipeline. A lookup counts from the edge at which it read the
   fingerprint word (edge 3) until its refresh request is queued (edge 9),
   and for a stash entry from its stash compare (edge 8).
10. An entry that is not refreshed is deleted and reported if its age
    already equals the age limit at the step, and otherwise ages by one.
    An age-out reads the key words for its event before it clears the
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

The properties checked in both models are:

* ownership: no slot changes between a writer's read and its write (the
  engine, the scanner and the refresh unit compare their read copy at the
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
* ageing: an entry hit since its last scan step is not aged out,
* deadlock: from every state, a state with the engine idle, both queues
  and the event FIFO empty and every queued insert and delete completed
  can be reached (Rumur liveness), with the event port stalled at will.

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
the order engine operation, scanner, refresh.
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
the word at the first free bank edge. A refresh reads and writes the word
on two free bank edges. A stash step or stash refresh takes one edge.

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
by cycle.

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

5. Decisions taken in the models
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

6. What the models leave out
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
* Reset and the initialisation walk are in neither model.
