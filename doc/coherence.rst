Coherence and ordering
======================

Each slice owns its lines exclusively through the NIC's CXL.cache agent.
Device-owned words (words 0 to 7) are written only by the slice, and
driver-owned words (words 8 to 15) only by the driver while the host holds
the line. A snoop takes the line back for the driver. The slice then
refetches it and merges the two halves, and it goes on serving lookups from
its own copy while the driver writes. Port names and encodings are those of
*Interface of the QP context cache*.

Line states
-----------

The state of a way is kept in its tag. Evict pending belongs to the victim
line, not to a way, and is held in the victim's tracker entry, because the
way passes to the new line in the same cycle.

===============  ==================  ==========================================================
State            Held in             Meaning
===============  ==================  ==========================================================
I                tag                 way free
V                tag and dirty bit   line owned and serving lookups, dirty when a device write is not yet in host memory
fill pending     tag and miss entry  read own sent, operations wait in the entry
refetch pending  tag and refetch     snoop answered with data, read own sent again, lookups still served from the way
                 entry
evict pending    evict entry         dirty victim parked in line buffer row 32 + entry until its data has left
===============  ==================  ==========================================================

Tracker entries
---------------

A line has at most one entry. An operation to a line with an entry waits in
it or is replayed, and never allocates a second one. An entry whose fill has
passed S2 no longer matches on ``qpn``. It only keeps its line buffer rows
until the fill leaves S5, so a snoop in the next cycle can take a new entry
for the same line.

=======  ===================================  ========================================================
Kind     Allocated by                         Freed when
=======  ===================================  ========================================================
miss     a missing lookup or update           its fill leaves S5
refetch  a snoop that hits a line in V        its refetched line leaves S5
evict    a miss whose victim is V and dirty   its writeback data has left on ``agt_wb``
=======  ===================================  ========================================================

A miss with a dirty victim takes a miss and an evict entry together, or
neither. A clean victim takes no entry of its own. Its clean evict carries
the miss entry's id and is queued ahead of the read own. The refetch entry
parks the snoop data in row 32 + entry and receives the refetched line in
row entry, so the models need no separate snoop writeback entry.

Misses leave two entries for snoops, but a burst of snoops can still find
the tracker full. A refetch entry is freed only by its fill, and that fill
may wait in the hub behind the very snoop that needs the entry (R4). A snoop
to a line in V that finds no free entry therefore takes a snoop slot
instead:

* There are eight slots. Slot k is named entry 24 + k and parks its data in
  line buffer row 56 + k, which no tracker entry uses, since a tracker has at
  most 24 entries.
* The snoop answers 1, parks the line in its slot and writes the way to I.
  No read own is sent. The line is given up, and the next operation on it
  misses.
* The slot's data joins the writeback queue like any snoop data and leaves
  after the slot's response has been accepted. The slot is freed when the
  data has left.

A slot is freed through ``agt_req``, ``agt_srsp`` and ``agt_wb`` alone (the
hub holds a response behind older requests of its slice), so a snoop that
finds every slot busy may wait for one.

Messages
--------

================  ======================  =============================================================
Message           Port                    Slice action
================  ======================  =============================================================
read own          ``agt_req_op`` = 0      sent for a miss and for a refetch, id is the entry
dirty evict       ``agt_req_op`` = 1      sent with the victim parked, data follows on ``agt_wb``
clean evict       ``agt_req_op`` = 2      sent ahead of the read own that replaces the victim
fill              ``agt_fill``            merged into the way of its entry
snoop             ``agt_snp``             answered according to the line state
snoop response    ``agt_srsp_op`` 0 or 1  1 only when data follows on ``agt_wb`` with ``agt_wb_snp`` = 1
writeback data    ``agt_wb``              sent from the line buffer in the order it was parked
================  ======================  =============================================================

