..
   ===========================================================================
   interface.rst   Ports, formats and behaviour seen from outside
   ===========================================================================

============================
Cunene-FLT interface
============================

1. Design
=========

Cunene-FLT is the exact-match flow lookup table of one port pipeline. It
accepts a 112-bit key at most every second cycle of ``clk`` (840 ps, 595 M
lookups/s, or 770 ps and 649 M lookups/s in the speed grade of section 9), looks it up in a two-way d-left hash table of 4,096 entries and
a stash of ``STASH_DEPTH`` entries (8), and returns a 16-bit action on the
result bus exactly ``L`` cycles later. Misses can be learned, idle entries
are aged out, and both are reported on the event port. Configuration
packets share the key bus and are answered on the result bus at the same
latency.

Everything in this document is visible at the ports. Internal structure is
described in the plan (``doc/plan.rst``).

2. Ports
========

All ports are synchronous to the rising edge of ``clk``. The ports are
listed below.

=============  =====  ===  ======  ==============================================
Port           Width  Dir  Edge    Function
=============  =====  ===  ======  ==============================================
``clk``        1      in   west    core clock
``rst_n``      1      in   west    synchronous reset, active low
``key_valid``  1      in   west    a packet is offered
``key_data``   128    in   west    lookup key or configuration packet
``res_valid``  1      out  east    a result or configuration answer
``res_data``   40     out  east    result word (section 4.2, 5.3)
``evt_valid``  1      out  north   an event is offered
``evt_ready``  1      in   north   the host takes the event
``evt_data``   128    out  north   event word (section 6)
``scan_en``    1      in   south   scan shift enable and clock gate test enable
``scan_in``    16     in   south   scan chain inputs
``scan_out``   16     out  south   scan chain outputs
=============  =====  ===  ======  ==============================================

``key_valid`` is a valid-only bus with no back-pressure. The event port is a
valid/ready port: an event is transferred at a rising edge where both
``evt_valid`` and ``evt_ready`` are high. Once ``evt_valid`` is high it stays
high, with ``evt_data`` unchanged, until the transfer. ``evt_valid`` does not
depend on ``evt_ready`` in the same cycle.

``scan_en`` must be low in functional operation. ``scan_in`` is ignored and
``scan_out`` is undefined while ``scan_en`` is low.

3. Clock and reset
==================

3.1 Clock
---------

There is one clock. In functional operation it runs at 840 ps, or at 770 ps
in the speed grade (section 9). In scan shift it runs at 4.0 ns.

3.2 Reset
---------

``rst_n`` is sampled on every rising edge and acts through a registered
reset tree of depth ``d`` = 2 cycles. Let edge *a* be the first edge at
which ``rst_n`` is sampled low, and edge *b* the first later edge at which it
is sampled high. Then:

* packets sampled at edges *a* + 2 to *b* + 1 are ignored. They give no
  result and are not counted,
* packets sampled before edge *a* + 2 whose result has not been given by edge
  *a* + 1 are discarded without a result,
* ``res_valid`` and ``evt_valid`` are low after edge *a* + 2 until new results
  and events are due. An event can be transferred at edges up to *a* + 2,
  and the others still held at edge *a* + 2 are discarded. ``evt_ready`` is
  ignored after that edge until edge *b* + 2,
* the packet sampled at edge *b* + 2 is the first one accepted. It is looked
  up and answered as usual.

A reset returns every configuration register and counter to its reset
value (section 5.4), empties the stash, the queues and the event FIFO, and
starts the initialization walk. The key banks and fingerprint banks are not
reset. The walk writes every fingerprint word to zero and ends at most 300
cycles after edge *b*. Lookups accepted before the walk ends are answered as
misses. Learns and explicit operations that they or configuration packets
queue are carried out after the walk. Status bit ``init_done``
(section 5.4) is set when the walk ends. The walk is not update engine
work, so ``idle`` is set during it and a seed write can be accepted.

``rst_n`` needs to be low at one edge only. Reset behaviour is the same
whether it is asserted during traffic or while idle.

4. Lookups
==========

4.1 Lookup packet
-----------------

A packet with ``key_data[127]`` clear is a lookup. ``key_data[111:0]`` holds
the key (IPv4 source and destination address, source and destination
port, protocol and an 8-bit zone, in any bit order the parser chooses).
``key_data[126:112]`` is ignored.

