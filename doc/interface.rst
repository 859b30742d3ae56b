Interface of the QP context cache
=================================

The cache holds queue-pair (QP) contexts for the scheduler as 64-byte lines
that it owns through the NIC's CXL.cache agent. Eight slices, selected by
``qpn[2:0]``, each hold 64 sets of 4 ways. This note gives what is seen at the
ports and registers of ``qpc_cache`` and of the hardened slice ``qpc_slice``.
A bench can be written from it alone.

Clocks and resets
-----------------

=============  =====  ========================================================
Port           Dir    Description
=============  =====  ========================================================
``clk``        in     Core clock, 1.0 GHz. Every port except ``axi_*`` is sampled on its rising edge.
``csr_clk``    in     CSR clock, 500 MHz, made outside by dividing ``clk`` by two. Its rising edges coincide with rising edges of ``clk``.
``rst_n``      in     Core reset, active low, asserted asynchronously, released synchronously inside.
``csr_rst_n``  in     CSR port reset, active low, asserted asynchronously, released synchronously inside.
``scan_en``    in     Scan shift enable. Held at 0 in functional mode.
``test_mode``  in     Test mode. Held at 0 in functional mode.
``scan_in``    in     Scan chain inputs, 152 bits. Bits 16s to 16s+15 feed slice s, bits 128 to 151 the top.
``scan_out``   out    Scan chain outputs, 152 bits, in the order of ``scan_in``.
=============  =====  ========================================================

Core reset (``rst_n`` low):

* Every line is dropped, dirty lines too, and every open agent transaction
  and scheduler tag is forgotten. The agent's cache side and the scheduler
  must take the same reset.
* CSRs return to their reset values. The AXI4-Lite slave is held idle as well,
  because the registers behind it are in the core domain.
* After ``rst_n`` rises, the release passes a two-stage synchronizer and a
  distribution register, then each slice writes state I into all 64 sets
  (64 cycles). Until that sweep ends, every ready and every valid output of
  the block is low. The readies rise 71 ``clk`` cycles after ``rst_n``
  rises, or 69 with ``test_mode`` high.
  ``STATUS.ready`` reads 1 once all slices have swept.
* The first transfer accepted after release is handled normally; nothing
  before it is replayed.

CSR reset (``csr_rst_n`` low) returns the AXI4-Lite slave to idle and aborts a
transfer in progress without a response. The registers, counters, error log
and the cache are untouched. A write whose data was accepted before the
reset may or may not take effect. While ``csr_rst_n`` is low, or ``rst_n`` is
low or the sweep runs, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
low.
Either pin asserts the slave's reset, which is released through one two-stage
synchronizer on ``csr_clk`` once both pins are high.

Each reset pin must stay low across at least two rising edges of its
domain's clock (``clk`` for ``rst_n``, ``csr_clk`` for ``csr_rst_n``).

In test mode (``test_mode`` high) each synchronizer is bypassed after its last
stage, and the domains follow the pins: ``rst_n`` the core, and either pin the
AXI4-Lite slave.

Scheduler ports
---------------

All are valid/ready channels, except ``sch_rsp``, which has no ready: the
scheduler owns 256 tags and always accepts.

====================  =====  =====  =================================================
Port                  Dir    Width  Description
====================  =====  =====  =================================================
``sch_lkp_valid``     in     1      Lookup offered
``sch_lkp_ready``     out    1      Lookup accepted when both are high
``sch_lkp_qpn``       in     24     Queue pair number
``sch_lkp_op``        in     3      Field operation, see below
``sch_lkp_arg``       in     24     Operand of the field operation
``sch_lkp_tag``       in     8      Returned with the response
``sch_upd_valid``     in     1      Update writeback offered
``sch_upd_ready``     out    1      Update accepted when both are high
``sch_upd_qpn``       in     24     Queue pair number
``sch_upd_data``      in     512    Line; only its device-owned words are used
``sch_rsp_valid``     out    1      Response, one per accepted lookup
``sch_rsp_tag``       out    8      The lookup's tag
``sch_rsp_status``    out    2      Bit 0: the lookup missed. Bit 1: error, data is zero.
``sch_rsp_data``      out    512    The line before the lookup's field operation
====================  =====  =====  =================================================

