Design review
=============

The plan was reviewed before any design work, in three independent passes,
each given only the requirements and the plan. One pass worked through
ordinary operation, one through limits, errors and mode changes, and one
through the budgets. Each pass worked concrete cases step by step and
reported only faults it could show. The plan was then fixed for every
finding below, and *Architecture plan* carries the fixes.

The bench runs named here are those of the top-level testbench. The pipeline
model and the message model are described in *Coherence and ordering*.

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
     - pipeline model (data), ``r1_same_qp`` (same-QP updates 1 to 6 cycles
       apart, checked against the reference model)
   * - R2
     - Two lookups to non-resident QP 0x123 reach S1 a cycle apart. The second
       reads the tags before the first one's allocation is written, takes a
       second entry and way, and two read-own requests go out.
     - serious (also found as minor under limits)
     - S1 bypasses tag state, entry and way from S2 to S5 and from pending
       tag writes on the same set.
     - pipeline model, ``r2_miss_burst`` (one request per line)
   * - R3
     - An update (41 to 42) waits in the write buffer when a miss picks its
       way as the victim. Forwarding matched on QP, so the miss writes back 41
       and the buffer then writes 42 into the new line.
     - serious
     - Forwarding matches the array address ``{set, way}``. A way with a write
       in S3 to S5 or in the buffer is never a victim.
     - pipeline model, ``r3_evict_inflight`` (writeback data against the
       reference model)
   * - R4
     - A refetch fill for QP 0x43 arrives one cycle before a snoop to it, but
       waits behind an update while the snoop reaches S0 first. The line is
       installed after the host gave it away.
     - serious
     - ``hub_agent_in`` keeps one ordered queue per slice for fills and
       snoops. Fills go ahead of updates on the write stream.
     - message model, ``r4_fill_snoop``
   * - R5
     - The scheduler holds a copy with driver field 7. The driver writes 8 and
       the refetch merges it, then the scheduler's update writes its old line
       back and restores 7.
     - serious
     - Every scheduler update goes through the ownership map in S5, with
       driver-owned words taken from the array copy.
     - ``r5_driver_write``
   * - R6
     - The hit latency count left out S0 and the output grant.
     - minor
     - Latency is counted register by register (9). The empty queue is
       bypassed, and the slice requests its output with S4 so that the
       registered grant is back by S6.
     - ``latency`` run, ``hit_latency_cycles``
   * - R7
     - ``rst_n`` pulses while a miss on QP 0x128 is open (entry 0). The tag
       still says fill pending, a new miss reuses id 0x00 and the old fill is
       merged into the wrong QP.
     - serious
     - After release each slice writes I to all 64 sets with every ready low.
       A core reset drops lines and open transactions, and the agent's cache
       side and the scheduler take the same reset.
     - ``r7_core_reset`` (reset in mid-traffic with misses open, access in
       the first cycle after release)
   * - R8
     - A CSR reset returns ``CTX_BASE`` to 0 while dirty lines are held, so
       snoops in the table are answered invalid. Core event pulses are lost
       by 500 MHz counters, and a two-cycle strobe acts twice.
     - serious
     - Registers, counters and error capture live on ``clk``. A CSR reset
       touches only the AXI4-Lite slave. Strobes cross as toggles.
     - ``r8_csr_reset`` (access in the first cycle after release, counters
       checked exactly against the reference model)
   * - R9
     - With 8 entries and 7 waiting on fills, a miss with a dirty victim
       holds S2, and the merge it depends on waits behind it at S0. Every
       ready falls.
     - serious
     - An operation that cannot proceed at S2 becomes a bubble and enters the
       replay queue. Merges, fills and snoops win S0. A miss with a dirty
       victim takes two entries or none.
     - pipeline model (deadlock), ``r9_tracker_full``, also at 8 and 24
       entries through our own make target, since the bench cannot override
       parameters
   * - R10
     - A dirty evict's data waits in S6 while ``agt_wb_ready`` is low. A snoop
       to that line cannot pass, and a host that answers one address at a
       time never takes the writeback.
     - serious
     - Writeback lines are parked in the line buffer (row 32 + entry) and
       sent when the stream has room. A snoop to a line in evict pending is
       answered from the parked copy.
     - message model, ``r10_wb_stall``
   * - R11
     - Tracker valid bits behind a clock gate whose enable decodes an unknown
       register never see a reset edge. They stay unknown in simulation and
       random in silicon.
     - serious
     - The ``clock_gate`` wrapper is enabled by its enable or by its domain's
       reset.
     - four-state reset check, gate-level simulation from random starts in
       sign-off
   * - R12
     - Every SRAM has its pins on its left edge (M4). A row along one slice
       edge needs R90 (429.6 um of edge) or squeezes 2,110 pin escapes into
       23.6 um.
     - serious
     - The SRAMs stand in columns with pin edges inward. The slice becomes
       140.4 x 183.6 um, and its macro layout is proved at global route
       before the top is drawn.
     - slice floorplan run record with its congestion map, CI floorplan
       check (orientation, pin sides)
   * - R13
     - About 2,600 wires cross the band east of slices 0, 4 and 6, against
       about 1,980 usable tracks in 45 um.
     - serious
     - Fills and updates share one write stream, AXI4-Lite and scan end at
       the band's left end, and the band is the top's placement region. It is
       59.4 um after a recount (*Architecture plan*, Floorplan). The margin
       beside slice 5 is 12 um.
     - top global-route run record (overflow, congestion map)
   * - R14
     - The planned top needs 23,000 to 28,000 cells, not 15,000.
     - minor
     - Merged write stream. The planned size is corrected after the first
       synthesis, not padded or cut.
     - cell count of the first synthesis in the run table
   * - R15
     - The IR-drop split favoured the wrong level. A slice's own drop is a few
       tenths of a percent, while bump spacing puts the top near 2%.
     - minor (estimate)
     - 0.5% for the slice and 2.0% for the top, with bumps modelled under
       their pads.
     - sign-off drop check at each level
   * - R16
     - Request, grant and data over 550 um take about 1,250 ps, more than one
       cycle.
     - minor
     - As R6. The request and grant budgets are in *Architecture plan*,
       Partition port budgets.
     - placed timing of the top, ``latency`` run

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
architecture get the same review.
