Architecture plan
=================

The queue-pair (QP) context cache holds the per-connection contexts of the
400G RDMA NIC as 64-byte lines, which it owns coherently through the NIC's
CXL.cache agent. Eight slices, interleaved by QP number, hold 256 lines each
in 64 sets of four ways. A top level connects them to the scheduler, to the
agent and to an AXI4-Lite CSR port. The block is built in ASAP7 and runs at
1.0 GHz at the SS corner, so a 512-bit port moves one line per cycle, which
matches the link's 64 GB/s per direction.

What is seen at the ports and registers is specified in *Interface of the QP
context cache*. This plan follows that document wherever it has settled a
choice. The protocol and its model checks are in *Coherence and ordering*.

Levels
------

The slice is hardened once and placed eight times. The top is built around
the eight copies.

===========  ==============  ============================  ================================
Level        Module          Configuration                 Instances
===========  ==============  ============================  ================================
partition    ``qpc_slice``   ``signoff/qpc_slice.toml``    ``u_slice0`` .. ``u_slice7``
top          ``qpc_cache``   ``signoff/qpc_cache.toml``    one
===========  ==============  ============================  ================================

The slice has one parameter, ``TRACKER_ENTRIES`` (8 to 24). It was planned at
16 and is set to 14, the count whose synthesized slice comes nearest the
estimate of 22,000 cells (22,097 cells, against 23,203 at 16; run 010). Only
the default is hardened. Modes are ``func`` and ``shift``. Clocks are ``clk``
(1.0 GHz) and ``csr_clk`` (500 MHz).

The specification plans 22,000 cells for the slice, the estimate that
``TRACKER_ENTRIES`` = 14 meets, and 35,000 for the top, the synthesized hub
with its per-slice and per-column stream registers. Synthesis may reach one
and a half times the planned figure. The slice synthesizes to 22,588 cells
(run 021) and the top, with the slices as black boxes, to 35,066 (run 116).
Cell counts are taken from synthesis as they come and are neither padded nor
cut to meet a figure.

Addressing
----------

* The slice is ``qpn[2:0]``, the set ``qpn[8:3]`` and the tag ``qpn[23:9]``
  (15 bits).
* A context lives at ``CTX_BASE + qpn * 64``. ``CTX_BASE`` is aligned to
  1 GiB, so a line address ``addr[51:6]`` is in the table when
  ``addr[51:30] == CTX_BASE[51:30]``, and then ``qpn = addr[29:6]``. The top
  answers a snoop outside the table at once, without a slice.
* Agent transactions carry ``id = {slice[2:0], entry[4:0]}``. Fills are
  routed back by ``id[7:5]``.

Memories
--------

Each slice holds ten single-port macros, 80 in the block. Each stands behind a
wrapper that owns its chip enable. The two ``fakeram7`` sizes ship no usable
simulation model, so their wrappers carry their own.

=========================  ===========  =====  ===================  ==============================================
Use                        Macro        Count  Wrapper              Organisation
=========================  ===========  =====  ===================  ==============================================
context lines              256x128      4      ``sram_256x128``     one per 128-bit quarter, address ``{set, way}``
tags                       64x28        4      ``sram_64x28``       one per way, address ``set``
line buffer                64x256       2      ``sram_64x256``      low and high half of a line
=========================  ===========  =====  ===================  ==============================================

The macros are ``fakeram_256x128``, ``fakeram7_64x28`` and
``fakeram7_64x256``. A tag word holds tag[14:0], state[2:0], tracker
entry[4:0], dirty and parity[3:0], one parity bit for each six bits. In the
line buffer, row ``entry`` holds the incoming line of a tracker entry and row
``32 + entry`` the outgoing line of an evict or refetch entry. Rows 56 to 63
park the data of the eight snoop slots (see Coherence behaviour). The other
rows are unused. Replacement state is a 3-bit tree pseudo-LRU per set, kept in
flip-flops.

The macros have a typical Liberty view only. Read data comes 218 ps after
the clock, setup and hold are 50 ps, and timing through them carries a 10%
derate. Every figure in this plan that rests on these views is an estimate.

Slice units and pipeline
------------------------

==============================  =================  ==============================================================
Unit                            Module             Job
==============================  =================  ==============================================================
tag lookup                      ``slice_tag``      tag read, parity check, 4-way compare, hit way, victim choice
read-modify-write pipeline      ``slice_rmw``      orders every access to the data array and forwards newer copies
field-update unit               ``slice_field``    sequence numbers (24-bit, wrapping), message sequence number, credits
miss and snoop tracker          ``slice_tracker``  ``TRACKER_ENTRIES`` entries with line, kind, way and waiting lookups
merge unit                      ``slice_merge``    line buffer, fixed field-ownership map, one-cycle merge
==============================  =================  ==============================================================

Lookups, scheduler updates, fill merges and snoops all enter one pipeline.
Each stage takes one cycle and ends in the register named below.

=====  ============================================================================  ==========================
Stage  Work                                                                          Ends in
=====  ============================================================================  ==========================
S0     arbitration in the order fill installs, released waiting operations,          slice input register
       replay, writeback sends, snoops, updates, lookups, flush
S1     tag read at ``set``, tracker match on ``qpn``, bypass of tag state, entry     tag SRAM
       and way from S2 to S5 and from pending tag writes on the same set
S2     parity, way compare, hit way                                                  S2 register
S3     data array read at ``{set, way}``, line buffer read for a fill                data SRAM, line buffer
S4     read data, forwarding from S5 and the write buffer on a match of              S4 register, select flops
       ``{set, way}``, merge select
S5     field update, scheduler update or merge, each through the ownership map       write buffer, S6 register
S6     the S6 register drives the return or writeback line                           (hub band register)
=====  ============================================================================  ==========================

The S2 register breaks the chain from tag read through way compare to the
data address, which would otherwise pass two macros in one cycle.

