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

Our estimates are about 22,000 cells for a slice and about 24,000 for the
top. The specification plans 44,000 and 30,000 cells, and synthesis may
reach one and a half times the planned figure. Cell counts are corrected
after the first synthesis and are neither padded nor cut to meet a figure.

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
``32 + entry`` the outgoing line of an evict or refetch entry. The other rows
are unused. Replacement state is a 3-bit tree pseudo-LRU per set, kept in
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
S0     arbitration in the order replay and merges, snoops and fills, updates,        slice input register
       lookups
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

The data array has one port. S1 grants an array slot for S3, and the
one-entry write buffer drains into any cycle that no read claims. Forwarding
matches the array address and not the QP, so a victim read for an eviction
also sees a write still in flight. A way with a write in S3 to S5 or in the
write buffer is never chosen as a victim. An operation may skip its array
read only when an older write to the same address will be in S5 or in the
buffer when the operation reaches S4, and the buffer then keeps that entry
until the operation has passed S4.

An operation that cannot proceed at S2 (tracker full, all four ways
pending, waiting list full) leaves the pipeline as a bubble and enters the
slice's replay queue. The fill it waits for can still pass, because replay
and merges win S0 ahead of new work. A miss with a dirty victim takes two
tracker entries or none.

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
2      band, S0                                       3 slice input register
3      S1                                             4 tag SRAM
4      S2                                             5 S2 register
5      S3                                             6 data SRAM
6      S4, return request prepared                    7 S4 register and ``ret_req``
7      S5, hub arbitrates                             8 S6 register, hub grant registers
8      S6, column merges to the middle of the band    9 hub band register
9      band to the scheduler port                     10 ``sch_rsp`` output register
10     ``sch_rsp_valid`` is high
=====  =============================================  ==========================================

The count is 10 against the specification's 11. The per-slice queue in
``hub_lookup`` is bypassed when empty, and the bypassed lookup or the queue's
head is loaded into the slice's own lookup register, which drives the slice
pins directly. The slice raises ``ret_req`` from a register loaded with the
S4 register, the hub answers with a registered grant in the next cycle, and
the slice sees that grant while the line is in S6. A refused grant holds the
line in S6 and stalls S5. The S6 register drives ``out_valid`` and
``out_data`` for as long as it holds a line, and the hub takes the line only
in a cycle in which it granted that slice. The return path keeps two hub
registers after S6, the band register and the output register, for every
slice. We keep the spare cycle for a repeater register on the longest route,
should the placed top need one.

Coherence behaviour
-------------------

The slice owns its lines exclusively. A line is invalid, valid (with a dirty
bit), fill pending, refetch pending or evict pending.

* A miss allocates a tracker entry and a victim way and requests ownership.
  A dirty victim is parked in the line buffer and sent as a dirty evict.
* Writeback data leaves the line buffer only when the writeback stream has
  room, so a stalled writeback never blocks returns. A snoop to a line in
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
  for replay.

These rules, and every case where a snoop, a fill, an eviction and a lookup
meet on one line or one tracker entry, are model-checked before
``slice_rmw``, ``slice_tracker`` and ``slice_merge`` are written. The models,
what they leave out and the decisions they forced are in *Coherence and
ordering*. The outcomes at the ports are in *Interface of the QP context
cache, Ordering and outcomes*.

Top units
---------

==============================  ==================  ===========================================================
Unit                            Module              Job
==============================  ==================  ===========================================================
lookup distribution             ``hub_lookup``      accepts lookups and updates, one queue per slice, routes by ``qpn[2:0]``
return                          ``hub_return``      arbiter and 8-to-1 AND-OR return stream with two register stages
fill and snoop dispatch         ``hub_agent_in``    fills by ``id[7:5]``, snoops by ``qpn[2:0]``, one ordered queue per slice
writeback arbitration           ``hub_agent_out``   round robin over slices for requests, snoop responses and writebacks
CSRs                            ``hub_csr``         AXI4-Lite slave on ``csr_clk``, registers and counters on ``clk``
==============================  ==================  ===========================================================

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

Counting the registers that *Interface of the QP context cache, Slice
partition ports* requires, the queues and the CSRs, we expect the top at about
8,700 flip-flops and 24,000 cells (estimate). This is above the 15,000 cells
first estimated for the top and within the specification's planned size.

Clocks, resets and modes
------------------------