A packet is dropped, with no result, when ``key_valid`` was also high at the
edge before. The protocol error counter counts it. The first packet after a
reset is never dropped for this reason.

4.2 Result word
---------------

Every accepted packet gives exactly one result word, with ``res_valid`` high
for one cycle, in packet order. The lookup result word is shown below.

=======  ================  ==================================================
Bits     Field             Meaning
=======  ================  ==================================================
39       ``kind``          0 for a lookup result
38       ``hit``           1 if the key was found
37:25    ``location``      where it was found (section 4.4), 0 on a miss
24:23    ``learn``         0 none, 1 queued, 2 already pending, 3 dropped
22       ``multiple``      more than one entry matched (section 7.5)
21:16    reserved          0
15:0     ``action``        the entry's action, 0 on a miss
=======  ================  ==================================================

``learn`` is 0 on a hit and on a miss while learning is disabled. For a miss
with learning enabled, it is 2 when a learn of the key is already pending
(section 7.3), else 1 when a learn of the key was queued, and 3 when the
insertion queue was full. Status 3 is counted as a learn drop.

4.3 Latency
-----------

The latency ``L`` is the number of cycles from the edge at which the key
input register loads a packet to the edge at which the result output
register loads its result word. ``L`` = 12 for every packet: hits in any
of the 16 key banks, stash hits, misses and configuration answers. At the
ports, a packet sampled at edge *n* has its result word on ``res_data``
with ``res_valid`` high between edges *n* + 12 and *n* + 13.

4.4 Location
------------

A location is 13 bits wide and names a table slot or a stash entry. It is
used in result words and events.

=======  =============  =====================================================
Bits     Field          Meaning
=======  =============  =====================================================
12       ``stash``      1 for a stash entry
11       ``subtable``   table entry: subtable 0 or 1
10:2     ``bucket``     table entry: bucket 0 to 511
1:0      ``way``        table entry: way (slot) 0 to 3
4:0      ``entry``      stash entry: index 0 to ``STASH_DEPTH`` - 1
=======  =============  =====================================================

For a stash entry, bits 11:5 are 0.

5. Configuration
================

5.1 Configuration packet
------------------------

A packet with ``key_data[127]`` set is a configuration packet. Bits 126:120
hold the opcode and bits 119:0 the payload. Payload bits outside the named
fields are ignored. Configuration packets obey the same two-cycle spacing
as lookups and are answered at latency ``L``. A configuration packet takes
effect in packet order with lookups: it affects every packet sampled after
it and none sampled before it, with the exception of seed writes (section
5.2).

5.2 Opcodes
-----------

The opcodes are listed below. An unknown opcode is answered with status 3
and counted as a protocol error.

====  =====================  ========================================  =================
Code  Name                   Payload                                   Answer
====  =====================  ========================================  =================
0x01  ``SET_SEED0``          [31:0] seed of subtable 0                 done or refused
0x02  ``SET_SEED1``          [31:0] seed of subtable 1                 done or refused
0x03  ``SET_AGEING``         [15:0] step interval, [18:16] age limit   done or refused
0x04  ``SET_LEARN``          [0] learn enable, [31:16] learned action  done
0x05  ``SET_INSERT_ACTION``  [15:0] action of later inserts            done
0x06  ``INSERT``             [111:0] key                               queued or refused
0x07  ``DELETE``             [111:0] key                               queued or refused
0x08  ``READ``               [7:0] register index                      done, with data
0x09  ``CLEAR``              [7:0] counter index, 0xFF for all         done
====  =====================  ========================================  =================

A seed write is refused unless learning is disabled, the table, the stash,
the insertion queue, the refresh lanes and the update engine, its scanner
included, are empty, no ``INSERT`` sampled before it is still on its way to
the insertion queue, and it is sampled at least 13 cycles after the last
accepted seed write. A seed write affects the hash of packets sampled ``L``
cycles after it or later. Packets in between are hashed with either seed.
Every packet carries the epoch of the seeds that hashed it. An accepted
seed write toggles the epoch bit, and a queued learn or insert of the old
epoch is dropped by the engine. A dropped insert still gives its completion
event (insert failed).

