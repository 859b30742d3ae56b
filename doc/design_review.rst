Design review
=============

The plan was reviewed before any design work, in three independent passes,
each given only the requirements and the plan. One pass worked through
ordinary operation, one through limits, errors and mode changes, and one
through the budgets. Each pass worked concrete cases step by step and
reported only faults it could show. The plan was then fixed for every
finding in R1 to R16, and *Architecture plan* carries the fixes. Later
findings follow under their own heading.

Coverage names the runs of the top-level testbench by their test (smoke,
latency, workload, order, evict, tracker, snoop, wbstall, reset, csr,
random with seeds 1 and 2, snoop_hold, s4_stall, upd_order and lkp_order
in one run, replay_fill, evict_cross with evict, and flush_pending and
flush_evict_stall with csr) and the cases by the
label that the bench prints when it starts them (``r1_same_qp``). Every run checks each response and
each writeback against the reference model. The pipeline model and the
message model are described in *Coherence and ordering*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lookups A and B on QP 0x40 both add to the send sequence number (100).
       B skips its array read, A's 101 drains from the write buffer before B
       reaches S4, and B returns 100 and writes 101. A's increment is lost.
     - serious
     - A read is skipped only when the older write will be in S5 or the write
       buffer at the younger operation's S4. The buffer holds that entry
       until the younger one has passed S4.
     - pipeline model (data), order run with ``r1_same_qp`` (same-QP updates
       and field operations 1 to 6 cycles apart)
   * - R2
     - Two lookups to non-resident QP 0x123 reach S1 a cycle apart. The second
       reads the tags before the first one's allocation is written, takes a
       second entry and way, and two read-own requests go out.
     - serious (also found as minor under limits)
     - S1 bypasses tag state, entry and way from S2 to S5 and from pending
       tag writes on the same set.
     - pipeline model, order run with ``r2_miss_burst`` (one read own per
       line)
   * - R3
     - An update (41 to 42) waits in the write buffer when a miss picks its
       way as the victim. Forwarding matched on QP, so the miss writes back 41
       and the buffer then writes 42 into the new line.
     - serious
     - Forwarding matches the array address ``{set, way}``. A way with a write
       in S3 to S5 or in the buffer is never a victim.
     - pipeline model, evict run with ``r3_victim_forward`` (writeback data
       checked), order run with ``r3_victim_fill``
   * - R4
     - A refetch fill for QP 0x43 arrives one cycle before a snoop to it, but
       waits behind an update while the snoop reaches S0 first. The line is
       installed after the host gave it away.
     - serious
     - ``hub_agent_in`` keeps one ordered queue per slice for fills and
       snoops. Fills go ahead of updates on the write stream.
     - message model, snoop run with ``r4_fill_snoop``
   * - R5
     - The scheduler holds a copy with driver field 7. The driver writes 8 and
       the refetch merges it, then the scheduler's update writes its old line
       back and restores 7.
     - serious
     - Every scheduler update goes through the ownership map in S5, with
       driver-owned words taken from the array copy.
     - message model, snoop run with ``r5_update_map`` and
       ``r5_merge_inflight``
   * - R6
     - The hit latency count left out S0 and the output grant.
     - minor
     - Latency is counted register by register. The empty queue is
       bypassed, and the slice requests its output with S4 so that the
       registered grant is back by S6. The count is 10 since the hub gained a
       lookup register for each slice.
     - latency run, which fails unless every hit takes exactly 10 cycles
       (``hit_latency_cycles``)
   * - R7
     - ``rst_n`` pulses while a miss on QP 0x128 is open (entry 0). The tag
       still says fill pending, a new miss reuses id 0x00 and the old fill is
       merged into the wrong QP.
     - serious
     - After release each slice writes I to all 64 sets with every ready low.
       A core reset drops lines and open transactions, and the agent's cache
       side and the scheduler take the same reset.
     - reset run (core reset in mid-traffic with misses open and in bursts,
       offers in the first cycle after release, ids reused after it)
   * - R8
     - A CSR reset returns ``CTX_BASE`` to 0 while dirty lines are held, so
       snoops in the table are answered invalid. Core event pulses are lost
       by 500 MHz counters, and a two-cycle strobe acts twice.
     - serious
     - Registers, counters and error capture live on ``clk``. A CSR reset
       touches only the AXI4-Lite slave. A CSR write crosses to ``clk`` as a
       strobe that is high for one ``csr_clk`` cycle, and the core acts on
       its rising edge.
     - reset run (CSR reset alone twice in mid-traffic, one cutting off a
       write, access in the first cycle after release, counters checked
       exactly)
   * - R9
     - With 8 entries and 7 waiting on fills, a miss with a dirty victim
       holds S2, and the merge it depends on waits behind it at S0. Every
       ready falls.
     - serious
     - An operation that cannot proceed at S2 becomes a bubble and enters the
       replay queue. Merges, fills and snoops win S0. A miss with a dirty
       victim takes two entries or none.
     - pipeline model (deadlock), tracker run with ``r9_stall_replay``,
       ``r9_replay_fill`` and ``r9_replay_order``, and the tracker run at 8 and
       24 entries (``make bench-tracker``), since the bench cannot override
       parameters
   * - R10
     - A dirty evict's data waits in S6 while ``agt_wb_ready`` is low. A snoop
       to that line cannot pass, and a host that answers one address at a
       time never takes the writeback.
     - serious
     - Writeback lines are parked in the line buffer (row 32 + entry) and
       sent when the stream has room. A snoop to a line in evict pending is
       answered from the parked copy.
     - message model, wbstall run (``agt_wb_ready`` low for 600 cycles at a
       time) with ``r10_snoop_parked`` and ``r10_evict_snoop``
   * - R11
     - Tracker valid bits behind a clock gate whose enable decodes an unknown
       register never see a reset edge. They stay unknown in simulation and
       random in silicon.
     - serious
     - The ``clock_gate`` wrapper is enabled by its enable or by its domain's
       reset.
     - reset run in the four-state simulator (``make bench-sim``), whose X
       check fails when a control output is unknown after release,
       gate-level simulation from random starts in sign-off
   * - R12
     - Every SRAM has its pins on its left edge (M4). A row along one slice
       edge needs R90 (429.6 um of edge) or squeezes 2,110 pin escapes into
       23.6 um.
     - serious
     - The SRAMs stand in columns with pin edges inward, and the line-buffer
       halves are stacked in the middle, because side by side they left two
       17 um channels over capacity. The outline follows the netlist until
       RTL freeze and is 136.728 x 184.41 um at 14 entries.
     - runs 002 and 003 (global route, congestion maps), run 011 (routed and
       through sign-off), CI floorplan check (orientation, pin sides)
   * - R13
     - About 2,600 wires cross the band east of slices 0, 4 and 6, against
       about 1,980 usable tracks in 45 um.
     - serious
     - Fills and updates share one write stream, AXI4-Lite and scan end at
       the band's left end, and the band is the top's placement region. The
       placed top showed the band as first drawn (52.4 um) to be far too
       narrow, so the streams are merged by column and the band grew to
       76.68 um, with a 2.16 um pin margin under the bottom row
       (*Architecture plan*, Floorplan).
     - runs 103 to 105 (overflow, congestion maps), no overflow at 76.7 um in
       run 105
   * - R14
     - The planned top needs 23,000 to 28,000 cells, not 15,000.
     - minor
     - Merged write stream. Cell counts are taken from synthesis, not padded
       or cut. The top gave 24,629 cells at first (run 102) and 30,858 with
       its per-slice and per-column registers (run 105).
     - cell counts in the run table (runs 102 and 105)
   * - R15
     - The IR-drop split favoured the wrong level. A slice's own drop is a few
       tenths of a percent, while bump spacing puts the top near 2%.
     - minor (estimate)
     - 0.5% for the slice and 2.0% for the top, with bumps modelled under
       their pads.
     - open. The slice's first whole sign-off with a workload gave 1.08%
       against 0.5%, set by the tag SRAMs. Their own M5 grid gives 0.32% in
       the solver on the same placement, not yet in a whole sign-off. The
       top's drop has not been analysed.
   * - R16
     - Request, grant and data over 550 um take about 1,250 ps, more than one
       cycle.
     - minor
     - As R6. The request and grant budgets are in *Architecture plan*,
       Partition port budgets.
     - placed top of run 105, where the request and grant paths meet with
       ideal clocks (an estimate only), latency run