An update produces no response. Lookups and updates are accepted only
while ``CTRL.enable`` is 1, no flush runs and the sweep after reset has
ended. A lookup that finds its line in fill pending is a miss (status bit 0,
counted in ``MISS_s``). A slice holds one update at a time until it has
been applied, so once an update misses, the next update to its slice keeps
``sch_upd_ready`` low, for every slice, until the fill lands. The block does
not check tags. A tag reused while its lookup is in flight gives two
responses with one tag, in an order that is free unless both lookups are on
one QP.

Agent ports
-----------

An address is ``addr[51:6]`` of a 64-byte line. A context lives at
``CTX_BASE + qpn * 64``, so ``qpn = addr[29:6]`` and a line is in the table
when ``addr[51:30] == CTX_BASE[51:30]``. Transaction ids are
``{slice[2:0], entry[4:0]}``.

=====================  =====  =====  ================================================
Port                   Dir    Width  Description
=====================  =====  =====  ================================================
``agt_req_valid``      out    1      Request
``agt_req_ready``      in     1
``agt_req_op``         out    2      0 read own, 1 dirty evict, 2 clean evict
``agt_req_addr``       out    46     ``[51:6]``
``agt_req_id``         out    8      Transaction id
``agt_snp_valid``      in     1      Invalidating snoop
``agt_snp_ready``      out    1
``agt_snp_addr``       in     46     ``[51:6]``
``agt_snp_sid``        in     8      Snoop id
``agt_srsp_valid``     out    1      Snoop response
``agt_srsp_ready``     in     1
``agt_srsp_sid``       out    8
``agt_srsp_op``        out    1      0 invalid, 1 invalid with data (data follows on ``agt_wb``)
``agt_fill_valid``     in     1      Fill data for a read own
``agt_fill_ready``     out    1
``agt_fill_id``        in     8      Transaction id of the read own
``agt_fill_status``    in     1      1: error, the data is not usable
``agt_fill_data``      in     512
``agt_wb_valid``       out    1      Writeback data
``agt_wb_ready``       in     1
``agt_wb_id``          out    8      Transaction id, or the snoop id when ``agt_wb_snp`` is 1
``agt_wb_snp``         out    1      Data of a snoop response
``agt_wb_data``        out    512
=====================  =====  =====  ================================================

* On every valid/ready channel a valid output stays high, with its payload
  unchanged, until it is accepted, unless a reset drops it.
* A read own is answered by exactly one fill with its id. The agent may
  return fills in any order.
* A dirty evict is followed by exactly one ``agt_wb`` transfer with the same
  id, in request order per slice. A clean evict has no data.
* A dirty evict ends when its data is accepted on ``agt_wb``, and there is no
  completion message. Until then its line is in evict pending, wherever the
  data waits inside the block.
* A snoop that meets a dirty evict of its line is answered with data (see
  *Ordering and outcomes*), and the evict's data still follows. The agent
  drops that evict data, because the host has already taken the line back
  through the snoop response. After a snoop response without data the agent
  writes the evict data to memory. Both transfers carry the same words, and
  ``agt_wb_snp`` tells them apart.
* A snoop is answered by exactly one ``agt_srsp``. With op 1, exactly one
  ``agt_wb`` transfer with ``agt_wb_snp`` = 1 and ``agt_wb_id`` = sid follows.
  A snoop outside the table is answered with op 0 and goes to no slice.
* The agent delivers a fill and a snoop for one line in the order in which
  the host granted them, and the block keeps that order. A fill and a snoop
  accepted in the same cycle are taken as fill first.
* Writeback data waits in the line buffer, so a low ``agt_wb_ready`` does not
  by itself stop responses or snoops. Work that waits for ``agt_wb`` holds
  places in its slice, though, and once those are taken, other work of the
  slice waits for ``agt_wb`` as well:

  * Each dirty evict holds a tracker entry until its data has been accepted
    on ``agt_wb``, and each snoop answered with data holds one until its
    refetch fill lands, which the host grants only after that data. Once
    such entries hold every entry that a miss may take (all but the two kept
    for snoops), every miss of that slice waits for ``agt_wb``.
  * Lookups of a line whose read own waits for ``agt_wb``, because its dirty
    evict data or its snoop data is still inside, wait for ``agt_wb`` as
    well. Those of a line with its evict data inside go to the replay queue
    at once. Those of a line with its snoop data inside first wait behind its
    miss in the waiting list, which holds ``TRACKER_ENTRIES`` + 4 operations
    of every line, and go to the replay queue once that list is full. Every
    miss needs a place in that list, so while lookups that wait for
    ``agt_wb`` fill it, no miss of that slice is answered.
  * The replay queue holds four lookups or updates. Operations behind one
    that waits replay past it unless they are on its QP. Once four that
    cannot proceed are queued, the slice takes no lookup or update, and the
    lookup port stops for every slice once that slice's queue in the hub is
    full. Four lookups that wait for ``agt_wb`` keep it stopped until
    ``agt_wb`` moves.
  * An update of a line whose read own waits for ``agt_wb`` waits for it in
    the slice, and so does the next update to that slice, which keeps
    ``sch_upd_ready`` low for every slice (see *Scheduler ports*).
  * A snoop to a resident line that finds no free tracker entry and every
    snoop slot busy waits until a slot's data has left on ``agt_wb``. Until
    then the fills and snoops of its slice wait behind it, and since the hub
    holds one fill at a time, the fills of every slice stop once the next
    fill is for that slice (see *Ordering and outcomes*).