``SET_AGEING`` with a step interval of 0 turns ageing off (the reset
value), whatever the age limit, and is accepted with any limit. A step
interval from 16 upwards with an age limit of 0, or a step interval from 1
to 15, is refused. Register 0x12 reads the interval and limit as written,
so after an interval of 0 with a nonzero limit it holds that limit, which
is then the *L* of a hold that starts while ageing is off (section 7.4).
Turning ageing off deletes and ages nothing beyond what the limit in force
before it allows. A learn takes the
learned action that the register holds when the learn is queued, as an
``INSERT`` does.

An ``INSERT`` takes its action from the insert action register when it is
queued. ``INSERT`` and ``DELETE`` are refused when the insertion queue is
full. ``READ`` of an unknown register index and ``CLEAR`` of a register
that is not a clearable counter are answered with status 3.

5.3 Configuration answer
------------------------

The configuration answer word is shown below.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
39       ``kind``      1 for a configuration answer
38:36    ``status``    0 done, 1 queued, 2 refused, 3 unknown
35:32    reserved      0
31:0     ``data``      register value for ``READ``, else 0
=======  ============  ======================================================

5.4 Registers
-------------

The registers that ``READ`` returns are listed below. Counters are 32 bits
and wrap. ``CLEAR`` sets a counter to 0, except occupancy, which it does
not change (status 3 for index 0x08, and ``CLEAR`` 0xFF leaves it).

=====  ===================  ========  =============================================
Index  Register             Reset     Content
=====  ===================  ========  =============================================
0x00   lookups              0         lookup packets accepted
0x01   hits                 0         lookups answered as hits
0x02   misses               0         lookups answered as misses
0x03   learns               0         entries added by learns
0x04   learn drops          0         learns answered 3, and learns of an old epoch
0x05   learn failures       0         learns that found both buckets and the stash full
0x06   age-outs             0         entries deleted by ageing
0x07   protocol errors      0         dropped packets, unknown opcodes, multiple matches
0x08   occupancy            0         valid entries in the table and the stash
0x09   engine busy          0         cycles in which the sequencer, a refresh lane
                                      or the scanner works, excluding the
                                      initialization walk
0x0A   refreshes            0         refreshes written
0x0B   queue peak           0         highest insertion queue fill since clear.
                                      ``CLEAR`` sets it to the current fill.
0x0C   refresh drops        0         refresh requests dropped, on any lane
0x0D   ageing holds         0         bank lane overruns, each of which starts or
                                      restarts an ageing hold
0x10   seed 0               9E3779B9  seed of subtable 0
0x11   seed 1               85EBCA6B  seed of subtable 1
0x12   ageing               0         [18:16] age limit, [15:0] step interval
0x13   learn                0         [31:16] learned action, [0] learn enable
0x14   insert action        0         [15:0]
0x15   status               00000004  state bits
=====  ===================  ========  =============================================

The status register holds ``init_done`` (bit 0), learn enable (bit 1),
``idle`` (bit 2, set while the update engine, its scanner included, the
insertion queue and the refresh lanes are empty), the seed epoch (bit 3),
the insertion queue fill (bits 7:4), the number of stash entries in use
(bits 12:8) and the banks whose ageing is held (bit 16 + *k* for bank *k*,
section 7.4). Other bits read 0.

Lookups, hits, misses, learns answered 3 and protocol errors from dropped
packets and unknown opcodes are counted in packet order, so a ``READ``
counts every packet sampled before it. Refresh drops and ageing holds
count as the request reaches its lane. A ``READ`` or ``CLEAR`` counts every
drop and hold of a lookup sampled at least 24 cycles before it, and none
of a lookup sampled after it. Those of lookups in between fall on either
side. The other counters change when the update engine finishes an
operation. A counter never loses an increment that meets a ``CLEAR``: it
counts after it.

6. Events
=========

The update engine reports table changes on the event port, through an
event FIFO of 8 entries (the one presented on ``evt_data`` included), in the
order in which it made them. The event word is
shown below.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
127:125  ``type``      event type (below)
124:112  ``location``  location of the entry (section 4.4), 0 for types 5 to 7
111:0    ``key``       the key
=======  ============  ======================================================

The event types are listed below.