* ``csr_clk`` is made outside the block by dividing ``clk`` by two, with
  rising edges aligned to those of ``clk``. Both enter as ports and are timed
  as related clocks. The AXI4-Lite ports are timed against ``csr_clk``.
  Crossings between the two are synchronous paths of one core period and need
  no synchronizer.
* ``rst_n`` resets the core domain (slices, hub and the CSR registers).
  ``csr_rst_n`` resets only the AXI4-Lite slave. Each is asserted
  asynchronously, released through a two-stage synchronizer and then
  distributed as a registered synchronous reset, since the kit's scan flops
  have no reset pin.
* The core reset synchronizer sits at the band's left end. Its distribution
  register drives the slices and the hub logic alike, so hub and slices leave
  reset in the same cycle.
* The ``clock_gate`` wrapper is enabled by its enable or by its domain's
  reset, so gated registers still see the reset.
* After release each slice writes state I to all 64 sets, one set per cycle,
  before any ready rises. What each reset alone does at the ports is in
  *Interface of the QP context cache, Clocks and resets*.
* Counters and error capture live on ``clk`` and are read as held values. A
  CSR write crosses to ``clk`` as a toggle and acts on its edge, so one write
  acts once.

Scan
----

The design is full scan, with clock gating throughout. The ``clock_gate``
wrapper's test enable is ``scan_en``. A chain holds at most 600 flops and
one clock. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. ``test_mode`` selects the ``rst_n`` and ``csr_rst_n``
pins in place of the synchronizer outputs, so the reset is controlled from
the pins in test. The synchronizer flops stay out of the chains, and no chain
ends on a synchronizer's first stage.

Each slice has 12 chains and the top 12, as *Interface of the QP context
cache, Clocks and resets* lists them. Slice chains come out to top ports.

======  ===============  ================  ======  ===============  ==========
Level   Tracker entries  Flops (estimate)  Chains  Flops per chain  Chain room
======  ===============  ================  ======  ===============  ==========
slice   16               6,500             12      about 540        7,200
slice   24               7,800             12      about 650        7,200
top                      8,700             12      about 725        7,200
======  ===============  ================  ======  ===============  ==========

The hardened slice fits with about 10% to spare. A 24-entry slice would need
a thirteenth chain, which matters only if that size is ever hardened. The
top, by this estimate, needs 15 chains and not 12. We settle this at the first
synthesis, either by more top chains in the interface or by fewer flops.

Floorplan
---------

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical in
ASAP7, so the top can cross a partition only vertically, and every horizontal
top-level wire runs outside the partitions. M8 and M9 carry power.

Slice
~~~~~

The outline follows from 53% utilisation, counted as cells, taps and macros
over the core. Macro areas come from the kit's LEF sizes. Cell areas are
estimates until the first synthesis.

=================================================  =============
Item                                               Area (um2)
=================================================  =============
4 x ``fakeram_256x128``, 16.72 x 84.0              5,617.9
4 x ``fakeram7_64x28``, 14.63 x 6.0                351.1
2 x ``fakeram7_64x256``, 33.25 x 46.8              3,112.2
logic with scan, about 6,500 flops (estimate)      4,000
hold buffers, 5 on each of 1,224 SRAM inputs       450
taps, 7 or 8 in each of 680 rows                   150
total                                              13,681
core at 53%, 13,681 / 0.53                         25,813
=================================================  =============

We take a core of 140.4 x 183.6 um (25,777 um2, 53.1%). The height is 680
rows and a multiple of the 5.4 um strap pitch, and the width is a whole
number of sites. Every 1,000 um2 of cells beyond the estimate adds about 13 um
of height. The outline is fixed at RTL freeze from the synthesized area, with
hold buffers and taps counted as estimated here.

Every macro has its signal pins on its left edge, on M4. The SRAMs therefore
stand in columns with their pin edges toward the logic, and the four 256x128
macros need 336 um of pin edge.

======================  =====  ===========  ===============================================================
Macro                   Count  Orientation  Place
======================  =====  ===========  ===============================================================
``fakeram_256x128``     2      MY           column on the left edge from the bottom, pins facing right
``fakeram_256x128``     2      R0           column on the right edge from the bottom, pins facing left
``fakeram7_64x256``     2      R0, MY       back-to-back pair at the bottom centre, pins facing out
``fakeram7_64x28``      4      R0, MY       two back-to-back pairs above the line buffer pair
======================  =====  ===========  ===============================================================

The columns are 168 um tall, which leaves 15.6 um above them for the port
logic. Beside the line buffer pair each logic channel is 20.2 um wide, above
the 14 um that a row needs beside a macro to get taps. About five hold
buffers must fit near each SRAM input pin. The macro layout is proved at
global route before the top is drawn.