The data array has one port. Every operation except a writeback send reads
the array in S3. A line that leaves S5 goes to the one-entry write buffer
and is written to the array in the next cycle in which the pipeline
advances. S0 holds back an operation whose S3 read would fall in the cycle
of the array write of the operation now in S3, so a read and a write never
meet at the port. Forwarding matches the array
address and not the QP, so a victim read for an eviction also sees a write
still in flight. A way with a write in S3 to S5 or in the write buffer is
never chosen as a victim.

A stall holds the whole pipeline. The stage registers, the S4 data register,
the write buffer and its array write all wait together, so an operation in
S4 still finds the line that it forwards from S5 or from the buffer when the
pipeline moves on. No operation skips its read, so the buffer never has to
keep a line for a later one.

An operation on a line in fill or refetch pending waits in the slice's
waiting list, which holds ``TRACKER_ENTRIES`` + 4 operations. The oldest
operation whose line has been merged replays, so a late fill holds back the
operations of its own line only.

An operation that cannot proceed at S2 (tracker full, all four ways
pending, waiting list full) leaves the pipeline as a bubble and enters the
slice's replay queue. The fill it waits for can still pass, because fills
win S0 ahead of the replay queue. With replay first, two operations waiting
on one line replay in turn and the fill is never taken. The queue holds four
operations in the order they came. One operation replays at a time, the
oldest that has not failed since the tracker last changed and has no older
operation of its QP in the queue. An operation that fails again keeps its
place, so a lookup that waits for ``agt_wb`` holds back only the later
operations of its own QP, and replays take few S0 slots. A miss with a
dirty victim takes two tracker entries or none.

The write buffer holds one line for one advancing cycle, so writes to any
ways can leave S5 in consecutive cycles.

The merge takes one cycle in S5. The QP match that decides which copy takes
the refetched driver fields is computed in S4 and registered in replicated
select flops, one per 32 bits, so no compare fans out across 512 bits in the
merge cycle. The ownership map is a constant. Driver-owned words come from
the refetched line and device-owned words from the newest device copy. A
scheduler update also goes through the map, taking device-owned words from
``sch_upd_data`` and driver-owned words from the array copy, so an update
built from a copy returned before a merge cannot restore stale driver
fields. The words and their owners are listed in *Interface of the QP context
cache, Context line*.

Hit latency
~~~~~~~~~~~

The latency of a hit without contention is the number of registers on its
path. Cycle 0 is the cycle of the accepted lookup, counted as in *Interface of
the QP context cache, Ordering and outcomes*.

=====  =============================================  ==========================================
Cycle  Work                                           Register loaded at the end of the cycle
=====  =============================================  ==========================================
0      lookup accepted at the port                    1 hub input register
1      queue bypass                                   2 hub lookup register of the slice
2      band, toward the slice pins                    3 hub pin register of the slice
3      slice pins, S0                                 4 slice input register
4      S1                                             5 tag SRAM
5      S2                                             6 S2 register
6      S3                                             7 data SRAM
7      S4, return request prepared                    8 S4 register and ``ret_req``
8      S5, hub arbitrates                             9 S6 register, hub grant registers
9      S6, column merges to the middle of the band    10 hub band register
10     band to the scheduler port                     11 ``sch_rsp`` output register
11     ``sch_rsp_valid`` is high
=====  =============================================  ==========================================

The count is 11, the specification's limit. The per-slice queue in
``hub_lookup`` is bypassed when no queued lookup can leave, and the bypassed
lookup or the oldest queued one that can leave is loaded into the slice's own
lookup register. A two-entry skid
buffer by the slice pins takes it a cycle later, and its first register, the
pin register, drives the pins directly. The
slice raises ``ret_req`` from a register loaded with the S4 register, the
hub answers with a registered grant in the next cycle, and
the slice sees that grant while the line is in S6. A refused grant holds the
line in S6 and stalls S5. The S6 register drives ``out_valid`` and
``out_data`` for as long as it holds a line, and the hub takes the line only
in a cycle in which it granted that slice. The return path keeps two hub
registers after S6, the band register and the output register, for every
slice.

The spare cycle of the first count (10) went to the pin register, which
the far pair needs (*Design review*, R29). The near slices take it as well,
because with unequal latencies two slices meet on the return stream in a
steady stream of lookups, and the hits then wait for their grant. No spare
cycle is left, so no register can be added on the return path.

The skid buffer keeps the full rate. The lookup register hands its lookup on
whenever the buffer's second entry is empty, and that entry fills only when
the slice refuses a lookup. A slice therefore takes one READ lookup in
every cycle, as long as no two of them fall in the same set, which the slice
itself refuses in consecutive cycles. A lookup with a field operation, or an
update, costs its slice one more cycle, because it also writes the one-port
data array. A stream of such lookups to one slice, each in another set, is
taken in one cycle of two, and its hits then take 18 to 21 cycles (measured
in simulation). Spread over the slices they go at the full rate of one
lookup per cycle. The hub counts the lookups that are older than a held
update across the queue, the lookup register and both entries, and takes
the count down one cycle after the slice takes a lookup, so that the update
leaves at most one cycle later than it would with the count on ``lkp_ready``
itself.

Coherence behaviour
-------------------

The slice owns its lines exclusively. A line is invalid, valid (with a dirty
bit), fill pending, refetch pending or evict pending.

* A miss allocates a tracker entry and a victim way and requests ownership.
  A dirty victim is parked in the line buffer and sent as a dirty evict.
* Writeback data leaves the line buffer only when the writeback stream has
  room, so a stalled writeback never blocks returns. The hub shows each
  slice that room (``wb_open``), and the slice starts no writeback without
  it, so a stalled writeback takes no S0 slot from lookups either. A snoop to a line in
  evict pending is answered from the parked copy.
* A snoop is invalidating. On a hit the slice writes back its device-owned
  words, marks the line refetch pending, requests it again and keeps serving
  lookups from its own copy. When the refetched line lands in the line
  buffer, the merge unit takes driver-owned words from it and device-owned
  words from the newest device copy, including one in flight in S4 to S6.
* The agent delivers a fill and a snoop for one line in the order the host
  granted them, and the block keeps that order. ``hub_agent_in`` holds one
  ordered queue per slice for fills and snoops, and fills go ahead of updates
  on a slice's write stream.