====  ====================  ================================================
Type  Name                  Meaning
====  ====================  ================================================
1     learn                 a learn added the key at the location
2     age-out               ageing deleted the key from the location
3     insert done           an ``INSERT`` added the key or set its action
4     delete done           a ``DELETE`` removed the key from the location
5     learn failed          a learn found both buckets and the stash full
6     insert failed         an ``INSERT`` found no place, or was of an old epoch
7     delete not found      a ``DELETE`` found no such key
====  ====================  ================================================

Every queued ``INSERT`` and ``DELETE`` gives exactly one event of type 3, 4,
6 or 7. Learn and age-out events are never lost either: while the event
FIFO is full the engine holds the operation that would give one. A learn
failed event is given only if the FIFO has room, and is otherwise dropped.
Learn failures are counted either way.

7. Table behaviour
==================

7.1 Hash
--------

Each subtable has a 32-bit seed (``s0``, ``s1``). The key is split into four
28-bit lanes, lane *i* being ``key[28i+27:28i]``. For subtable *t*, lane
*i* of the mixed key ``m_t`` is ``(lane_i + r_i(s_t)) mod 2^28``, where
``r_i(s)`` is bits 27:0 of the 32-bit rotation of ``s`` left by 7 *i* bits. The carries
of this addition make the mix nonlinear, so a new seed changes which keys
collide.

The hash ``h_t`` is a CRC of ``m_t``, starting from 0, taken most
significant bit first: for each bit *j* from 111 down to 0,
``f = c[31] ^ m_t[j]`` and ``c = {c[30:0], 0} ^ (f ? P_t : 0)``. The
polynomials are ``P_0`` = 0x04C11DB7 and ``P_1`` = 0x1EDC6F41. The bucket in
subtable 0 is ``b0 = h_0[8:0]``, the bucket in subtable 1 is
``b1 = h_1[8:0]``, and the fingerprint is ``fp = h_0[20:9]``.

7.2 Lookup
----------

A lookup hits when its key is held by a valid entry in bucket ``b0`` of
subtable 0, bucket ``b1`` of subtable 1, or the stash. The result gives
that entry's location and action.

7.3 Learn and insert
--------------------

A learn is requested by a lookup miss while learning is enabled. It is
already pending, and is not queued again, when the youngest operation on
the key in the insertion queue or the update engine, of the current seed
epoch, is a learn, or, with no operation on the key there, when a learn
that added the key or found it present finished in the last 12 cycles
and no delete or age-out of the key has followed. A learn queued behind an
``INSERT`` or ``DELETE`` of the same key is queued as usual. The insertion
queue holds 8 learns, inserts and deletes in packet order, and the engine
carries them out in that order.

A learn adds the key only if it is absent, with the learned action and age
0. It goes into the bucket that has fewer valid slots (subtable 0 on a
tie), in its lowest free way. If both buckets are full it goes into the
lowest free stash entry. If the stash is full too, the learn fails. A learn
of a key that is present is dropped without an event.

An ``INSERT`` of an absent key is placed like a learn, with its own action
and age 0. An ``INSERT`` of a present key, in the table or the stash,
overwrites the action in place and resets the age to 0. Both give insert
done. A ``DELETE`` removes the key from the table or the stash and gives
delete done, or delete not found if the key is absent.

7.4 Refresh and ageing
----------------------

A hit on an entry whose age was not 0 requests a refresh, which sets the
age to 0. With ageing on, the scanner takes one step every step interval:
buckets 0 to 511 of subtable 0, then of subtable 1, then stash entries 0 to
``STASH_DEPTH`` - 1, and again. After a reset the scanner starts at bucket
0 of subtable 0, and its first step is due as soon as ageing is turned on.
A new step interval written while ageing is on takes effect after the step
that the old one has already scheduled.
At each step, a valid slot of the bucket
(or the stash entry) that has a refresh queued or finished in the last 12
cycles, or on which a lookup still in the pipeline had a fingerprint hit
(a stash hit for a stash entry), gets age 0. Otherwise a slot whose
age is at or above the age limit is deleted and reported with an age-out
event, and any other valid slot ages by one. A step compares the ages with
the limit in force when it starts, so a ``SET_AGEING`` written during a
step, ageing turned off included, applies from the next step. An entry
that is not hit is therefore deleted at the step after the one that
brought its age to the limit, which is the (limit + 1)-th step after it
was added or refreshed. An age above the limit is left only where
``SET_AGEING`` lowered the limit, and such a slot is deleted at the first
step of its bucket or entry after the change, or in a held bank as given
below. A full sweep takes (1,024 + ``STASH_DEPTH``) step intervals.