All 1,284 slice pins, the clock included, are on the top edge (in R0) on M3
and M5. That edge offers about 6,800 pin positions on the two layers.

Top
~~~

A row of four slices (0 to 3, R0) sits on the bottom edge. Above it a
horizontal band crosses the full width. The band is the top's placement
region and carries the three streams and their control. Above the band a
2 x 2 block of slices stands in the left half, slices 4 and 5 near the band
and 6 and 7 beyond them, all MX so their pins face down. The far slices'
wires cross the near slices on M7. The agent's notch takes the upper-right
quarter, and the hub logic that talks to the agent sits under it.

The band's width follows from the wires that cross its busiest section, just
east of the column of slices 0, 4 and 6. Each slice's queue and port logic is
placed in its own column of the band, so only shared buses run along it.

==========================================================  =======
Group                                                       Wires
==========================================================  =======
write stream: data 512, qpn 24, entry 5, fill, status       543
return merge: data 512, tag 8, status 2, valid              523
writeback merge: data 512, id 8, snoop flag, valid          522
lookup payload: qpn, op, arg, tag                           59
snoop payload: qpn, sid                                     32
request and snoop response merge                            40
handshakes of slices 0, 4 and 6 with central logic          39
counters, status, errors and settings to the CSRs           92
scan chains of slices 1, 2, 3, 5, 7 and of the top          144
reset, scan enable, test mode                               6
total                                                       2,000
==========================================================  =======

The horizontal layers are M2, M4 and M6. M2 has six signal tracks per
0.27 um row after the rail, and cell pins and short hops take most of them.
M4 and M6 lose some tracks to via stacks and local wiring.

=====  ==========  ==============  ============  =============
Layer  Pitch (um)  Tracks per um   Usable share  Usable per um
=====  ==========  ==============  ============  =============
M2     0.036       22.2            40%           8.9
M4     0.048       20.8            80%           16.7
M6     0.064       15.6            80%           12.5
total                                                        38.1
=====  ==========  ==============  ============  =============

2,000 wires need 52.5 um at the usable share. With 10% left to the router and
the width rounded up to the 5.4 um strap pitch, the band is 59.4 um, which
gives 2,260 usable tracks. In the band the top's rails rise to M8 through M5
straps and via stacks, and M6 carries no straps there, to keep its tracks for
the streams.

The outline follows from the slice outline, the band and the channels.

* Width. The 2 x 2 block and the 12 um margin beside slices 5 and 7 fill the
  left half, so half the width is 2 x 140.4 + 12 + 12 = 304.8 um and the
  width is 609.6 um. The bottom row takes 4 x 140.4 + 3 x 12 = 597.6 um.
* Height. 183.6 (bottom row) + 59.4 (band) + 183.6 (near pair) + 10.8
  (channel) + 183.6 (far pair) = 621.0 um.
* The bounding box is 609.6 x 621.0 um. The notch is 304.8 x 310.5 um, so
  the L covers 283,900 um2.

==============================  ==========================  ================  ===========
Object                          x (um)                      y (um)            Orientation
==============================  ==========================  ================  ===========
``u_slice0`` .. ``u_slice3``    0, 152.4, 304.8, 457.2      0                 R0
band                            0 to 609.6                  183.6 to 243.0
``u_slice4``, ``u_slice5``      0, 152.4                    243.0             MX
``u_slice6``, ``u_slice7``      0, 152.4                    437.4             MX
hub area under the notch        304.8 to 609.6              243.0 to 310.5
notch                           304.8 to 609.6              310.5 to 621.0
==============================  ==========================  ================  ===========

The floorplan script snaps these positions to the pin and row grids. Slice
origins in y stay on multiples of the 5.4 um strap pitch. The tools take the
outline as a polygon, or as the bounding box with the notch blocked on every
layer where only a rectangle is taken.

Channels between slices are 12 um wide, and 10.8 um between a near and a far
slice, against the specification's 12 um. They carry wires and the far
slices' via stacks from M3 and M5 up to M7, and hold no rows, because rows
under 14 um beside a macro get no taps.

Pins are placed as follows.

* Scheduler pins sit on the bottom edge under slices 1 and 2, on M7 because
  the slices own M1 to M6 beneath them, in the order lookup, update, return
  from left to right, bit 0 first. The 1,122 pins take a quarter of the
  4,575 M7 tracks there, and their wires rise to the band over the slices.