* A snoop response never overtakes an evict request for the same line from
  the same slice. A snoop that finds such an evict still queued is set aside
  for replay. The hub keeps the same order on its side: a slice's snoop
  response waits for every request that slice handed over before it, and a
  request never reuses an id whose writeback data is still in the hub.
* A snoop to a line in V that finds no free tracker entry takes one of eight
  snoop slots (entries 24 to 31, line buffer rows 56 to 63). It answers with
  data, parks the line in its slot and gives the line up, with no read own.
  Waiting for an entry instead deadlocks, because the fill that would free
  one can sit in the hub behind that very snoop. The next operation on the
  line misses.

These rules, and every case where a snoop, a fill, an eviction and a lookup
meet on one line or one tracker entry, are model-checked before
``slice_rmw``, ``slice_tracker`` and ``slice_merge`` are written. The models,
what they leave out and the decisions they forced are in *Coherence and
ordering*. The outcomes at the ports are in *Interface of the QP context
cache, Ordering and outcomes*.

Top units
---------

==============================  ====================  ===========================================================
Unit                            Module                Job
==============================  ====================  ===========================================================
lookup distribution             ``hub_lookup``        accepts lookups and updates, one queue and one lookup register per slice, routes by ``qpn[2:0]``
return                          ``hub_return``        return grants and the column-merged return stream, band and output registers
fill and snoop dispatch         ``hub_agent_in``      fills by ``id[7:5]``, snoops by ``qpn[2:0]``, one ordered queue per slice, write stream copy per column
writeback arbitration           ``hub_agent_out``     requests, snoop responses and writebacks in slice order, id reuse held off
arbiter                         ``hub_arbiter``       round robin with a registered priority pointer, one per stream or channel
column merge                    ``hub_column_merge``  AND-OR merge of one column's lines into the stream from upstream
CSRs                            ``hub_csr``           AXI4-Lite slave on ``csr_clk``, registers and counters on ``clk``
==============================  ====================  ===========================================================

Each slice has one write port, so fills and updates share one 512-bit write
stream, at most one line per cycle between them and fills first. The top
carries three 512-bit streams, the write stream out to the slices and the
return and writeback streams back from them. A slice drives zeros on its line
output while S6 is empty, and the hub masks each slice with its own grant, so
both 8-to-1 merges are AND-OR trees that follow the band.

Both merges run column by column from the two ends of the band to the band
register in its middle, with {0, 4, 6} and then {1, 5, 7} from the left and
{3} and then {2} from the right. No slice is then more than half the band
away from a register. Each column's merge is a ``hub_column_merge`` instance
kept as its own module, so synthesis cannot regroup the slices. The write
stream register has one copy for each column, all loaded in the same cycle,
and each grant bit has one flop for the slice pin and one for the merge
select.

Updates and lookups reach a slice by different paths, so ``hub_lookup``
keeps their order. In the cycle after an update is accepted, every lookup
queued for its slice or in that slice's lookup register is older than the
update, and a 3-bit counter for each slice takes their number. The counter
falls as the slice takes them, and the update goes to the write stream only
when it reaches 0. The update then stays in its input register until its
slice takes it, however long fills hold the stream. Each lookup is marked as
it enters its queue if it is on the update's QP. Until the slice has taken
the update, a younger marked lookup is held in the queue. The queue shifts
down from any entry that leaves, and the lookup register loads the oldest
entry that is not held, or the input register's lookup when every queued
lookup is held and it is not on the update's QP. Older lookups are never
held, so they stay at the front and the counter still counts them out in
order. So an update that waits for its own fill holds back only its own QP.
Only when three lookups of that QP wait in one queue does the lookup port
stop for every slice, since the hub keeps two entries of each queue free.

Inside the slice, updates rank above lookups at S0. A lookup that the slice
took before the update but could not issue yet waits in the lookup skid
register, and a flag set when the update arrives keeps the update out of S0
until that lookup has issued. A lookup or update replays at S2 while an
older operation on its QP is in the replay queue, so the order holds
through replays as well.

Synthesis of this hub gave 30,858 cells and 10,951 registers (run 105).
The first hub, with one lookup path and one write stream register for all
slices and flat merges, gave 24,629 cells and 8,849 registers (run 102).
The per-slice and per-column registers account for the difference. With
the skid buffers, the far pair's repeaters and the reset changes since
freeze, the hub now gives 35,066 cells and 12,609 registers (run 116). Every
count is above the 15,000 cells first estimated for the top. The present
one is within the specification's allowance of one and a half times the
35,000 planned for the synthesized hub.

Clocks, resets and modes
------------------------

* ``csr_clk`` is made outside the block by dividing ``clk`` by two, with
  rising edges aligned to those of ``clk``. Both enter as ports and are timed
  as related clocks. The AXI4-Lite ports are timed against ``csr_clk``.
  Crossings between the two are synchronous paths of one core period and need
  no synchronizer.
* ``rst_n`` resets the core domain (slices, hub and the CSR registers).
  ``csr_rst_n`` resets only the AXI4-Lite slave, which ``rst_n`` idles as
  well. Each is asserted asynchronously, released through a two-stage
  synchronizer and then distributed as a registered synchronous reset, since
  the kit's scan flops have no reset pin.
* Each clock domain has one reset synchronizer. The one on ``clk`` is
  cleared by ``rst_n``. The slave's, on ``csr_clk``, is cleared by either
  pin and loads ``csr_reset``, so the slave leaves reset once both pins are
  high. The test-mode bypass joins after the last stage, so with
  ``test_mode`` low a raw pin acts on no flop but through the clears of its
  synchronizers. Two synchronizers whose outputs and bypasses met ahead of
  one flop would make that flop a first stage of both pins (review row R32).
* The core reset synchronizer sits at the band's left end. It loads one
  distribution register for each hub unit and one for each slice, all in the
  same cycle, so hub and slices leave reset together.