A fill is expected only by a miss or refetch entry. A fill for a miss entry
installs the line in V, clean, and the operations waiting in the entry are
moved to the replay queue in their order. A fill for a refetch entry takes
the driver-owned words from the refetched line and the device-owned words
from the newest device copy. The dirty bit keeps its value. It was cleared
when the snoop was answered and has been set again by every device write
since.

A snoop is answered by the state of its line:

==================  ================================================================================
Line state          Answer
==================  ================================================================================
V                   take a refetch entry, respond 1 with the line, clear dirty, send read own, go to refetch pending
V, no entry free    take a snoop slot, respond 1 with the line, go to I, no read own
fill pending        respond 0 (the host took the line back while a clean evict crossed the snoop)
evict pending       respond 1 with the parked copy, read from row 32 + entry in S3; the dirty evict's own data still follows
not resident        respond 0
refetch pending     not expected, see Decisions
==================  ================================================================================

A snoop response is not offered on ``agt_srsp`` while an evict (dirty or
clean) of its line still waits in the slice's request queue. A snoop that
cannot be answered is set aside and tried again when the tracker changes. It
is set aside when it finds:

* no room in the snoop response queue,
* an evict of its line not yet accepted on ``agt_req``,
* a merged entry of its line whose earlier snoop data has not yet left,
* a line in V with no free entry and no free snoop slot.

Each of these clears through ``agt_req``, ``agt_srsp`` or ``agt_wb`` alone.
A snoop must never wait for a fill or for a tracker entry, because the hub
holds the slice's next fill behind it, and with one fill register in the hub
the fills of every slice would stop. The fill and snoop queue goes on behind
a set-aside snoop up to the next snoop of the slice, which waits in the hub
with the fills behind it while ``snp_ready`` is low. Going on is safe
because no fill can be queued for a line that such a snoop is waiting on. A
snoop is also held at S0 while a fill that has already arrived waits to be
installed, so that it sees the line the fill installs.

Pipeline rules
--------------

These are the rules of *Architecture plan, Slice units and pipeline* as the
model needs them, with the additions marked (new).

* S1 sees the tag decisions of S2 to S5 and of pending tag writes (R2).
* S4 forwards the newest older write to the same ``{set, way}`` from S5 or
  the write buffer (R3).
* An operation may skip its read only when an older write to the same
  address is in S2 to S5 or in the write buffer. The buffer then keeps that
  line until every operation that skipped on it has passed S4 (R1). Lookups,
  updates and refetch merges may skip. Snoops and victim reads always read.
* A way with a write in S3 to S5 or in the write buffer is never a victim
  (R3). Pending ways are never victims.
* An operation that cannot proceed at S2 leaves as a bubble and enters the
  replay queue (R9).
* The replay queue is kept in acceptance order. A lookup or update replays at
  S2 while an older operation on its QP is in the replay queue or in S1 (new).
  The queue offers its oldest operation that has not failed since the tracker
  last changed and has no older operation of its QP queued, so a failed
  operation keeps its place without holding back other QPs.
* S0 takes the fill and snoop queue first, then the replay queue, then
  scheduler operations (new).
* A write (lookup, update, fill or merge) replays at S2 while a write to
  another way is in S3 to S5 or in the write buffer (new). Fills can replay
  because their line waits in the line buffer.
* A miss or snoop replays at S2 unless the agent queues have room for its
  messages after those of the operations in S3 to S5.
* A scheduler operation is taken at S0 only while the replay queue can hold
  every scheduler operation in the slice that has not passed S2, waiting
  lists included, plus one snoop.
* Evict data is not sent while a snoop that matched its entry has yet to read
  the parked copy in S3 (new).

Ordering rules
--------------

* Fills and snoops for one slice pass through one ordered queue from the
  agent to S0, and fills go ahead of updates on the write stream (R4).
* Operations on one QP take effect in the order accepted. A lookup returns
  the device-owned words with every earlier operation on its QP applied.
* Requests leave a slice in the order they were made. Writeback data leaves
  in the order it was parked.