* Taking a snoop never waits for a fill. A snoop the slice cannot answer at
  once waits only for ``agt_req``, ``agt_srsp`` or ``agt_wb`` to accept.
  While it waits, later snoops of its slice and the fills behind them wait
  in the hub, so a stall of these channels delays the misses of every slice.
* Every snoop in the table needs its slice's response handshake, so one
  slice takes at most one snoop in two cycles (one in three for slices 6
  and 7). The rate of one snoop per cycle holds for snoops spread over the
  slices.
* A snoop that finds its line held is limited further by the tracker entry
  that it holds (see above), or by its snoop slot, which it holds until its
  data has left on ``agt_wb``. With every agent channel ready and fills returned
  within 40 cycles, such snoops were taken at about 0.29 per cycle over all
  slices, 0.10 per cycle for one near slice and 0.065 per cycle for one far
  slice (measured in simulation).
* A snoop response is never offered before an evict request (dirty or clean)
  of its line that the block made earlier. For one line, an evict request
  that the block made before a snoop response is accepted on ``agt_req`` in
  an earlier cycle than the response. Against requests of other lines the
  order is free.
  The host must handle a request accepted on ``agt_req`` before a snoop
  response accepted on ``agt_srsp`` in that order.
* Requests from one slice leave ``agt_req`` in the order the slice made
  them, and the host must handle them in that order. Between slices the
  order is free (round robin).
* An id is never reused on ``agt_req`` while writeback data with that id is
  still inside the block, so no id is open twice at the agent.
* Writeback data of one slice leaves in the order it was parked. Between
  slices the order is free (round robin).
* Fills and snoops are taken once the sweep after reset has ended, whatever
  ``CTRL.enable`` and the flush show. The block does not check snoop ids and
  returns each as given.

Context line
------------

A line is sixteen 32-bit words, word 0 in bits 31:0. The ownership map is
fixed.

=====  ===========  ========  ==============================================
Word   Bits         Owner     Use
=====  ===========  ========  ==============================================
0      23:0         device    Send sequence number (SSN)
1      23:0         device    Expected receive sequence number (RSN)
2      23:0         device    Message sequence number (MSN)
3      15:0         device    Send credits
4-7    all          device    Scheduler state, opaque to the cache
8-15   all          driver    QP state, keys and addresses, opaque to the cache
=====  ===========  ========  ==============================================

Unused upper bits of words 0 to 3 are device-owned and kept as written.

Field operations
----------------

A lookup returns the line as it stood before its operation (fetch and
operate), then applies the operation to the cached copy.

===  ============  ==================================================
op   Name          Effect on the cached line
===  ============  ==================================================
0    READ          None
1    SSN_ADD       ``SSN = (SSN + arg) mod 2^24``
2    RSN_ADD       ``RSN = (RSN + arg) mod 2^24``
3    MSN_ADD       ``MSN = (MSN + arg) mod 2^24``
4    CREDIT_ADD    ``credits = min(credits + arg[15:0], 65535)``
5    CREDIT_SUB    ``credits = max(credits - arg[15:0], 0)``
6-7  reserved      Treated as READ
===  ============  ==================================================

An update (``sch_upd``) writes words 0 to 7 of its data into the cached line
and keeps words 8 to 15 of the cached copy. So an update built from a copy
returned before a refetch cannot restore stale driver fields. An update to a
QP that is not resident allocates the line first, as a lookup miss does.

Ordering and outcomes
---------------------

* Lookups and updates on one QP take effect in the order they were
  accepted, across misses, snoops, refetches, replays and the write stream.
  Each response carries every earlier lookup's operation and every earlier
  update on its QP. An update and a lookup on one QP accepted in the same
  cycle are taken update first. The scheduler may therefore send an update
  while lookups on its QP are still in flight, although an update has no
  response. Responses to different QPs may return in any order; the tag
  tells them apart.