Refresh requests wait in five lanes, one for each fingerprint bank and one
for the stash. Bank lane *k* takes the slots of subtable ``k[1]`` in the
buckets whose bit 0 equals ``k[0]``. The lanes are listed below.

===============  ================  ========  ==================================
Lane             Slots             Requests  Refreshes
===============  ================  ========  ==================================
bank lanes 0-3   one bank each     8         one every 4 cycles, with the bank
stash lane       stash entries     4         one every 2 cycles
===============  ================  ========  ==================================

Requests for one slot are merged while the slot has a refresh queued, in
progress or finished in the last 12 cycles. A bank lane reads and writes
the slot's fingerprint word in two successive cycles in which no lookup
reads the fingerprint banks, and the lanes of different banks use the same
cycles. Learns, inserts, deletes and scan steps take a bank before its
lane. Each of their accesses to the bank can delay the lane by 2 cycles.
The refresh counter takes one refresh a cycle, so refreshes that several
lanes write in one cycle are counted in the cycles after, and status bit
``idle`` waits for them.

Lookups at line rate request at most one refresh every second cycle. Spread
evenly over the four banks, that is one request every 8 cycles for each
lane, half of what a lane carries. A request that finds 8 requests of its
bank queued is an overrun, and is dropped unless it merges. While its bank is left to it, a bank lane takes the
first request of a run 2 cycles after it came, and the next ones 6, 10, 14
and so on cycles after the first. A request is therefore never dropped
while, counted from a request that found its lane idle and empty, the
first *n* + 1 cycles bring at most 9 + (*n* - 2) / 4 requests of the bank,
rounded down. Requests that all fall on one bank at line rate pass that
bound with the 17th request, and from then on every second one is dropped
while the hit entries are at a nonzero age.

An overrun of bank lane *k* holds the ageing of bank *k* for the next
256 x (*L* + 1) steps of its buckets. That is *L* + 1 sweeps, the lifetime
that a refresh gives. *L* is the age limit at the overrun, raised to any
higher limit that ``SET_AGEING`` sets while the hold runs, with ageing on
or off. Another overrun of the bank restarts the count with the limit at
that overrun as its *L*, also in the cycle of a held write. A held step
ages no slot and is not a refresh. It gives a refreshed slot age 0 as
above, and it deletes a slot at or above its limit only when at least 256
x (that limit) steps of the bank have been written since the last overrun,
that is from the (limit + 1)-th step of the bucket after the overrun. A
held step that deletes nothing writes nothing and gives no event.
A step whose write falls in the cycle after the overrun or later is held,
including a step that was already under way. A step that writes in the
cycle of the overrun is not held by it, and gives the hit slot age 0 as a
slot hit by a lookup still in the pipeline. Reset clears the counts along
with the table. ``SET_AGEING`` leaves the counts and the scanner position,
and with ageing off the counts wait for steps to resume. The stash lane
has no hold because it cannot overrun: a stash entry requests a refresh
only at a nonzero age, requests for one entry merge as above, and a step
raises at most one age per step interval, so the lane receives at most
``STASH_DEPTH`` requests and then one per step interval, and writes one
every 2 cycles.

A hit entry is therefore never aged out before the (limit + 1)-th step of
its bucket after the hit, whether its refresh was written, merged or
dropped, and whatever ``SET_AGEING`` does before, during or after a hold.
A slot whose request was dropped at age *a* keeps that age through the
hold. If *a* is at most *L*, the slot reaches the limit no earlier than a
refreshed one would, and if *a* is above *L*, the hold's delete rule takes
it at the (limit + 1)-th step at the earliest. After ``SET_AGEING`` has
lowered the limit, a slot of a held bank at or above the new limit is
deleted at the first step of its bucket that is at least the (limit +
1)-th after the last overrun. Ageing of a bank resumes 256 x (*L* + 1)
steps of its buckets after its last overrun, that is within *L* + 1
sweeps, (1,024 + ``STASH_DEPTH``) x (*L* + 1) step intervals plus the
cycles that steps wait for the bank. An entry that is not hit is
therefore deleted at most *L* + 1 sweeps later than without a hold. While
hits keep overrunning a bank lane, that bank does not age. Status bit 16
+ *k* is set while bank *k* is held, from at most 24 cycles after the
lookup whose request overran the lane until the last step of the hold.
Register 0x0C counts the requests dropped on every lane, stash lane
included, and 0x0D counts the overruns of bank lanes, each of which
starts or restarts a hold, whether its request was dropped or merged.
Age-outs count the deletes of held steps too. Status bit ``idle`` does
not wait for the counts.