* Each interface gates its readies and valids with the reset pin and with the
  distribution register of the hub unit behind it, which is placed by its
  pins. The ports drop as soon as the pin falls and rise with their unit.
  The AXI4-Lite outputs take only ``csr_clk`` registers and the raw reset
  pins, because a ``clk`` register launched between two ``csr_clk`` edges
  leaves no time in their budget (189 ps short at placement, run 105).
  Only the port copy of each ready and valid is gated this way. Inside, the
  units accept, enable their clock gates and update their registers from the
  ungated ready and valid registers, and the raw pins reach nothing but the
  synchronizers and the port gates. A transfer that a unit takes in the cycle
  before its distribution register rises never showed at the port, and that
  register clears it in the next cycle.
* The ``clock_gate`` wrapper is enabled by its enable or by its domain's
  reset, so gated registers still see the reset.
* After release each slice writes state I to all 64 sets, one set per cycle,
  before any ready rises. What each reset alone does at the ports is in
  *Interface of the QP context cache, Clocks and resets*.
* Counters and error capture live on ``clk`` and are read as held values. A
  CSR write crosses to ``clk`` as a strobe that is high for one ``csr_clk``
  cycle and low for at least the next, and the core acts on its rising edge
  only. The strobe register resets to 0 and the core's copy of it has no
  reset, so a reset of either domain alone can end a strobe but never start
  one.

Scan
----

The design is full scan, with clock gating throughout. The ``clock_gate``
wrapper's test enable is ``scan_en``. A chain holds at most 600 flops and
one clock. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. ``test_mode`` selects the ``rst_n`` and ``csr_rst_n``
pins in place of the synchronizer outputs, so the reset is controlled from
the pins in test. The synchronizer flops stay out of the chains, and no chain
ends on a synchronizer's first stage.

The scan ports are 152 bits wide. Each slice has 16 chains, on bits 16s to
16s + 15 for slice s (``scan_in[15:0]`` for ``u_slice0``), and the top has
24 chains of its own on bits 128 to 151. Slice chains come out to top ports.

======  ===============  =======================  ======  ===========================
Level   Tracker entries  Flops                    Chains  Flops per chain
======  ===============  =======================  ======  ===========================
slice   14               5,789 (run 021)          16      361 or 362, stitched (run 021)
slice   24               6,937 (run 001)          16      about 434 (estimate)
top                      12,605 (run 115)         24      23 of 544 or 545 on ``clk``, one of
                                                          88 on ``csr_clk`` (run 115)
======  ===============  =======================  ======  ===========================

The 24-entry count comes from an earlier revision of the RTL and serves only
to show that the largest tracker still fits 16 chains. The top's count
leaves out the six reset synchronizer flops. The chains are shared out over
the two clocks by their flop counts, so ``csr_clk`` gets one chain.

Floorplan
---------

Partitions route signals on M2 to M6 and the top on M2 to M7, with M1 left
to rails and cell pins. M7 is vertical in
ASAP7, so the top can cross a partition only vertically, and every horizontal
top-level wire runs outside the partitions. M8 and M9 carry power.

Slice
~~~~~

Every SRAM has its signal pins on its left edge, on M4. The SRAMs therefore
stand in columns with their pin edges toward the logic.

======================  =====  ===========  ================================================================
Macro                   Count  Orientation  Place
======================  =====  ===========  ================================================================
``fakeram_256x128``     2      MY           column on the left edge from the bottom (quarters 0 and 1), pins facing right
``fakeram_256x128``     2      R0           column on the right edge from the bottom (quarters 2 and 3), pins facing left
``fakeram7_64x256``     1      R0           low half, bottom of the middle column, pins facing left
``fakeram7_64x256``     1      MY           high half, stacked on the low half, pins facing right
``fakeram7_64x28``      4      R0, MY       two back-to-back pairs above the line buffer, R0 left and MY right
======================  =====  ===========  ================================================================

The line-buffer halves first stood side by side as a back-to-back pair. That
left a 17 um channel on each side for about 1,050 SRAM wires against some
680 vertical tracks, and the first routes overflowed by 16,581 tracks
(run 002). Stacked, the middle column is 33.25 um wide, the channels beside
it are about 34 um, and the first routes overflow by 1,355 tracks (run 003).
Both reach zero overflow at the end.

The outline follows from 53% utilisation, counted as cells, taps and SRAMs
over the core. It was derived again from each netlist until RTL freeze, and
the flow settings now hold it (``design(core_width)``). At 14 tracker
entries, on the netlist of run 011:

=================================================  ==========
Item                                               Area (um2)
=================================================  ==========
cells after the scan swap                          3,727.6
port buffers, one ``BUFx2`` per port except clk    94.1
taps and end caps                                  89.0
4 x ``fakeram_256x128``, 16.72 x 84.0              5,617.9
4 x ``fakeram7_64x28``, 14.63 x 6.0                351.1
2 x ``fakeram7_64x256``, 33.25 x 46.8              3,112.2
total                                              12,992
core at 53%                                        24,513
=================================================  ==========

The data columns start 2.16 um above the die edge and reach 172.56 um, and
a strip of 10.8 um is left above them for the logic next to the pins. The
core is therefore 182.25 um (675 rows) high and 134.568 um wide
(24,525 um2), and the die adds 1.08 um on every side, so the slice is
136.728 x 184.41 um (run 011). Macros sit on a 2.16 um grid in y, which is a
multiple of the M4 pitch and of the row height, so every SRAM pin lands on an
M4 track. The placed slice holds 53.77% of the core with its port buffers,
and 55.22% after routing, with the clock tree and hold buffers (run 011).

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 6964e69. The
frozen netlist of the slice has 22,103 cells and 5,701 registers, and at 53%
it gives the same core of 134.568 x 182.25 um (cells 3,823.6 um2 after the
scan swap, taps 89.0 um2, SRAMs 9,081.2 um2; run 014). The slice is
therefore 136.728 x 184.41 um, and the top that follows from it, with the
band of 76.68 um and channels of 11.88 and 11.61 um, is an L of
582.768 x 643.68 um with the notch's corner at (297.648, 321.84) um
(runs 108 and 110). After freeze an RTL change needs a reason from a
report, a review row or a failing test. The band later grew to 108.54 um,
which makes the L 582.768 x 675.54 um with the notch's corner at
(297.648, 338.04) um (review row R31, run 112). The slice outline is
unchanged.