* A hit without contention returns in 11 cycles, counted from the accept
  cycle to the cycle in which ``sch_rsp_valid`` is high. With contention a
  hit can take longer.
* A miss allocates a tracker entry and a way, sends at most one read own per
  line, and answers every lookup waiting on it in order after the fill.
  A dirty victim is sent as a dirty evict with its data; a clean one as a
  clean evict.
* Snoop to a resident line: the slice answers invalid with data (device-owned
  words from its newest copy, driver-owned words as last fetched), marks the
  line refetch pending, sends a read own for it, and keeps serving lookups
  from its own copy. When the refetched line arrives, its driver-owned words
  replace the cached ones and the device-owned words of the newest device copy
  are kept, including a copy in flight.
* Snoop to a resident line when the slice has no free tracker entry: the
  slice answers invalid with data, parks the data in one of eight snoop
  slots until it leaves, and gives the line up (state I). No read own is sent, so the next lookup or
  update on the QP misses. When every slot is busy as well, the snoop waits
  for a slot.
* Snoop to a line in fill or refetch pending, or to a line not resident:
  answered invalid without data.
* Snoop to a line in evict pending: answered invalid with data from the
  parked copy. The dirty evict's own writeback still follows.
* Fill with error status: waiting lookups are answered with status bit 1 and
  zero data, their operations are not applied, pending updates are dropped,
  the line stays invalid and the error log records it. A refetch fill with
  error keeps the cached copy, is logged as a fill error, and refetches
  again.
* Tag parity error: the way is treated as invalid, the error log records it,
  and the access proceeds as a miss. Device-owned updates made since the last
  writeback of that line are lost. The way keeps its bad parity until it is
  written again, and each access to its set before then reports the error
  again.
* Two snoops to one line back to back: the second finds the line refetch
  pending and is answered invalid without data.
* Stall: when no tracker entry, way or waiting slot is free, the operation is
  retried inside the slice; the port's ready stays high while the slice's
  queues have room. Order per QP is kept.

CSR port (AXI4-Lite)
--------------------

A 32-bit AXI4-Lite slave with a 12-bit address, on ``csr_clk``.

================  =====  =====  ===================================================
Port              Dir    Width  Description
================  =====  =====  ===================================================
``axi_awvalid``   in     1      Write address
``axi_awready``   out    1
``axi_awaddr``    in     12     Byte address, bits 1:0 ignored
``axi_wvalid``    in     1      Write data
``axi_wready``    out    1
``axi_wdata``     in     32     Bits 29:20 are used by no register
``axi_wstrb``     in     4
``axi_bvalid``    out    1      Write response
``axi_bready``    in     1
``axi_bresp``     out    2      Always 0 (OKAY)
``axi_arvalid``   in     1      Read address
``axi_arready``   out    1
``axi_araddr``    in     12     Byte address, bits 1:0 ignored
``axi_rvalid``    out    1      Read data
``axi_rready``    in     1
``axi_rdata``     out    32
``axi_rresp``     out    2      Always 0 (OKAY)
================  =====  =====  ===================================================

An unmapped address reads zero and ignores writes. Byte strobes are honoured
on RW and RW1C registers.

============  =======  ======  ==========  ==================================================================================================================
Offset        Name     Access  Reset       Fields
============  =======  ======  ==========  ==================================================================================================================
0x000         ID       RO      0x51500100  Identification
0x004         CTRL     RW      0x00000001  bit 0 enable: lookups and updates accepted; bit 1 flush (write 1, reads 0)
0x008         BASE_LO  RW      0x00000000  bits 31:30 are ``CTX_BASE[31:30]``, other bits read 0
0x00C         BASE_HI  RW      0x00000000  bits 19:0 are ``CTX_BASE[51:32]``
0x010         STATUS   RO      --          bit 0 ready (sweep done), bit 1 flush busy
0x014         ERRINJ   RW      0x00000000  bit 0 arm (write 1, reads 0), bits 6:4 slice: the next tag write in that slice stores a wrong parity bit
0x018         ERRLOG   RW1C    0x00000000  bit 0 valid, bits 2:1 kind (1 tag parity, 2 fill error), bits 6:4 slice; write 1 to bit 0 to clear
0x01C         ERRQPN   RO      0x00000000  QP number of the logged error, 0 while ``ERRLOG`` bit 0 is 0
0x100 + 16*s  LKP_s    RO      0x00000000  Lookups accepted by slice s, wrapping
0x104 + 16*s  HIT_s    RO      0x00000000  Lookup hits in slice s
0x108 + 16*s  MISS_s   RO      0x00000000  Lookup misses in slice s
0x10C + 16*s  SNP_s    RO      0x00000000  Snoops taken by slice s
============  =======  ======  ==========  ==================================================================================================================