The earlier releases differ as follows. Release 1.0 (commit ``5b393f0``)
had no hold. A dropped request was lost, and the slot could age one step
more although it was hit, which at age limit 1 deleted a live entry. In
releases 1.1 and 1.2 every step of a held bank was held, so after
``SET_AGEING`` lowered the limit, a slot of a held bank at or above the
new limit lived on until the hold ended, and no register showed a hold or
a dropped request. Releases 1.3 and 1.4 ran a held step unheld after a
lowered limit, which deleted a slot whose request was dropped at the first
step of its bucket. In releases 1.1 to 1.4 a hold kept the limit of its
overrun as its *L*, so after the limit was raised, a slot whose request
was dropped at an age above that *L* could be deleted before the (limit +
1)-th step after its hit. In releases 1.0 to 1.4, ``SET_AGEING`` with an
interval and a limit of 0 is refused, and a step under way compares the
ages with a limit written during it, so turning ageing off with a limit
*n* deletes the slots at or above *n* of the bucket or stash entry under
step.

The run ``test=refreshrate`` measures the refresh capacity. It fills the
table with 4,040 entries. In its burst, a sweep without lookups leaves
every entry at a nonzero age, and with ageing off a shuffled round hits
each entry once at line rate, so that every lookup requests a refresh. The
requests less the refreshes written are the dropped requests. In its
ageing phase, every lookup hits the next entry of a shuffled round for two
sweeps at step interval 16 and age limit 1, and an entry hit between two
steps of its bucket must not age out at the second. The figures of ``make
bench-one TEST=refreshrate`` in the simulator are listed below.

=======================================  ===============  ===============
Figure                                   Single unit      Refresh lanes
=======================================  ===============  ===============
Burst, requests                          4,040            4,040
Burst, refreshes written                 1,353            4,040
Burst, requests dropped                  2,687            0
Ageing phase, lookups                    16,712           16,712
Ageing phase, refreshes written          4,686            7,200
Ageing phase, entries aged out after     827              0
a hit
=======================================  ===============  ===============

The single unit is the RTL of commit ``d1f43e8``, which held 4 requests
and carried one refresh at a time. Its ageing phase is the run of that
commit, which stops at its failure. Its burst is the run of commit
``86bf965`` with the RTL of ``d1f43e8`` given as ``TB_RTL``. The refresh
lanes are those of commit ``86bf965``. With 4 requests in each bank lane
(commit ``21cc43c``), the burst dropped 1 or 2 requests in 5 of 10 runs
with ``+seed=1`` to ``10``, 7 in all, and with 8 requests (commit
``6bd117b``) no run with ``+seed=1`` to ``20`` dropped one.

The run ``test=refreshlane`` sends 40 requests to bank lane 0 at line
rate. The 17th, the 19th and every second request after are dropped (12
of 40), as the lane's timing above gives. At limit 1 an entry whose
request was dropped ages out at the second step of its bucket after the
hit, the earliest that a refresh allows, and one whose refresh was
written at the fourth, after the hold. In release 1.0 each entry whose
request was dropped aged out at its first step. In releases 1.1 to 1.4
none aged out during the hold.

The run ``test=hotbank`` overruns bank lane 0. Every lookup hits an entry
of bank 0 at line rate, with age limit 1 and step interval 16, in two
bursts of 256 distinct entries with 8 learns, and then at age limit 3 with
48 entries. It counts the dropped requests as the requests less the
refreshes written, and requires that no entry hit between two steps of its
bucket ages out at the second, and that a dropped entry at limit 3 lives
at least as long as a refresh would keep it. The figures of release 1.0
and 1.1 (run R10, ``runs/r10_hotbank.rst``) are listed below. Release 1.5
gives those of 1.1 (run R41).