Later findings
--------------

These were found after the review, by the protocol models, by the testbench
and by the placed top. Each fix is in *Architecture plan* or in *Coherence
and ordering*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - With the tracker full, a snoop to a line in V waits for a refetch
       entry. The fill that would free one is queued in the hub behind that
       snoop, and since the hub has one fill register, the fills of every
       slice stop.
     - serious
     - A snoop that finds no free entry takes one of eight snoop slots
       (entries 24 to 31, line buffer rows 56 to 63), answers with data and
       gives the line up without a read own.
     - tracker run (snoops that find no free entry while the writeback
       stream is slow) with ``r17_slot_reuse`` (every slot busy and two
       more snoops waiting in each slice, one writeback line leaving at a
       time). The models do not contain the slots yet.
   * - R18
     - Two operations waiting on one line replay in turn. One of them is back
       in the replay queue at every S0, so with replay ahead of fills the fill
       they wait for is never taken.
     - serious
     - Fill installs win S0 ahead of the replay queue. A snoop is held at S0
       while an arrived fill waits to be installed.
     - pipeline model, tracker run with ``r9_replay_fill``
   * - R19
     - Fills to ways 0 and 1 of one set leave S5 in consecutive cycles while
       the one-entry write buffer still holds way 0 for a skipped read. The
       buffer has no room for way 1.
     - serious
     - A write replays at S2 while a write to another way is in S3 to S5 or
       in the write buffer.
     - pipeline model with two ways, order run with ``r1_two_ways``
   * - R20
     - An update waits in the slice for a fill to the same line. A hub that
       offered that fill only against ``wr_ready`` would wait for a ready
       that the waiting update keeps low.
     - serious
     - The slice takes a fill in every cycle in which ``wr_valid`` and
       ``wr_fill`` are high, and the hub counts a fill as transferred in the
       cycle it offers it.
     - tracker run (updates to pending lines in every slice), which would
       stop. The rule is not checked at the slice pins.
   * - R21
     - A slice hands a dirty evict to the hub and then answers a snoop to the
       same line. The response could leave on ``agt_srsp`` while the evict
       still waited in the hub, so the host saw the response first. A new
       request could also reuse an id whose writeback data was still in the
       hub.
     - serious
     - The hub holds a slice's snoop response behind every request that
       slice handed over before it, and holds a request whose id still has
       writeback data in the hub.
     - order, evict, wbstall and csr runs, which failed before the fix
   * - R22
     - At random seeds 30 and 38, which are not among the bench runs, a
       lookup and an update on one QP are in flight together. The reference
       model guesses their order from a response that cannot tell them apart
       (a device-word match in its response check) and then fails a later
       response. The RTL keeps one order throughout.
     - minor (testbench only)
     - The model keeps every order that the responses so far allow, one
       state per order, and drops an order when a response does not fit it.
     - random run at seeds 1 to 80 outside the bench runs, all passing
       (seed 38 failed before the fix)
   * - R29
     - The top laid out on the frozen RTL misses setup at SS by 13.4 ps
       placed, 181.8 ps after the clock tree and 299.4 ps at global route
       (TNS -57,516 ps). The worst endpoints are the inputs of slices 6 and
       7. Their wires cross slice 4 or 5 on M7, where no repeater can stand,
       from hub registers placed far to the right under the notch
       (``wr_data`` -299 ps, ``wr_entry`` -237 ps, ``req_ready`` -232 ps,
       ``wb_grant`` -231 ps). Next come the grant registers, which a slice's
       request outputs reach through about nine levels of arbitration
       (-251 ps).
     - serious
     - Every lookup register is followed by a two-entry skid buffer beside
       the slice pins, which costs the spare latency cycle (hit 11 cycles)
       and keeps one lookup per cycle into each slice. The far pair's snoops
       pass through the same kind of buffer, and its write stream through
       one repeater register per slice, in the band below it. The lookup
       register sees only the buffer's second entry, so ``lkp_ready`` and
       ``snp_ready`` reach no further than the buffer. The count of lookups
       older than a held update covers the buffer and is taken down one
       cycle after the slice takes a lookup. A fill to a far slice waits
       until that slice's snoop buffer is empty. The two left column copies
       of the write stream are one. The far pair's ready pins repeat a hub
       register that looks at the capture register only, so they are high
       at most once in three cycles, and an update to the far pair leaves
       at most once in four cycles. The round-robin arbiter takes its
       priority masks from the pointer register, so a request reaches its
       grant through one AND-OR.
     - every bench run, latency run (every hit 11 cycles, and 64 lookups
       offered back to back to slice 0 and then to slice 7 all taken one
       per cycle after the first 8; the earlier single repeater left 54
       cycles without an accept). Laid out on this RTL (run 111), the top
       misses by 39.5 ps placed, 113.9 ps after the clock tree and 181.7 ps
       at global route, on a layout whose detailed route still holds 3,028
       violations at the band's cut. The latest whole sign-off of the top
       (run 115) misses by 129.0 ps at SS, on the far slices' inputs and
       lines (R37). Open.
   * - R30
     - The top's sign-off run on run 111 finds ``rst_n`` at the data input of
       two kinds of register with no synchronizer before them. The hub's
       ``wb_done`` registers take ``agt_wb_valid``, the port copy that
       ``rst_n`` gates, and ``csr_reset`` takes ``core_reset`` into the
       csr_clk domain, where it drives 49 loads as a first stage.
     - serious
     - ``wb_done`` follows the ungated ``wb_out_valid``, as the output
       register does, and a synchronizer of ``rst_n`` in the csr_clk domain
       feeds ``csr_reset`` in place of ``core_reset``. The AXI4-Lite ports
       stay low until the sweep ends, so a port sees no change.
     - every bench run (the reset and CSR runs included). The crossing check
       on runs 112 and 113 no longer names ``wb_done``, but still takes
       ``csr_reset`` as a first stage of ``rst_n``, whose input also joins
       ``csr_rst_n`` and the test-mode bypass of both pins (R32).
   * - R31
     - Detailed routing of run 111 leaves 3,028 violations, 2,582 of them
       where every wire between the left half and the hub crosses the band
       beside slice 1's right edge: 3,934 nets over 4,848 tracks. The band
       was sized for 2,700 wires.
     - serious
     - The band is sized for 3,900 wires, 108.54 um, which makes the die
       31.86 um taller. A band of 100.44 um, laid out beside it, missed
       setup at global route by 313 ps on slice 7's inputs, against 133 ps
       at 108.54 um.
     - run 112 (10 edges over at global route, 72 router violations after
       the repair round, 37 of them beside grid stacks at the near slices'
       edge), run 113 (the core grid kept 1.08 um off the slices: 4 router
       violations, all inside the supply grid)
   * - R32
     - The crossing check on runs 112 and 113 still took ``csr_reset`` as a
       first stage of ``rst_n`` after R30. Its data input joined the
       ``csr_clk`` synchronizers of ``rst_n`` and ``csr_rst_n`` and the
       test-mode bypass of both pins, so the check found a raw pin at a flop
       that drives 49 loads. A ``gated_by`` entry did not change the
       verdict.
     - serious
     - The slave has one synchronizer in place of two, cleared by either
       pin, with the test-mode bypass after its last stage. ``csr_reset`` loads its
       output alone, as each distribution register of ``clk`` loads the core
       synchronizer's. Release and test mode are unchanged at the ports.
     - every bench run (the reset run with ``test_mode_csr_reset`` and
       ``reset_write``, and the CSR run) and the four-state reset check in
       both modes. The crossing check, run alone on the synthesized top,
       passes ``reset/rst_n`` with 21 crossings, and on the synthesized RTL
       before the fix it fails as on run 113. Open until the top is laid
       out on this RTL. Run 116, on it, stopped in its route repair on
       3,587 violations.
   * - R33
     - Slice 0 holds 64 clean lines in 16 sets, and the agent takes one
       request in ten while they are flushed, so the flush runs out of
       tracker entries. A flush operation that finds no free entry rewinds
       the walk to its own line. The flush operations issued behind it find
       none either and each rewind the walk again, so the walk resumes after
       the last of them and never returns to the earlier lines. Those lines
       stay valid and owned after STATUS shows the flush done, and QP 000470
       and 000670 hit afterwards. With the walk mended, the evict requests
       of the last two lines (QP 000670 and 000678) still waited in the
       hub's request registers when the slice dropped ``sts_flush_busy``,
       and lookups resumed 16 cycles before ``agt_req`` carried them.
     - serious
     - A rewind moves the walk back only to a line before its current
       position, or restarts it on that line once the walk has ended, so
       the walk returns to the earliest line that still needs a retry. The
       hub keeps a slice's flush busy after ``sts_flush_busy`` falls until
       no request of that slice is left in its request registers.
     - flush_evict_stall, now run with csr and flush_pending (with csr in
       the slice's bench), which passes in both simulators. Before the fix
       12 lines were still owned when lookups resumed. With the walk
       mended alone 2 were (QP 000670 and 000678), and with the hub's
       change alone 11.

Second review
-------------

A second review read the plan and the requirements again and reported six
cases without running anything. Each held for the plan as it was written.
We wrote a directed run for each and ran it on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Every tracker entry of slice 0 holds a miss, and the host withholds
       all fills until its snoop to resident line A is answered. A snoop
       that waited at S2 for a tracker entry would wait for those fills, and
       the host would wait for the snoop.
     - serious
     - Already in place (R17). A snoop that finds no free entry takes a
       snoop slot, and one that finds every slot busy waits only for slot
       data to leave on ``agt_wb``.
     - snoop_hold run, which passes: 18 misses, then 10 to 14 snoops with
       every fill withheld while any snoop is open, once with the writeback
       stream at 30%. With 14 fills withheld, 10 snoops were answered in 55
       cycles, and 14 in 95 cycles at 30%.
   * - R24
     - A dirty victim's evict is accepted and a snoop to its line follows
       before the data leaves. The case held that the late evict data would
       overwrite a later driver write, that dropping it would hang the agent,
       and that the end of an evict is not defined.
     - minor
     - The data case does not hold. ``agt_wb_snp`` tells snoop data from
       evict data, the agent drops evict data once a snoop response with data
       has returned the line, and an evict ends when its data is accepted on
       ``agt_wb``. These rules are now stated in *Interface of the QP context
       cache, Agent ports*. The slice also freed its evict entry at the
       writeback grant, while the line could still wait in the top's band
       and output registers. A snoop in that window was answered without
       data, on ``agt_srsp`` while the data was still held by
       ``agt_wb_ready``, which the interface does not allow. Holding such a
       response in the hub until the data had left was tried and rejected,
       because the wbstall run then stopped. Slice 0's responses without
       data waited behind its evict data, its snoops backed up, and the host
       took no writeback while a snoop waited, which is the deadlock of R10.
       Fixed with a new slice input, ``wb_done``, which the hub raises from
       a register in the cycle after ``agt_wb`` accepts an evict line of
       that slice. The slice queues the entry of each evict line as it is
       granted and keeps the entry until its pulse. A snoop in that window
       finds the line in evict pending and is answered with data from the
       parked copy (*Interface of the QP context cache, Slice partition
       ports*).
     - evict_cross run, now run with evict, which passes. Before the fix it
       failed in every slice when the evict was accepted before the snoop
       (snoop 00 answered with op 0 in cycle 201, with no data yet on
       ``agt_wb``). The run checks at every cycle that no response without
       data is presented while a dirty evict of its line still owes data,
       and that each evicted line leaves once as snoop data and once as
       evict data, with the same words.
   * - R25
     - Writes W and X to one line pass S4 to S6 back to back, with another
       operation Y between. W's return grant is refused while X waits in S4
       on the copy forwarded from W. Had the write buffer drained W during the
       stall, X would have used its old read data and one increment would be
       lost.
     - serious
     - Already avoided. A refused grant stops the whole pipeline, and the
       buffer loads and drains only while the pipeline advances, so X still
       finds W in S5 when it moves on. The plan's statement that the buffer
       drains into any cycle that no read claims holds only while the
       pipeline advances.
     - s4_stall run, which passes: 100 rounds in which slices 1 to 7 answer
       bursts of waiting lookups while W, Y and X enter slice 0 at offsets of
       up to 39 cycles, with Y a read, an update or a write to another way.
       Slice 0 was refused a return grant in 891 cycles (a probe outside the
       bench), and its hits took 10 to 33 cycles.
   * - R26
     - QP 8 holds send sequence number 100. An update to 200 is accepted,
       and a lookup that adds 1 is accepted in the next cycle. If the lookup
       overtook the update, 200 would be stored instead of 201. The
       interface left the order of a lookup in flight and a later update
       open.
     - serious
     - The interface now states acceptance order per QP for lookups and
       updates, update first when both are accepted in one cycle, and the
       reference model checks it unless a run gives ``+order=open``.
       ``hub_lookup`` counts the lookups queued for a slice when an update
       to it arrives, and sends the update only once the slice has taken
       them. Lookups on the update's QP accepted with it or later wait until
       the slice has taken the update. In the slice, a lookup taken before
       the update but not yet issued keeps the update out of S0 until it
       issues. Before this fix the update overtook lookups still queued in
       the hub, and a lookup held at S0 behind a full replay queue lost S0
       to the later update.
     - upd_order and lkp_order, run together, which pass. upd_order puts
       the update first and lkp_order the lookup, alone, behind ten queued
       lookups, with 14 fills on the write stream and on a full tracker.
       lkp_order failed before the fix:
       lookup tag 1a accepted in cycle 375, the update in cycle 376, and the
       response in cycle 389 already carried the update. The order, evict,
       tracker, reset and random runs now use the strict model, and random
       seeds 1 to 30 pass with it.
   * - R27
     - With the tracker full, lookups to other absent lines replay. With
       replay first at S0 they could take S0 in every cycle and keep out the
       fill they wait for. An update waiting at the write port could also
       hold back the fill behind it.
     - serious
     - Already in place (R18, R20). Fills and snoops win S0 ahead of
       replay, scheduler operations enter S0 only while the replay queue
       has room for them, and a fill is taken whatever ``wr_ready`` shows.
     - replay_fill run, which passes: six rounds in slices 0, 3, 4, 6 and 7
       with 14 misses, 6 further lookups and 8 updates to absent lines, fills
       held back or not, then 400 cycles of updates to absent lines.
   * - R28
     - After an odd number of CSR writes the toggle and its core copy are
       both 1. A reset of one domain alone returns one of them to 0, the core
       sees an edge and repeats the last write.
     - serious
     - The core first ignored toggle edges while either reset was asserted.
       The crossing is now a strobe instead of a toggle (R8). The strobe
       register resets to 0 and the core's copy has no reset, so a reset of
       either domain alone can end a strobe but never start one.
     - reset run with ``reset_write``: a CSR reset alone after a used
       parity injection and after a flush, a core reset alone after an armed
       injection and after a table base write, each after an odd number of
       writes. No register changed, no evict was sent and no parity error
       followed.

Open misses
~~~~~~~~~~~

No run fails on the design as it stands. ``+test=flush_evict_stall``
passes since the fix of R33 and runs in the bench with csr and
flush_pending, so ``make bench-cases`` has no open case.

``+test=evict_cross`` (R24) passes since the slice keeps its evict entry
until ``wb_done`` and runs in the bench with evict.

Mutants that no test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check passes at both levels (28 of 30 in the
slice, 27 of 30 at the top, in a CI run of the code with the hub's skid
buffers and ``wb_done``). Each survivor below was read against the RTL,
and none changes an output in this configuration:

* Bit 22 of the tag word at S2 is bit 4 of its entry field, which is written
  and never read, and is always 0 with 14 tracker entries.
* ``srsp_item`` written while stalled reaches only the free slot of the
  two-entry response queue, which the commit cycle writes again.
* A way in fill or refetch pending chosen as victim is always blocked by the
  tracker's pending-way match or the S3 tag bypass.
* Entry 13 never holds a miss, because a miss needs three free entries and
  takes the lowest.
* ``port_ops_in_flight`` without its S2 term only delays lookups, because an
  update in S2 already blocks issue at S0.
* A double grant in the writeback arbiter costs throughput only: the hub
  drops the extra grant's empty line.
* An extra array read on a send is never used, because a send takes all 16
  words from the line buffer.
* The S2 parity flag of the error log can only be set for the valid
  operation that read the tags, so its ``error_valid`` guard is redundant.
* ``staged != 2'd0`` in ``update_behind`` of the hub's lookup unit, held
  at 1, holds an update one cycle longer behind the skid buffer. It changes
  when an update leaves, not what any response carries, and the bench
  checks no update's timing.

Two more survivors of the top's draw in that CI run have since been read:

* ``snoop_skid`` without its reset keeps a snoop that was held when a core
  reset came, while ``snoop_held`` still returns to zero. The first cycle
  after the sweep then issues an operation of kind 0 on set 0, which no
  stage acts on, and no other operation can reach S0 until the hub's
  ``core_ready`` rises two cycles later. Only the four-state runs
  (``make bench-sim``) fail on it, because the register then stays unknown
  from power-up and ``agt_snp_ready`` with it.
* The entry compare of ``snoop_slot`` inverted (slot 2 of slice 7) frees
  slot 2 whenever another slot's line leaves, so a snoop waiting for a slot
  parks over slot 2's line before it has left. This one was a gap in the
  bench. The tracker run now covers it with ``r17_slot_reuse`` and fails on
  the mutant with a snoop writeback that has no response with data.

With that case in the bench, the top's check caught 27 of 30 mutants and
17 of 20 in control logic from the same draw. On the RTL with the changes
of review row R30 the draw moves, and a CI dry run of that code caught 26
of 30 and 17 of 20. Its three survivors that had no reading have since
been read:

* ``!way_parity_bad[way]`` held at 1 in ``way_valid`` for way 3 (slice 4)
  lets a way with a tag parity error hit. This was a gap in the bench,
  whose parity cases only ever injected into way 0. The csr run now injects
  an error into each line of a full set in every slice
  (``parity_each_way``) and fails on the mutant with a hit where the
  parity loss must give a miss.
* The ``KIND_FLUSH`` case match held at 1 in the logic of ``flush_retry``
  (slice 7) raises ``flush_retry`` for any operation that finds a valid way
  with no entry pending while no tracker entry is free. A hit on a full
  tracker then starts a flush walk from its set. This is not the case of a
  pending way chosen as victim above. The bench allows an eviction at any
  time and never checked that a hit on a full tracker leaves the cache
  alone. The flush_pending run, now in the bench with csr, does
  (``hit_full_tracker``), and fails on the mutant with STATUS showing a
  flush and the hit lines missing afterwards.
* ``op.kind == KIND_UPDATE`` inverted in the S2 term of
  ``port_ops_in_flight`` (slice 2) drops an update in S2 from the count
  and adds every other operation in S2 that did not come from the waiting
  list. An update in S2 writes tags, so no lookup or update can issue at
  S0 in that cycle and dropping it admits nothing. The added sends,
  snoops, installs and flushes only raise the count, so the replay queue
  still cannot overrun. A lookup or update can wait a cycle longer at S0
  while the replay queue holds entries, which shows at the ports only as a
  later response under contention, or as a snoop to its line taken first.
  The interface allows both, so no bench case is written for it. The
  reading of the S2 term in the list above still holds for this change.

With the first two cases in the bench, the same draw is caught at 26 of 30
and 19 of 20 in control logic. Of the 30, the ``port_ops_in_flight``
change above, ``staged != 2'd0`` in ``update_behind``, the array read on a
send and the ``error_valid`` guard of the S2 parity flag survive, and of
the 20 the lost reset of ``snoop_skid``, all of them read above.

A CI dry run of commit ef832cc, with the RTL of review rows R32 and R33,
draws again: the top's check catches 26 of 30 and 18 of 20, the slice's
28 of 30 and 18 of 20. The others are read above, and the two survivors
that had no reading have since been read. Neither changes an output, so no
bench case is written for them:

* ``~far_update_taken[f]`` held at 1 in the valid of the far repeater for
  slice 7 (``hub_agent_in``) keeps the repeater valid for one cycle after
  slice 7 takes an update from it, with the same update and ``wr_fill``
  low. This differs from the design only when the stream register still
  held that update, not a fill that replaced it. The slice clears
  ``wr_ready`` in the cycle after every update it accepts, so it takes
  nothing in that cycle, the hub sees no take, and ``upd_take`` and the
  stream register stay as in the design. In the next cycle the repeater
  loads from the stream register again and the two agree. The repeater
  drives only the slice's ``wr_valid``. Because fills go ahead of updates
  on the write stream, the design itself drops an offered update from
  ``wr_valid`` untaken when a fill replaces it. With the change in a
  copy of the RTL the twelve bench runs pass, and the 125 extra offers they
  make all meet ``wr_ready`` low. The CI run of commit 0c49bd1 draws the
  same mutant and proves it equivalent.
* The inverted term ``installed && waiters == 0`` of ``entry_next``
  (``slice_tracker``) lands on entry 13, the only entry whose register it
  feeds in the mutated netlist. The term frees only an entry of kind miss,
  and entry 13 never holds one (see the reading above). A miss takes the
  lowest free entry and needs three free entries, so the highest entry it
  can take is 11, and no later step turns another kind into a miss. With
  the inversion on entry 13 of all eight slices in a copy of the RTL the
  twelve runs pass. The bench places misses in entries up to 11, and with
  the inversion on every entry all twelve runs fail.

A CI dry run of commit db05d64 draws again: the top's check catches 27 of
30 and 18 of 20, the slice's 28 of 30 and 18 of 20. Every survivor has a
reading above. The top's new one inverts bit 1 of the kind in the compare
of ``array_read``, which then reads on every kind but the unused code 7,
so it is the extra array read on a send. The slice's control survivor
holds ``way_valid`` of way 1 at 0 in ``way_allowed``, which lets a valid
way 1 that is not in state V be chosen as victim. Such a way is in fill
or refetch and always blocked, as read above.

The mends of the snoop order, tag parity, flush, lookup queue and
writeback offer move the draw again. In the slice's sign-off draw on that
RTL three survivors are read above (bit 22 of the tag word, ``way_valid``
of way 1 in ``way_allowed`` and the ``installed && waiters == 0`` term),
and the fourth was a gap in the bench:

* ``s2_way_parity_error`` cleared while the S2 register holds lets a miss
  that a return stall holds in S2 take a victim way with a tag parity
  error as a valid line, and evict it. The new ``parity_victim_stall``
  stalls a pipeline with such a miss in S2 and fails on the mutant with
  an evict of the corrupted line, and the slice's next sign-off run
  catches 29 of 30 (run 025). ``parity_flush`` also requires now that
  the flush evicts no line whose way has the error.

The top's draw in a CI dry run of the same RTL leaves the S2 term of
``port_ops_in_flight``, ``staged != 2'd0`` in ``update_behind``, the
``error_valid`` guard of the S2 parity flag and the lost reset of
``snoop_skid``, all read above. The top's sign-off run on that RTL
(run 125) left these four and also ``c2.kind != KIND_SEND`` inverted in
slice 5's ``array_read``, which an earlier CI dry run caught and the CI
dry run of commit 08991d9 did not; that run's control draw also left
``~far_update_taken`` held at 1 in the far repeater's ``valid``. Neither
has been read or has a new test.

The flush drain, the waiting list's oldest-ready replay and the error
answers' miss bit move the draw again. The top's sign-off draw on that RTL
(run 126) leaves the S2 term of ``port_ops_in_flight``, ``staged !=
2'd0`` in ``update_behind``, the ``error_valid`` guard of the S2 parity
flag and the lost reset of ``snoop_skid``, all read above. The slice's
draw (run 026) leaves the three read above and one gap in the bench:

* Bit 3 of the waiting list's pick, entry bit 2, held at 1 in one slot of
  its select chain gives a waiting operation picked from that slot the
  wrong entry. The bench replayed waiting operations almost only from
  slot 0. The new ``wait_slots`` makes a miss replay from every slot from
  1 to 17 behind a held fill, with entry 1, in slices 0 and 4. The
  slice's bench, mutation and coverage checks with it catch 29 of 30 and
  18 of 20 (run 026).

The replay queue's oldest-ready pick moves the draw again. The slice's
draw (run 027) leaves the three read above (bit 22 of the tag word,
``way_valid`` of way 1 in ``way_allowed`` and the ``installed && waiters ==
0`` term), two that change no output and one gap in the bench:

* ``c2.valid`` held at 1 in the S2 register. An idle S2 holds an all-zero
  operation of kind 0, on which no stage acts. Held valid, it only starts
  an array read of set 0 in cycles without an array write, and nothing
  takes that read.
* Bit 0 of the constant in ``replay_count > 3'(slot + 1)`` inverted in the
  shift of slot 0. Slot 0 then also shifts when the last operation
  leaves, so it loads the stale slot 1 while the count marks it empty, and
  the next operation to enter writes it again.
* ``replay_changed`` inverted where a failed replay keeps its failed flag.
  ``replay_wb`` ran in slices 5 and 2 only, and the mutation run changes
  slice 0. It now runs a round in slice 0 too, and fails on the mutant
  with a lookup unanswered after 4,000 cycles.

The case ``hit_error_status`` no longer reaches its scenario. It held a
lookup that had counted as a hit in the replay queue behind another QP's
miss until its line was given up and refetched with error status. With
the oldest-ready pick that lookup replays at once, and no lasting hold
keeps a counted hit in the queue until its line is given up: its line
keeps a tracker entry while it waits, which a snoop turns into a refetch
rather than giving the line up. The case now checks bit 0 of each
response against the lookup's first tag compare, passes, and prints that
no counted hit was answered with error status. On the RTL before the
error answers' miss bit was mended it still fails. A counted hit answered
from an error fill is reached only by races of a cycle or two, and no
directed case covers it.

The top's draw on the same RTL (run 127) leaves the S2 term of
``port_ops_in_flight``, ``staged != 2'd0`` in ``update_behind``, the
inverted kind bit of ``array_read``, the ``error_valid`` guard of the S2
parity flag and the lost reset of ``snoop_skid``, all read above, and one
new survivor:

* ``replay_fail && !replay_changed`` held at 1 (slice 6) keeps a failed
  replay's flag even when the tracker changed while the operation was in
  flight. The guard covers the cycles between the S2 match and the
  resolve, in which a change could leave the failure stale, and the
  operation would then wait for the next change. With the change in all
  eight slices in a copy of the RTL, the twelve runs of the four-state
  bench pass. Whether that window can hold a stale failure was not proven,
  and no case reaches it, so this survivor stays a listed weakness.

Line budget and scheduler crossings
-----------------------------------

The line-output budget, the scheduler's output buffers in their pins'
columns, the core grid's halo at slice ends and the repair stage after
routing (runs 019 and 114 to 116) were reviewed by one reviewer who had no
part in them, given only the requirements and the changed plan. Rows
R34 to R42 hold the findings, with the runs that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - A far slice's line output leaves through the slice's ``BUFx2`` port
       buffer, sized for 5 fF, into the 196 um crossing of the near slice,
       where no repeater can stand.
     - serious
     - Not a fault of the layout: the far channel has rows, and the top's
       repair puts a repeater (``BUFx5`` to ``BUFx10``) at each far slice
       pin, which drives the crossing. The crossing itself stays the top's
       worst stage (next rows).
     - runs 114 and 115 (the repeaters stand in the far channel)
   * - R35
     - With the core grid's M5 straps stopped 2.16 um from the slice ends,
       the first row of the band at 2.16 um has rails reached only from the
       channels, up to 142 um apart.
     - serious
     - The straps stop 2.0 um off the slice ends, so they cross the first
       row's rails and still end outside every M8 strap along a slice edge
       of this outline.
     - runs 115 and 116 (grid connected at the floorplan, no router
       violation on the supply nets)
   * - R36
     - The plan gave the slice 350 ps under the line budget, where 1,000 ps
       less 30 ps of uncertainty and 650 ps leaves 320 ps, and the top's
       607 ps leaves 13 ps, not 43 ps, once the 30 ps skew allowance is
       counted. A bit whose slice share was smaller may need more than
       607 ps at the top.
     - minor
     - The plan states 320 ps and both margins, and leaves the per-bit
       share to the top's timing with the new views.
     - run 115 (far lines still miss, *Runs*, 115)
   * - R37
     - The input budget's 130 ps for 250 um of M7 from a ``BUFx4`` is below
       an Elmore estimate of 176 to 209 ps with derate, so far-slice inputs
       miss by up to 50 ps.
     - serious
     - Open. The top's paths into the far slices' inputs miss at global
       route in runs 114 to 116 (about -190 ps on ``wr_data``), and by up
       to 129.0 ps at sign-off in run 115 (``u_slice7/lkp_qpn[7]``). The
       budget and the far pair's registers need a new derivation.
     - runs 114 to 116
   * - R38
     - Whether the cleared line register loads or clears when its line
       leaves in the cycle that the next line arrives.
     - moderate
     - The load wins: the register's clock gate opens on load or leave,
       and its input is the new line on load and zero otherwise, with
       ``s6_valid`` following the same rule.
     - every bench run of run 019 (back-to-back hits in workload and
       latency, grants refused in wbstall)
   * - R39
     - In the first reset cycle the gate opens and the register could take
       the S5 line while the valid clears, so ``out_data`` would show a
       stale line for a cycle.
     - minor
     - The register's input is zero while reset is asserted.
     - the reset run of run 019
   * - R40
     - The scheduler inputs are driven by the outside's ``BUFx4`` over
       about 188 um of M7, which no repair can buffer, and may exceed the
       slew limit at the buffer in the band.
     - moderate
     - The inputs are left to the placer (only the outputs' buffers are
       held). The case holds. In run 115 ten input buffers of
       ``sch_upd_data`` break the 0.32 ns slew limit at SS, worst 0.467 ns
       on bit 203. Open, with the rest of ``qpc_cache:electrical``.
     - run 115 sign-off, electrical
   * - R41
     - Setup repair after routing would move the route stage's figure
       more than 50 ps from sign-off and break the stage-margin target.
     - moderate
     - The repair after routing holds setup as routed and mends hold,
       slew and capacitance only.
     - run 115 (setup -136.3 ps before the stage, -132.4 ps after)
   * - R42
     - Without the valid gate, a near slice's line reaches its band
       register about 150 ps sooner at FF, so hold there has no margin.
     - minor
     - Left to the top's hold repair, which pads those paths in the band.
     - run 115 (hold +8.1 ps at FF on the flow's extraction)
   * - R43
     - The band trunk of run 121 sets the registers that launch into the
       far pair 75 ps before the mean and those that capture from it 75 ps
       after. Its fan-in and fan-out queries also take 16 registers on the
       top's port paths (``u_lookup.update_ready`` on ``sch_upd_valid`` and
       ``sch_upd_ready``, ``request_held``, ``response_held``, ``ahead``
       and ``older`` of slices 6 and 7 on ``agt_req_ready`` and
       ``agt_srsp_ready``, ``wb_band_valid`` and ``wb_done[6:7]`` on
       ``agt_wb_ready``). Sign-off holds registers on port paths within
       50 ps of the mean, so its clocks check would fail, and the port
       budgets, which count from the mean, would lose 75 ps. The clock
       report's port-register offset counted every register, because
       ``scan_en`` is free in the functional mode, so it repeated the skew.
     - serious
     - Registers on budgeted port paths, and clock gates with one behind
       them, stay on the band taps. No offset is listed at sign-off, since
       the ports count from the mean. The clock report counts only
       registers on budgeted ports. The stock tree stays the default until
       a routed and signed-off run of the trunk beats run 120 with the
       clocks check passing and the drop, slew and router violations no
       worse. The plan's 30 ps at slice ports, the partition budgets and the
       integration notes' clock figures are derived again from that run.
     - run 121 (offset 111.7 ps at SS after the tree); the trunk with the
       groups changed is run 122

Not reached
-----------

The review did not reach the following, and they remain open to later
review:

* parity errors and fills with error status,
* scan and the reset synchronizers in shift mode,
* reset skew between the hub and the slices,
* write conflicts on the tag port,
* power-strap alignment over mirrored slices,
* clock skew between the levels.

*Architecture plan* has since taken a position on the reset synchronizers in
test (``test_mode`` selects the reset pins), on reset skew (one distribution
register for hub and slices), on strap alignment (a slice strap pattern
symmetric under MX) and on skew between levels (30 ps at slice ports). These
positions have not been reviewed. Later changes to the
architecture get the same review. The top's clock trunk had one such pass,
given the requirements, the plan, the flow's notes, the trunk's script and
runs 120 and 121, which gave R43.