Six RTL changes have been made since, each with its reason:

* The hub's skid buffers and far-pair repeaters (review row R29), from the
  top's layout of the frozen RTL, which missed setup at SS by 299 ps at
  global route. The hit latency became 11 cycles.
* The slice input ``wb_done`` (review row R24), from the failing run
  evict_cross. The slice grew to 22,311 cells and 5,789 registers and
  keeps its outline at 55.3% utilisation after routing (run 017).
* Two reset crossings that the top's sign-off run found (review row R30,
  run 111). The hub's ``wb_done`` pulse now follows the ungated writeback
  valid register rather than the port copy that ``rst_n`` gates, and the
  core reset reaches the csr_clk domain through a synchronizer of its own.
* One reset synchronizer for the AXI4-Lite slave (review row R32), from the
  crossing check of run 113, which still took ``csr_reset`` as a first stage
  of ``rst_n``. Both pins now clear it, in place of the two synchronizers
  that R30 had joined ahead of ``csr_reset``.
* The slice's line outputs driven straight from their data register, which
  now clears when its line leaves (review rows R36 to R42), from run 113's
  worst paths, whose slice arc spent 340 ps in the valid gate's buffers
  (run 019).
* The flush walk and the hub's flush busy (review row R33), from the
  failing run flush_evict_stall. A rewind now returns the walk only to an
  earlier line, and the hub keeps a slice's flush busy until no request of
  that slice is left in its request registers.

Rows stop 1.08 um from every macro edge. Along each pin edge a soft blockage
of 1.08 + 3.24 um keeps placement out and leaves room for about five hold
buffers on each SRAM input, since the SRAMs need 50 ps of hold.

All 1,293 signal pins of the slice, the clock included, are on the top edge
(in R0), alternating M3 and M5 over the core width. Bits 0 to 255 of
``wr_data`` and ``out_data`` come first, each write bit beside the same
output bit, then the controls in pipeline order, then bits 256 to 511.

Top
~~~

The top is an L, and the agent's notch takes its upper-right quarter. Four
slices stand in a row along the bottom edge (0 to 3, R0, pins up), 2.16 um
above it. Above them the band crosses the whole width. The band is the top's
placement region and carries the write, return and writeback streams. Above
the band, in the upper-left quarter, stand the near slices 4 and 5 and over
them the far slices 6 and 7, all MX so that their pins face down. The far
slices' wires cross the near slices on M7. The hub logic that serves the
agent sits under the notch, right of the band's middle. The floorplan script
takes every size from the slice's LEF, so the outline follows the slice.

The band's width follows from the wires that cross its busiest section, in
the middle of the die. The horizontal layers are M2, M4 and M6. Rails and
cell pins take most of M2, and grid vias take some of M4 and M6.

=====  ==========  =============  ============  =============
Layer  Pitch (um)  Tracks per um  Usable share  Usable per um
=====  ==========  =============  ============  =============
M2     0.036       27.8           30%           8.3
M4     0.048       20.8           80%           16.7
M6     0.064       15.6           80%           12.5
total                                           37.5
=====  ==========  =============  ============  =============

A count that takes each stream across the middle once gave a band of
52.4 um (runs 101 and 103). The router found it far over capacity: the
timing-driven placer buffers the write stream and the merges into trees that
cross the middle two or three times, and the flat merges grouped the slices
by index (runs 103 and 104). With the merges run by column, 52.4 um still
left 97,000 tracks short and 64.8 um left 1,375 (run 105). The band was
then sized for 2,700 wires (76.68 um), at which global routing ended with no
overflow (runs 104 and 105).

Detailed routing showed that count to be too low. Every wire between the
left half (slices 0, 1 and 4 to 7) and the hub crosses the band beside slice
1's right edge, and in run 111 that line carried 3,934 nets over 4,848
tracks. The router left 3,028 violations, 2,582 of them at that line. The
band is therefore sized for 3,900 wires: 3,900 / 37.5 = 104.0 um, plus a
2.16 um halo on each side, rounded up to 0.54 um, gives 108.54 um. A band
for 3,600 wires (100.44 um) was tried beside it and missed setup by 313 ps
at global route, against 133 ps at 108.54 um (run 112).

=====================================  ======================================  ==================
Size                                   Rule                                    Value (um)
=====================================  ======================================  ==================
slice                                  from its LEF                            136.728 x 184.41
column pitch                           slice width + 12, down to 0.432         148.608
channel between columns                pitch - slice width                     11.88
band                                   as above                                108.54
channel between near and far slices    slice height + 12, down to 0.54         11.61
pin margin under the bottom row        four rows                               2.16
die width                              3 pitches + slice, up to 0.432          582.768
die height                             margin, three slices, band, channel     675.54
notch corner                           slice 5 + 12 up to 0.432, half height   (297.648, 338.04)
=====================================  ======================================  ==================

The bounding box is 582.768 x 675.54 um and the notch 285.12 x 337.5 um, so
the L covers 297,444 um2.

==============================  ==================================  ================  ===========
Object                          x (um)                              y (um)            Orientation
==============================  ==================================  ================  ===========
``u_slice0`` .. ``u_slice3``    0, 148.608, 297.216, 445.824        2.16              R0
band                            0 to 582.768                        186.57 to 295.11
``u_slice4``, ``u_slice5``      0, 148.608                          295.11            MX
``u_slice6``, ``u_slice7``      0, 148.608                          491.13            MX
hub area under the notch        297.648 to 582.768                  295.11 to 338.04
notch                           297.648 to 582.768                  338.04 to 675.54
==============================  ==================================  ================  ===========