=================================================  ==========  ==========
Figure                                             1.0         1.1
=================================================  ==========  ==========
Requests at limit 1                                512         512
Requests dropped at limit 1                        260         260
Hit entries aged out at the next step              260         0
Requests dropped at limit 3                        16          16
Hit entries aged out early at limit 3              48          0
=================================================  ==========  ==========

Note that a hit at age 0 requests no refresh. Deleting at the step that
brings the age to the limit would therefore delete, with a limit of 1, an
entry that has been hit at every packet since it was added.

The run ``test=lowerlimit`` sets the limit to 7 and builds slots at every
age from 0 to 7 in the table, the stash and bank 0, whose lane it then
overruns to start a hold at *L* = 7. ``SET_AGEING`` then lowers the limit
to 1. The run counts the slots at or above the new limit that were deleted
at the step that section 7.4 gives (the first after the change, and in
the held bank the first that is at least the second after the overruns),
and those that it did not delete (deleted later, or left at the end)
although no hit or refresh reached them in between, and fails on any of
the second or on a delete before that step. The run ``test=lanemerge`` fills bank lane 0 with 8
requests and sends a request for a slot already queued, which merges into
the full lane. It counts such merges that the hold which follows confirms
(status bit 16 set, 0x0D counted and 0x0C not), and checks the hold's
length, its restart, and that unhit slots at the hold's limit go at the
second step of their buckets after the restart and no other slot of the
bank before the hold ends. The figures of release 1.2 (the RTL of 1.1)
and 1.3 (runs R25, ``make eco2-bench-1.2`` and ``make eco2-bench``) and
1.5 (run R41) are listed below.

=================================================  ==========  ==========  ==========
Figure                                             1.2         1.3         1.5
=================================================  ==========  ==========  ==========
Slots at or above the lowered limit deleted at     36          65          65
the step due (``limit_deletes``)
Slots at or above it not deleted there             29          0           0
(``limit_late_deletes``)
Merges into a full lane that a hold confirmed      0           4           4
(``lane_full_merges``)
=================================================  ==========  ==========  ==========

In 1.2 and 1.3 the step due was the first after the change in every bank.

The runs ``test=ageingwrite``, ``test=ageingoff`` and ``test=heldhit``
check the rules of 1.5. The first checks every pair of interval and limit
of ``SET_AGEING`` against its answer and register 0x12. The second turns
ageing on and off 150 times at random phases of the steps, with 400
entries in subtable 0, and requires that no entry is deleted while
ageing is off and that every step deletes what its limit says. The third
drops the requests of two hit entries on bank lane 0, once with the limit
lowered from 7 to 1 after the hits and once with it raised from 1 to 3,
and requires that they go at the second and the fourth step of their
buckets after the hits, as after a written refresh. On the RTL of 1.4 the
three fail (run R41).

On 1.2 every run of the 1.3 bench also fails on the new registers, which
answer status 3 there.

7.5 Visibility
--------------

Each update becomes visible to lookups at one edge, no later than the edge
at which its event enters the event FIFO. A lookup sampled after an
update's event has been presented on ``evt_data`` sees the update. A lookup
sampled before the packet that requested the update does not see it. In
between, a lookup sees either the old or the new entry, never a mix of the
two.

The update engine keeps keys unique, so two matches for one key should
not occur. If they do, the result gives the first match in the order
subtable 0 ways 0 to 3, subtable 1 ways 0 to 3, stash entries 0 upwards,
sets ``multiple`` and counts a protocol error.

8. Where requests meet
======================

The outcomes where requests meet on one key, bucket or resource are
listed below.

=============================================  ============================================
Case                                           Outcome
=============================================  ============================================
Key on a bucket two cycles after a learn or    The lookup sees the update if it is sampled
refresh of that bucket                         after the update's event is presented. A
                                               refresh is not visible at the ports.
Same key at line rate while its learn is       One learn and one learn event. Misses before
pending                                        the learn is visible answer 2 (already
                                               pending). Lookups sampled after the event hit.
Refresh against ageing                         An entry hit since its last step, or hit by a
                                               lookup in flight at its step, is not aged out.
Explicit delete against a pending learn        Carried out in packet order. Learn first: the
                                               key is added, then deleted (learn, delete
                                               done). Delete first: delete not found, then
                                               the key is learned.