* A snoop response never overtakes an evict request for the same line from
  the same slice.

Agent assumptions
-----------------

The models check the slice against a host that behaves as follows. The
integration notes must hold the agent to the same rules.

* The host handles one transaction per line at a time. It sends no snoop for
  a line while one is outstanding or while a dirty evict for it is
  unresolved, and grants a read own only when neither is open. A snoop is
  outstanding until its response and, with op 1, its data have been
  accepted. The host may snoop a line whose read own it has not yet granted.
* Requests from one slice are handled in the order accepted. A request
  accepted on ``agt_req`` before a snoop response is accepted on
  ``agt_srsp`` is seen by the host first.
* A dirty evict whose line was already returned by a snoop response with
  data has its data dropped. After a response without data, the evict's data
  is written to memory.
* The writeback stream may refuse for any number of cycles but takes data
  eventually.

Model checking
--------------

The rules above were model-checked in Murphi before ``slice_tracker``,
``slice_rmw`` and ``slice_merge`` were written. The models are in
``model/``. ``make model`` builds and runs them (Debian package ``rumur``, C
compiled with ``-O2 -mcx16``) and fails on any counterexample or deadlock,
or on a run longer than five minutes. Each model carries a switch for every
rule that a counterexample forced. ``make model-faults`` turns each one off
in turn and fails unless the model then finds its counterexample again.

Both models check the same properties:

* Ownership: a line in V is owned by the slice at the host, a line has at
  most one way and one tracker entry, and the host never receives a read own
  for a line that the slice already owns.
* Data: when the run ends, every device-owned word holds the last device
  write and every driver-owned word the driver's last write. The message
  model also checks that a clean line in V equals host memory.
* Order: every lookup returns the count of device writes accepted before it
  on its QP.
* Deadlock: no reachable state is without an enabled rule, and from every
  reachable state the run can still complete. The second is a liveness
  property, so endless replay is caught as well.

Device-owned words are modelled as the count of device writes to the QP and
driver-owned words as the number of the driver write. A lookup adds one, and
an update writes the next count. In the message model an update also carries
the driver words of the copy it was built from. A lost or reordered write
therefore changes a count. Fields that carry no information in a state are
undefined, so that states differing only in them are merged.

Message model
~~~~~~~~~~~~~

``model/messages.m`` handles each operation, fill and snoop of the slice in
one step. The host, the driver and the channels between them are modelled
in full, with every interleaving.

==================  =====  ============================================================
Size                Value  Reason
==================  =====  ============================================================
QPs                 3      all in one set, one more than the ways, so misses evict
ways                2      one line can be valid while another is pending
tracker entries     2      a dirty-victim miss fills the tracker
waiting slots       2
operations          3      lookups or updates, on any QP
driver writes       2      each needs a snoop when the slice owns the line
queue depth         4      per channel
==================  =====  ============================================================