* A write acts exactly once, on the core clock, at most four core cycles
  after its response. A read returns the value held at most four core cycles
  before its response. A response here is the first cycle in which
  ``bvalid`` or ``rvalid`` is high.
* Counters count every event exactly once. A lookup counts as a hit or a miss
  once, when it first reaches the tag compare; a retried lookup is not counted
  again.
* Flush writes back every valid dirty line, invalidates every valid line,
  and holds lookups and updates off (ready low) until done. Lookups and
  updates accepted before the flush are carried out before its walk, so
  the lines they bring in are flushed as well. A line in fill
  or refetch pending is completed first, and then written back and
  invalidated by the flush. A flush evict carries the id of a free tracker
  entry of its slice. The flush is done, and ``STATUS.flush busy`` falls,
  once no line is left pending and the evict request of every line it
  invalidated has been accepted on ``agt_req``.
* The error log keeps the first error until cleared, and later errors are
  not recorded. When several slices report in one cycle, the lowest slice is
  logged. An error that arrives in the cycle of a clear is logged, and
  ``ERRLOG`` bit 0 stays 1. ``ERRLOG`` reads 0 in every field while bit 0 is
  0. For a tag parity error, ``ERRQPN`` holds the QP of the access that found
  it (tag 0 of the walked set for a flush), so bits 8:0 give the slice and
  set of the bad way.
* The slave holds one write and one read at a time. A read accepted after a
  write's response sees that write. A read and a write in flight together
  may take effect in either order.
* Writing the flush bit while a flush runs restarts the walk of every slice
  from its first line. ``STATUS.flush busy`` stays 1 until the restarted
  walk is done. An enable bit and a flush bit written together both take
  effect.
* Each slice keeps its own arm from ``ERRINJ`` until its next tag write, so
  arms for different slices are independent and a repeated arm for one slice
  corrupts one write.
* Cached lines are held by QP number and requests carry ``CTX_BASE``, so
  ``BASE_LO`` and ``BASE_HI`` must be changed only while no line is cached,
  that is after reset before the first lookup, or after a flush with
  ``CTRL.enable`` at 0. The block does not check this. A line cached before
  the change is evicted, and matched against snoops, at the new base.

Slice partition ports
---------------------

``qpc_slice`` has parameter ``TRACKER_ENTRIES`` (8 to 24, default 14). The
hub drives every slice input from a register and registers every slice
output it uses, except the grants, which are registered in the hub. The
hub holds a lookup register for each slice and, beside the slice pins, a
two-entry skid buffer whose first register drives the ``lkp_*`` inputs with
no gate in between. The lookup register sees only whether the second entry
is free, so ``lkp_ready`` reaches no further than the buffer, and a slice
can take a lookup in every cycle.

The far pair (slices 6 and 7) takes its snoops through the same kind of
buffer and its write stream through one repeater register per slice, all in
the band below the pair. Snoops and fills reach the far pair one cycle later
than a near slice, in the same order. A fill to a far slice leaves the hub
only once that slice's snoop buffer is empty. The rates at the far pair's
other handshakes are lower than at a near slice:

* An update to slices 6 and 7 can leave the write stream at most once in
  four cycles (once in three for a near slice), because the update is taken
  when the slice takes it from the repeater.
* ``req_ready`` and ``srsp_ready`` are high at most once in three cycles
  (once in two for a near slice), because they repeat a hub register one
  cycle later.

The grants are registered as for the other slices, so the grant timing
below holds for all eight.