Insert against a pending learn of the same     In packet order. The insert then finds the key
key                                            present and sets its action (insert done).
Seed write against a learn or insert in        Refused while learning is enabled or an
flight                                         insert is on its way to the queue, and unless
                                               sampled at least 13 cycles after the last
                                               accepted seed write.
                                               Old-epoch learns are dropped and counted, and
                                               old-epoch inserts give insert failed.
Two inserts of one key with different          Each takes the insert action register when
actions                                        queued. The later one's action stands, and
                                               both give insert done.
Full event FIFO                                Lookups go on. The engine holds operations that
                                               give events, queues fill, later learns answer
                                               3 and are counted as drops.
Full table and stash                           Learns fail and are counted. Learn failed
                                               events are given only while the FIFO has room.
``SET_AGEING`` lowering the age limit          A slot at or above the new limit is deleted at
                                               the first step of its bucket or stash entry,
                                               in a held bank at the first that is at least
                                               the (limit + 1)-th after the last overrun.
                                               A held step ages no other slot.
``SET_AGEING`` during a hold                   The hold runs on with its count. A limit above
                                               its *L* raises *L* and lengthens the hold.
``SET_AGEING`` turning ageing off during a     The step ends with the limit that it started
step                                           with, and no other step starts.
Hit and step on one slot at or above a         The slot is kept at age 0 when the lookup's
lowered limit                                  fingerprint hit is in the pipeline at the
                                               step's write or its refresh is queued or
                                               finished in the last 12 cycles, and else
                                               deleted.
Overrun while a hold runs                      The hold restarts from 256 x (*L* + 1) steps at
                                               the current limit, and 0x0D counts it.
Two lanes dropping in one cycle                Cannot happen. Lookups request at most one
                                               refresh every second cycle, so at most one
                                               lane drops or overruns in a cycle, and each
                                               counter adds one at most.
``READ`` or ``CLEAR`` of 0x0C or 0x0D as it    Free order for drops and holds of lookups
counts                                         sampled less than 24 cycles before it. A
                                               ``CLEAR`` never loses one.
Reset during traffic                           Counters, holds and held bits return to 0,
                                               and no drop or hold from before the reset is
                                               counted after it. Those of lookups sampled
                                               after edge *a* - 24 may be lost.
``READ`` sampled at edge *b* + 2               Answered with the reset values. Every counter
                                               reads 0 and no bank is held.
=============================================  ============================================

9. Speed grade
==============

Releases 1.4 and 1.5 are the same block at a faster clock. Release 1.5
follows sections 2 to 8 as written, and 1.4 follows them with the ageing
rules of 1.3, which section 7.4 sets apart. Every port, format and
behaviour holds cycle for cycle, and the pins, pin order and outline are
those of release 1.3. What differs at the top level from 1.3 is listed
below.

==============================  ====================  ====================
Item                            1.3                   1.4
==============================  ====================  ====================
``clk`` in functional mode      840 ps (1,190.5 MHz)  770 ps (1,298.7 MHz)
``clk`` in scan shift           4.0 ns                4.0 ns
Lookup rate, one key every      595 M lookups/s       649 M lookups/s
second cycle
Lookup latency *L*              12 cycles (10.08 ns)  12 cycles (9.24 ns)
Key bus input delay             336 ps                336 ps
Result bus output delay         378 ps                378 ps
Event port delay, in and out    462 ps                462 ps
Scan port delay in ``func``     420 ps                385 ps
Macro power at full access      3 and 2 mW            3.28 and 2.19 mW
rate (256x128, 256x64)
Timing models                   at 840 ps             at 770 ps
==============================  ====================  ====================

Every interval that the interface gives in cycles lasts 8.3% less time at
770 ps. This includes the ageing step interval of ``SET_AGEING``, the reset
window, the initialization walk (at most 300 cycles) and the bound of 24
cycles in section 8. A host that wants the ageing of 1.3 in seconds
programs the smaller of 65,535 and the 1.3 interval times 12/11, rounded.
The interval is 16 bits wide, so the longest step is 50.46 us, and a 1.3
interval above 60,074 cycles has no equal at 770 ps. At the same miss rate the
host sees 9% more learn events per second, and the event port's transfers
per second rise with the clock in the same proportion.