It leaves out fills with error status, tag parity errors, flush, reset,
replay (a stalled operation keeps its place, which delays only later
operations of its QP) and more than one slice. Slices share no line, so one slice is
enough.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` advances S1 to S5 of one slice by one rule per cycle.
The host, the driver and the scheduler act between cycles, so every timing
of their messages is covered. It holds the tag table, the tracker with its
waiting lists, the line buffer rows, the data array, the write buffer and
the replay queue. ``make model`` runs it twice, with one way and with two.

==================  ===========  ============================================================
Size                Value        Reason
==================  ===========  ============================================================
QPs                 2            in one set
ways                1, then 2    one way makes misses evict, two make writes to different ways meet
tracker entries     2            a dirty-victim miss fills the tracker
waiting slots       1            a second operation on a pending line replays
replay queue        4
operations          3            lookups or updates, on any QP
driver writes       1            the host may snoop again after each refetch
queue depth         3            per channel
==================  ===========  ============================================================

Two ways with three QPs ran past five minutes and was cut to the two runs
above. The pipeline model leaves out:

* S0 as a register. It is modelled as the arbitration that loads S1.
* S6 and the return grant. The grant is always given, so S5 never stalls.
* The tag SRAM port. With the bypass the model keeps the tags as S1 sees
  them. The SRAM copy, written when an operation leaves S5, is kept only in
  the variant without the bypass.
* Separate streams for updates and lookups. Both come from one queue in
  acceptance order.
* READ lookups, error fills, parity errors, flush, reset and more than one
  set. The merge select flops are one decision.
* A partial allocation for a dirty-victim miss. Both models apply the
  two-or-none rule (R9), but its deadlock needs two misses that each hold
  one entry, which takes two ways and four QPs, so it is not shown.

Results
-------

``make model`` run on this machine, four threads:

===================  ==========  ==========  ========
Model                States      Rules       Time
===================  ==========  ==========  ========
messages             1,099,390   3,166,461   25 s
pipeline, one way    298,265     651,949     9 s
pipeline, two ways   1,329,395   2,569,439   34 s
===================  ==========  ==========  ========

Compiling the three verifiers takes about a minute more. No counterexample
is found with every rule in place. ``make model-faults`` took about seven
minutes and found every counterexample below again.

Counterexamples
---------------

Each counterexample was found with one rule missing, and each becomes a
testbench case. Steps count the rules fired in the trace, up to the error or,
for a livelock, up to the first state from which the run cannot complete.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Counterexample
     - Rule added
     - Bench case
   * - A snoop passes a fill for the same line inside the block. The slice
       answers invalid from fill pending, the host gives the line to the
       driver, and the fill then installs it in V, so host and slice both own
       it (message model, 9 steps).
     - one ordered fill and snoop queue per slice (R4)
     - ``r4_fill_snoop``
   * - An update built from a copy returned before the driver's write
       restores the old driver-owned words (message model, 10 steps).
     - updates through the ownership map (R5)
     - ``r5_update_map``
   * - A clean evict of a line still waits in the request queue when a snoop
       to it arrives. The slice answers invalid, the host takes the line
       back, and the late clean evict reaches a host that already owns the
       line (message model, 21 steps). With one way the same race occurs
       with a dirty evict whose data has already left.
     - no snoop response while an evict of its line waits (new)
     - ``r10_evict_snoop``
   * - Lookup, update and lookup on one QP back to back. The last skips its
       read, the buffered line it relies on drains and is freed, and it
       reaches S4 with nothing to forward (pipeline, 19 steps).
     - buffer hold for a skipped read (R1)
     - ``r1_same_qp``
   * - Three operations on one missing QP in consecutive cycles. Without the
       bypass the second reads the tags before the first allocation is
       written and takes a second tracker entry (pipeline, 7 steps).
     - S1 tag bypass from S2 to S5 (R2)
     - ``r2_miss_burst``
   * - An update to line A is in flight when a miss picks A's way as the
       victim. Forwarding on the QP misses it, and the dirty evict carries
       A's old device words (pipeline, both rules removed, 34 steps).
     - forwarding on ``{set, way}`` and victim exclusion (R3)
     - ``r3_victim_forward``
   * - With one way and an operation waiting on each of two QPs, each fill is
       chosen as the victim of the other QP's replayed miss before its own
       waiting operation replays. The run never completes (pipeline, 29
       steps).
     - victim exclusion (R3)
     - ``r3_victim_fill``
   * - An operation that cannot proceed holds S2, so S0 stays closed to the
       fill it waits for (pipeline, 21 steps).
     - stall at S2 becomes a bubble into the replay queue (R9)
     - ``r9_stall_replay``
   * - Two operations waiting on one line replay in turn. One of them is back
       in the replay queue at every S0, so with replay first the fill they
       wait for is never taken (pipeline, 9 steps).
     - fills and snoops ahead of replay at S0 (new)
     - ``r9_replay_fill``
   * - A waiting update moves to the replay queue at its fill's S2 while a
       younger lookup on the same QP, issued from the replay queue a cycle
       earlier, is in S1. The lookup passes S2 first and returns a line
       without the update (pipeline, 16 steps).
     - replay behind an older operation in S1 (new)
     - ``r9_replay_order``
   * - A snoop to a line in evict pending reads the parked copy in S5. The
       evict's data has left in between and the entry is free, so the snoop
       sends a line that is no longer there (pipeline, 43 steps).
     - read the parked copy in S3, hold the evict data until then (new)
     - ``r10_snoop_parked``
   * - The refetch merge writes the whole refetched line, and the device
       writes made since the snoop are missing when the run ends (pipeline,
       47 steps).
     - merge keeps the newest device words (R5)
     - ``r5_merge_inflight``
   * - Fills to way 0 and way 1 leave S5 in consecutive cycles while the
       write buffer still holds way 0 for a skipped read. The one-entry
       buffer has no room (pipeline with two ways, 18 steps).
     - writes to one way at a time (new)
     - ``r1_two_ways``

Decisions
---------

* The way goes to the new line at once, in fill pending, and the victim's
  evict pending state lives in its evict entry. A snoop finds it by the
  tracker match on ``qpn`` in S1.
* A lookup or update to a line in evict pending is replayed until the evict
  entry is freed, and then misses again. Its read own is queued behind the
  dirty evict.
* The snoop response is held while an evict of the same line waits in the
  request queue. *Interface of the QP context cache, Agent ports* states
  this rule and the agent assumption on request order.
* A snoop to a line in refetch pending is answered invalid without data, as
  the interface states, but the models treat it as an error and never reach
  it. Against a host that handles one transaction per line, the second snoop
  can only follow the refetch fill, which is ahead of it in the ordered
  queue.
* A snoop to a line in V with no free tracker entry gives the line up through
  a snoop slot rather than waiting for an entry. Waiting deadlocked the block
  whenever the fills that would free entries sat in the hub behind the snoop.
  A larger snoop reserve only moves the limit, and separate fill and snoop
  queues in the hub would break R4. Giving the line up costs one miss on the
  next lookup, and it happens only while the tracker is full. The refetch
  path is kept whenever an entry is free, because it keeps the line serving
  lookups.
* The models do not contain the snoop slots yet. The slot path was checked
  in simulation only.
* A snoop to a line in fill pending is reachable. It happens when the host
  still believes that the slice owns a line whose clean evict is in flight,
  and the answer invalid without data is correct.
* The dirty bit after a refetch merge records only device writes made since
  the snoop data left, so a refetched line that nobody wrote is clean and
  can be dropped with a clean evict.
* Replay order needs an acceptance number on each operation (a few bits,
  compared modulo), because waiting operations join the replay queue after
  younger ones may already have been replayed.
* Forwarding on the QP alone is enough once victim exclusion is in place,
  since only a victim read meets a write of another QP. We keep forwarding
  on ``{set, way}`` because its compare is 8 bits wide instead of 24.
* Victim exclusion is needed for progress as well as for data. Without it
  two QPs that share a set can take each other's filled line before the
  waiting operations replay.
* The plan first put the replay queue ahead of fills at S0. That order
  livelocks, and the plan and the RTL now take fill installs ahead of the
  replay queue (R18). The RTL takes snoops after the replay queue and holds
  a snoop at S0 while an arrived fill waits to be installed, where the
  models take snoops with the fills. That order is checked in simulation
  only.
* The plan gave no rule for a second write arriving at a full write buffer.
  We replay a write at S2 while another way has a write in flight. At the
  slice's share of the load (one lookup in eight, one update in 32) this
  costs little.
* The models let an operation skip its array read, and so they need the
  buffer hold (R1) and the rule of one written way at a time. The RTL never
  skips a read, and its write buffer writes each line to the array in the
  next cycle in which the pipeline advances, so it needs neither rule and
  has neither. The pipeline model has not been run in that form.