====================  =====  =====  ==================================================
Port                  Dir    Width  Description
====================  =====  =====  ==================================================
``clk``               in     1
``rst_n``             in     1      Synchronous core reset, already synchronized
``scan_en``           in     1
``test_mode``         in     1
``scan_in``           in     16
``scan_out``          out    16
``lkp_valid``         in     1      Lookup from the hub
``lkp_ready``         out    1
``lkp_qpn``           in     24
``lkp_op``            in     3
``lkp_arg``           in     24
``lkp_tag``           in     8
``wr_valid``          in     1      Write stream: a fill or an update
``wr_ready``          out    1      Update taken when this and ``wr_valid`` are high; a fill is always taken
``wr_fill``           in     1      1 fill, 0 update
``wr_entry``          in     5      Fill: tracker entry (``id[4:0]``)
``wr_status``         in     1      Fill: error status
``wr_qpn``            in     24     Update: QP number
``wr_data``           in     512
``snp_valid``         in     1      Snoop already found in the table
``snp_ready``         out    1
``snp_qpn``           in     24
``snp_sid``           in     8
``req_valid``         out    1      Agent request
``req_ready``         in     1
``req_op``            out    2
``req_qpn``           out    24
``req_entry``         out    5
``srsp_valid``        out    1      Snoop response
``srsp_ready``        in     1
``srsp_sid``          out    8
``srsp_op``           out    1
``ret_req``           out    1      Request for the return stream, raised in S4
``ret_grant``         in     1      Registered grant, seen when the line is in S6
``wb_req``            out    1      Request for the writeback stream
``wb_grant``          in     1      Registered grant for the writeback stream
``wb_done``           in     1      One-cycle pulse: an evict line of this slice was accepted on ``agt_wb``
``wb_open``           in     1      The writeback stream has room for a line of this slice
``out_valid``         out    1      S6 holds a line, which leaves when its grant is high
``out_wb``            out    1      0 return, 1 writeback
``out_tag``           out    8      Return: lookup tag
``out_status``        out    2      Return: status
``out_id``            out    8      Writeback: ``{3'b0, entry}`` or sid
``out_snp``           out    1      Writeback: data of a snoop response
``out_data``          out    512    Zero when ``out_valid`` is low; the hub masks it with the grant
``cfg_flush``         in     1      One-cycle pulse: start a flush
``cfg_err_inject``    in     1      One-cycle pulse: corrupt the parity of the next tag write
``sts_ready``         out    1      Sweep after reset done
``sts_flush_busy``    out    1
``evt_lookup``        out    1      One-cycle event pulses for the counters
``evt_hit``           out    1
``evt_miss``          out    1
``evt_snoop``         out    1
``err_valid``         out    1      One-cycle pulse: an error to log
``err_kind``          out    2      1 tag parity, 2 fill error
``err_qpn``           out    24
====================  =====  =====  ==================================================

Every valid and ready output of the slice comes straight from a register, so
a handshake across the partition edge costs one gate level on each side.

The slice takes a fill in every cycle in which ``wr_valid`` and ``wr_fill`` are
high, whatever ``wr_ready`` shows. An update can wait in the slice for a fill
to the same line, so a fill held back behind ``wr_ready`` could deadlock the
slice. The hub must therefore count a fill as transferred in the cycle it
offers it.

The hub keeps the fills and snoops of a slice in one ordered queue, so a
snoop that a slice could not take would hold back the fill stream of every
slice. ``snp_ready`` falls while the slice's set-aside snoops are waiting, but
each of them waits only for ``req_ready``, ``srsp_ready`` or ``wb_grant``,
never for a fill or for a tracker entry.

The return and writeback streams are granted one cycle after the request.
A ``ret_req`` or ``wb_req`` seen in one cycle is answered, if the hub grants
it, by ``ret_grant`` or ``wb_grant`` in the next cycle, and that grant takes
whatever line S6 then holds. The hub keeps no request, so a slice raises its
request again in every cycle until it is granted. A slice never gets both
grants in one cycle. A writeback grant is withheld while the slice has a
dirty evict or a snoop response with data that has not yet left the
``agt_req`` or ``agt_srsp`` port, so the slice must offer that request or
response no later than the matching ``wb_req``. The hub raises ``wb_open``
from a register while its writeback registers have room and no such request
or response of the slice is on its way, and the slice starts a writeback
only while it sees ``wb_open`` high. A line refused in S6 waits 15 cycles
before it is offered again.

A granted line can still wait in the hub's band and output registers. The
hub therefore raises ``wb_done`` from a register in the cycle after
``agt_wb`` accepts an evict line of the slice (``agt_wb_snp`` low), so the
pulses follow the order of the slice's evict grants. Snoop data raises no
pulse. The slice keeps a dirty evict's tracker entry until its pulse, and a
snoop to the line until then is answered with data from the parked copy.

A slice drops ``sts_flush_busy`` once the hub has taken the evict request of
the last line it flushed, while that request can still wait in the hub. The
hub therefore keeps the flush busy until no request of that slice is left in
its request registers.