Slice corners sit on 0.432 um in x, a common multiple of the site and of the
M3 and M5 pitches, so the pins of every copy fall on tracks, and on two rows
(0.54 um) in y. Rows exist only in the band, under the notch and in the
channel between the near and far pairs. The vertical channels and the
12.31 um margin beside slices 5 and 7 hold no rows of their own, because
rows under 14 um beside a macro get no taps. The hub rows stop one row pair
below the notch, where the grid would clip the rail on the die edge. Below
the notch's corner they start at the notch's left edge rather than 2.16 um
off slice 5, so the margin stays free of cells from the band's top to the
notch. The agent's request and snoop wires and the far slices' lines come
down that margin, and in run 116, with rows there, the placer put 1,548
cells on them, where the router then left 1,380 violations.

Over a slice only M7 is free, so a scheduler pin whose M7 column is taken
can step aside only in the margin under the bottom row. Without that margin
138 gcell edges there stayed over capacity (run 104).

==================================  ==============================  ===========  ==========================
Ports                               Edge                            Layers       Order
==================================  ==============================  ===========  ==========================
``sch_lkp_*``                        bottom, over slice 1            M7           bit 0 first
``sch_upd_*``, ``sch_rsp_*``        bottom, over slice 2            M7           return, update, bit 0 first
``clk``, ``csr_clk``                bottom, channel of slices 1, 2  M5
``agt_fill_*``, ``agt_wb_*``        notch bottom, over the hub      M5, M7       fill, then writeback
``agt_req_*``, ``agt_snp_*``,       notch left, from its foot       M4, M6
``agt_srsp_*``
``axi_*``, scan, resets, test       left, across the band           M4, M6
==================================  ==============================  ===========  ==========================

Each pin is put on a free track of its layer, at least 1 um from any supply
strap, since the router avoids M7 in a gcell that holds a strap.

Power plan
----------

* Slice. An M1 to M6 grid with M1 and M2 rails, M5 straps and M6 straps at
  5.4 um, and a macro grid that joins each SRAM's M4 pins to M5. The M6
  straps are the slice's supply pins. VDD and VSS straps on M6 are 2.7 um
  apart, in a pattern symmetric about the slice's horizontal centre line, so
  MX copies present their straps at the same places.
* Top. In the band and under the notch, M1 and M2 rails feed M5 straps
  (0.12 um, a pair every 10.8 um), which rise through via stacks landing on
  M6 and M7 to an M8 and M9 mesh. The M5 straps stop 1.08 um off each
  slice's sides, so that no stack stands at a slice edge (run 113), and
  2.0 um off its ends, so that they still cross the rails of the first row
  (review row R35, run 115). The mesh straps are 1.6 um wide, each net every
  10 um, VDD on multiples of 10 um and VSS halfway. The slices' M6 supply
  pins reach M8 through M7 straps over each slice (0.544 um), each net every
  20 um over slices 1, 2, 4 and 5, which the top's wires cross, and every
  5 um over the other four.
* Bumps. Each net has a bump on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um
  and VSS offset by 25 um in both directions, with a 16 um pad. Each pad
  covers two M9 straps of its net, and each becomes a source point at the
  pad's centre line. Pads that would leave the L are dropped, which gives
  113 VDD and 101 VSS bumps, or 226 and 202 source points.

The static drop limit of 2.5% is shared between the levels, since their drops
add. The top carries every slice's current from the bumps, so it takes the
larger share.

=====  =====  =============  ===================================================
Level  Share  At 0.7 V       Current (estimate)
=====  =====  =============  ===================================================
slice  0.5%   3.5 mV         25 mA from its own M6 straps
top    2.0%   14 mV          554 mA from 113 VDD and 101 VSS bumps (run 113)
=====  =====  =============  ===================================================

The SRAMs draw 4 x 2.0 + 2 x 1.0 + 4 x 0.3 = 11.2 mW in a slice. With about
6 mW of logic (estimate, until the workload run gives the activity) a slice
takes about 17 mW and the block about 145 mW. A 256x128 macro alone draws
2.9 mA, so within its share the path from the slice's M6 straps to that
macro's pins must stay under 1.2 ohm. These power figures rest on the
typical-only SRAM data and are estimates.

Sign-off's power analysis puts each tag SRAM at about 3.1 mW (4.5 mA), ten
times the figure above. In the slice's first whole sign-off with a workload
the static drop reached 1.08% against its 0.5% share, almost all of it
between a tag SRAM and the nearest M6 strap. The tag SRAMs therefore get an
M5 grid of their own (0.216 um straps every 1.08 um), which brings the
solver's figure to 0.32% on the same placement (*Physical flow, Power
grid*). With that grid, and with the core straps stopped 0.81 um off each
SRAM so that they cross the outer rail of the row beside it, the slice's
sign-off gives 0.345% on VDD and 0.364% on VSS (run 021).

Top grid sizing
~~~~~~~~~~~~~~~

Sign-off's power analysis of run 113 gives 388 mW, so each net carries
554 mA. Each slice draws 45.2 mW (64.6 mA), and the top's own cells draw
37.8 mA, most of it in the band at 0.4 uA/um2 on average. The scheduler's
output drivers at the band's lower edge, beside the channel between slices
1 and 2, draw 1.8 mA in the two bottom rows of a 25 um window, about 30
times that average. Each VDD bump then carries 4.9 mA and each VSS bump
5.5 mA.

The drop of run 113 was split by solving again with one part of the grid
made ideal at a time. The parts overlap, so the shares do not add up.

==============================  ===================  ===================
Part made ideal                 worst cell, VSS      slices 1 and 2, VSS
==============================  ===================  ===================
none (run 113)                  31.3 mV              23.5 and 23.7 mV
M8, M9 and their vias           27.1 mV              13.7 mV
M5-to-M8 stacks, M6 and M7      24.9 mV              4.8 and 5.1 mV
rails, M2-to-M5 vias and M5     3.2 mV               23.4 and 23.5 mV
==============================  ===================  ===================

* At the worst cells the drop lies in the band's own grid. The nearest
  stacks each carry up to 0.65 mA through two cuts per level (about 14 ohm
  from M5 to M8, so 9 mV), the M2-to-M5 via stacks at the rails up to
  0.23 mA through about 20 ohm (5 mV), and the 0.018 um rails carry the rest
  over up to 5.4 um to the nearest M5 strap of their net.