* ``agt_fill`` and ``agt_wb`` enter on the notch's bottom edge, straight above
  the hub. ``agt_req``, ``agt_snp`` and ``agt_srsp`` (125 pins) enter at the
  low end of the notch's left edge and reach the hub through the margin
  beside slice 5.
* ``axi_*``, scan, resets and ``test_mode`` are on the left edge within the
  band's height and end in CSR and scan logic at the band's left end.
* ``clk`` and ``csr_clk`` enter at the bottom centre, in the channel between
  slices 1 and 2, and their trunk rises to the band there.

The far slices' 1,284 wires use about 60% of the M7 tracks over slices 4
and 5.

Power plan
----------

* Slice. An M1 to M6 grid with M1 and M2 rails, M5 straps and M6 straps at
  5.4 um, and a macro grid that joins each SRAM's M4 pins to M5. The M6
  straps are the slice's supply pins. VDD and VSS straps on M6 are 2.7 um
  apart, in a pattern symmetric about the slice's horizontal centre line, so
  MX copies present their straps at the same places.
* Top. An M8 and M9 mesh. M8 straps, 1.6 um wide and 10.8 um apart for each
  rail, lie over slice M6 straps of their own net, and M7 serves only as via
  landings between them. The landings are spaced along the straps to leave
  most M7 tracks over the slices free. M9 straps, 1.6 um wide, run 5 um apart
  for each rail with VDD and VSS interleaved.
* Bumps. Each rail has a bump on a 50 um grid, the two rails offset by 25 um,
  with a 16 um pad. A bump is modelled as the source points where M9 straps
  of its rail cross under its pad, two or three for each pad.

The static drop limit of 2.5% is shared between the levels, since their drops
add. The top carries every slice's current from the bumps, so it takes the
larger share.

=====  =====  =============  ===================================================
Level  Share  At 0.7 V       Current (estimate)
=====  =====  =============  ===================================================
slice  0.5%   3.5 mV         25 mA from its own M6 straps
top    2.0%   14 mV          207 mA from about 114 bumps per rail
=====  =====  =============  ===================================================

The SRAMs draw 4 x 2.0 + 2 x 1.0 + 4 x 0.3 = 11.2 mW in a slice. With about
6 mW of logic (estimate, until the workload run gives the activity) a slice
takes about 17 mW and the block about 145 mW. A 256x128 macro alone draws
2.9 mA, so within its share the path from the slice's M6 straps to that
macro's pins must stay under 1.2 ohm. These power figures rest on the
typical-only SRAM data and are estimates.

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
  are listed in *Integration notes, Ports*.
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

A slice input is driven from a hub register through at most one gate, and a
slice output ends in at most one gate and the AND-OR merge, or the arbiter,
before a hub register. One hardened view serves all eight copies, so the
budgets come from the worst copy. That is a far slice, whose pins are 196 um
of unrepeated M7 and up to 330 um of band away from the hub's central logic.

======================  =====================================================  =============  =======
Ports                   Outside path, far slice (estimate)                     Estimate (ps)  Budget
======================  =====================================================  =============  =======
every input             clock to output 58, gate 40, band 205, M7 105,         430            500 ps
                        derate 22
every output            M7 105, band 205, merge or arbiter 150, setup 10,      490            600 ps
                        derate 23
======================  =====================================================  =============  =======

The budgets are output delays and input delays against the mean clock
arrival at the slice's port registers, with a minimum of 0 ps. Inside the
slice this leaves 470 ps from an input pin to its register, which covers S0
arbitration and the grant's fan-out to the S5 stall and the S6 load enable.
It leaves 370 ps from a register to an output pin, which a register that
drives its pin through a buffer meets with room. ``scan_in`` and
``scan_out`` are timed in ``shift`` mode only.

The request and grant loop (*Design review*, R16) fits in one cycle on this
split. A far slice's ``ret_req`` leaves its register, crosses 530 um to the
arbiter in the band's middle and is registered there as a grant in about
620 ps (estimate).

Known long paths
~~~~~~~~~~~~~~~~

=========================================  =================================================================
Path                                       Treatment
=========================================  =================================================================
tag read, way compare, data address        S2 register between compare and address (S2 about 500 ps, estimate)
merge select over 512 bits                 QP match in S4, replicated select flops per 32 bits
streams along the band                     band register in the middle, column copies, one spare latency cycle
hub to the farthest slice                  one gate after a hub register, within the slice input budget
slice request to grant                     registered grant, request raised with the S4 register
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