* At the slices the drop lies in the mesh and in the M7 straps. The solver
  draws a slice's whole current from its M6 straps at the slice's vertical
  centre line, so the drop at a slice depends on how far its nearest M7
  strap of each net stands from that line. Over slices 1, 2, 4 and 5 the
  straps are 20 um apart, and the slices read 18 to 24 mV, against 13 to
  15 mV over the other four.
* VSS drops more than VDD because it has fewer bumps where the current is.
  Over the bottom row of slices VSS has three bump rows (y = 50, 100 and
  150 um) against four of VDD (y = 25 to 175 um), and above the notch's
  corner the VSS column at x = 300 um leaves the L, so the upper-left
  quarter has five VSS columns against six of VDD. The L holds 101 VSS
  bumps against 113 of VDD.

M8 and M9 carry no signal, so widening the mesh costs no track. M9 straps of
4.0 um, the widest that keeps 1.0 um to the other net at a 5 um offset, were
laid out with run 113's placement (+16.1 ps placed), but their drop was not
solved, and even an ideal mesh leaves 27.1 mV at the worst cells, where the
band's own grid is the larger part. They are not taken until a drop figure
shows their gain. Halving the M5 pitch to 5.4 um doubles the band's stacks
and via stacks and halves the rail length, but it took 5% of the M5 tracks,
moved the placement and cost 227 ps of setup at global route (-414.6 ps
against -187.3 ps, 12 gcell edges over capacity against 5), so it is not
taken either. Widening the M7 straps over slices 1, 2, 4 and 5 takes the
tracks that the scheduler's and the far slices' wires use. The static drop
therefore remains open. Since run 115 the scheduler's 525 output buffers
(BUFx12f) stand in their pins' columns at the band's lower edge over slice
2, where the drop was worst: 2.81% on VDD and 4.08% on VSS in run 115,
2.99% and 4.16% in run 120.

The buffers draw 3.21 mA in sign-off's power of run 120, 0.53 mA in each
10.8 um M5 pitch. The pins stand 0.064 um apart and a BUFx12f is 0.972 um
wide, so the legalizer spread them over 11 rows, up to 2.5 um off their
columns. They are now staggered over N rows in the order of their pins.
Buffers i and i+N share a row, so N is at least 0.972 / 0.064, or 16. With
N rows, a rail between two buffer rows carries 2 x 0.53 / N mA in each
pitch through about 58 ohm (the M1 and M2 rails in parallel over half a
pitch, and the M2-to-M5 via stack), or 61.5 / N mV. Each VSS M5 strap takes
its pitch's 0.53 mA up to the M8 strap 6.27 um above the lowest row, at
3.86 ohm/um. The grid above M5 already gives 14.3 mV at the cells beside
that M8 strap, so no N brings the band under 14 mV:

=========  ========  ==============  ===================  ==================
Rows N     M5 (mV)   rails, vias     band worst, VSS      sign-off's solver
                     (mV)            estimate (mV)        (mV)
=========  ========  ==============  ===================  ==================
11 (120)   9.8       about 7         31                   29.1
16         8.4       3.8             26.5                 --
24         6.2       2.6             23.1                 23.3
32         4.7       1.9             20.9                 --
=========  ========  ==============  ===================  ==================

The solver column moves run 120's buffers alone and solves its grid again
as sign-off does. We take N = 24, the smallest multiple of 8 that brings
the band under slice 2, which then sets the figure on both nets: 23.9 mV on
VSS and 19.2 mV on VDD at slice 2, 23.6 and 18.9 mV at slice 1. The drop
over those slices lies in the M7 straps 20 um apart over them, so the next
step is their grid, not the band's. A second M5 pair in each pitch over
the buffers' columns took the band to about 13 mV in the flow's own solver
and cost nothing at global route in one trial, but it cannot move the
figure while slices 1 and 2 stand at 23.6 to 23.9 mV, so it is not taken.
Built with 24 rows, the top reads 2.75% on VDD (19.2 mV over slice 2) and
3.62% on VSS (25.3 mV) at sign-off (run 124). The VSS figure comes from one
spot on the band's lowest VSS rail at x = 369 um, 4 to 5 mV above its
neighbours, which has not been traced.

Timing plan
-----------

* Setup at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with a 5%
  derate on cells and nets and 10% on the SRAMs. Setup uncertainty is 30 ps
  and hold uncertainty 8 ps.
* LVT is the main flavour. SLVT is kept to at most 28% of cells.
* The kit's stock don't-use list bars the scan flops and clock gates, so the
  project keeps its own don't-use, clock and hold-fix cell lists. They are
  deliverables.
* Every top port is registered. Top port budgets are the specification's and
  are listed in *Integration notes, Port budgets*.
* SRAM clock pins join the register tree of their slice rather than a tree
  of their own, so that clock skew does not add to the 50 ps of hold at
  their inputs.
* The top's tree balances the hub registers against the slices' own clock
  latency, as their timing views give it, so that registers on both sides of
  a slice port are clocked within 30 ps.

Wire delay
~~~~~~~~~~

We estimate the repeated wire delay from the kit's per-layer RC by timing a
chain of LVT buffers at SS, with each wire modelled as distributed RC and no
coupling or derate. These figures are estimates.

=====  ==================  ==============  ================
Layer  Repeater            Spacing (um)    Delay (ns/mm)
=====  ==================  ==============  ================
M3     BUFx8               100             0.77
M3     BUFx12f             100             0.65
M5     BUFx8               150             0.62
M5     BUFx12f             100             0.50
M7     BUFx8               200             0.47
=====  ==================  ==============  ================

No repeater can stand over a slice. A BUFx8 that drives the 196 um of M7 over
a near slice takes about 100 ps from its input to the far end.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every slice port is registered in the hub, so a port path outside the slice
is one hub register, the wire between the hub and the slice pin, and the
slice's port buffer. One hardened view serves all eight copies, so the
budgets come from the longest route. That runs to a far slice (6 or 7),
whose pins face the back of a near slice: 184 um across the near slice on
M7, 12 um of channel, 25 um into the band and about 30 um along it to the
register, about 250 um in all.

We timed that route at SS with the 5% derate, from a ``DFFHQNx2`` through a
``BUFx4`` and 250 um of M7 to the slice's port buffer.

=================================================  =====
Part                                               ps
=================================================  =====
hub register, clock to output                      60
driver and 250 um of M7 to the slice pin           130
skew between hub and slice registers (allowance)   30
margin                                             30
input budget                                       250
=================================================  =====

The output budget is also 250 ps. It covers the same wire, the hub's setup
time (10 ps) and the skew allowance, with more margin. The same 250 um on M4
would cost about 70 ps more, so the top keeps these routes on M7 or adds a
repeater. For hold, the hub register's clock to output at FF is 28 ps with
no wire, so inputs have a minimum of 20 ps and outputs of 0 ps.

The line outputs (``out_*``) are the exception. A far slice's line runs to
the band register of its column, and the column merge stands before that
register. In the routed top of run 113 the far slices' lines missed by up to
140 ps with a 250 ps budget, and the worst path split as follows at SS.

=================================================  =====
Part of the path ``u_slice7/out_data[318]``        ps
=================================================  =====
slice view, clock pin to ``out_data``              706
repeaters and wire over slice 5 to the band        336
column merge before the band register              223
band register setup and uncertainty                48
=================================================  =====

Inside the slice, ``out_data`` was its data register gated by the valid
register, whose 512 loads took 340 ps of buffers. The data register now
clears itself when its line leaves, so the pin is driven straight from it,
and the line outputs get a budget of 650 ps. The top's part of the route
(336 + 223 + 48 = 607 ps) fits in it with 43 ps to spare, or 13 ps once
the 30 ps skew allowance between the slice and hub registers is counted.
The slice keeps 320 ps (1,000 ps less the uncertainty and the budget) for
its register skew (about 30 ps), clock to output (about 70 ps) and a port
buffer at the pin edge, so those registers must stand by the pins. The
other outputs and every input keep 250 ps. The 607 ps is the top's share of
the worst whole path of run 113, and a bit whose slice share was smaller
may need more at the top. The top's timing with the new views shows that
it does. In run 115 the far slices' lines still miss their band registers
by up to 115.5 ps at SS, through repeaters whose wires go round the near
slice (*Runs*, 115).

The budgets count from the mean clock arrival at the slice's port registers,
with a ``BUFx4_ASAP7_75t_L`` driving each input and a 5 fF load on each
output. Apart from the line outputs, the slice keeps 720 ps of each port
path (1,000 ps less 30 ps of uncertainty and the budget), so no such path is
near critical inside it. ``rst_n``, ``scan_en``, ``test_mode`` and the scan
ports take the same budgets in the functional mode, so that hold is also
repaired on the shift paths.

The request and grant loop (*Design review*, R16) is split by the registers
on both sides. The slice raises ``ret_req`` from a register, and the grant
comes back from a hub register one cycle later, so each leg is one port
path within these budgets. With ideal clocks every endpoint on these paths
met in the placed top (run 105). With the clock tree and extracted wires of
run 115, on the flow's extraction, the grants to slice 6 miss by 65.5 ps
(``ret_grant``) and 66.5 ps (``wb_grant``), and the far slices' inputs by up
to 132.3 ps (``u_slice7/lkp_qpn[7]``). The input budget of 250 ps is below what that
route takes, and it needs a new derivation (*Design review*, R37).

Known long paths
~~~~~~~~~~~~~~~~

=========================================  =================================================================
Path                                       Treatment
=========================================  =================================================================
tag read, way compare, data address        S2 register between compare and address (S2 about 500 ps, estimate)
merge select over 512 bits                 QP match in S4, replicated select flops per 32 bits
streams along the band                     band register in the middle, column copies
hub to the farthest slice                  repeater registers by the slice pins, 250 ps port budgets
far slice's line to the band register      line registers at the slice's pins, 650 ps output budget
slice request to grant                     registered grant, request raised with the S4 register, flat round-robin
AXI4-Lite ready and valid after reset      gated by ``csr_clk`` registers and the raw reset pins only
=========================================  =================================================================

Stage margins and layer RC are measured by our own scripts, against the
specification's targets. Worst setup slack after placement, after the clock
tree and after global route must each lie 0 to 50 ps below the extracted
sign-off figure. Global-route wire capacitance must lie within 5% of
extraction in total, and within 15% on nine of ten nets longer than 20 um.

Figures the bench prints
------------------------

========================  ============  =================  ==========
Figure                    Run           Goal               Sign-off
========================  ============  =================  ==========
``hit_latency_cycles``    latency       at most 11         ``bench_hit_latency_cycles``
``lookup_rate_pct``       workload      at least 95        ``bench_lookup_rate_pct``
``snoop_rate_pct``        workload      at least 95        ``bench_snoop_rate_pct``
========================  ============  =================  ==========

* The latency run offers single lookups to resident lines with no other
  traffic. The workload run must not print ``hit_latency_cycles``, because
  sign-off takes a figure from the workload run first.
* The workload run offers a lookup and a snoop in every cycle for 10,000
  measured cycles after warm-up. Lookup QPNs are consecutive over a resident
  working set of 1,536 lines (three per set), half of them carry a field
  update, and updates are offered every fourth cycle. One snoop in 32 goes to
  a resident line, and the agent returns fills 200 cycles after their
  request. A rate is the share of offered cycles in which the transfer was
  accepted.
* The workload run also gives the activity for power.

Checks of our own
-----------------

Sign-off does not measure the following, so short scripts of our own do.

* In CI, on the placed design and the flow's settings: utilisation, channel
  widths, pin sides, macro orientation, keep-outs, routing layers and scan
  chain lengths.
* The SLVT share, layer RC correlation and the stage margins.
* Flat timing across the hierarchy, with each slice's parasitics.
* A scan shift simulation through every chain.
* A short four-state simulation in which no control output is unknown after
  reset.
