027 Slice with the replay queue's oldest-ready pick
====================================================

The slice laid out again from its RTL with one mend of a fault seen at the
block's ports. With ``agt_wb`` stalled, a lookup of a line whose dirty
evict waited for ``agt_wb`` stayed at the head of its slice's replay queue,
because a replayed operation that failed again kept its place and only
the head was offered. Every later operation of the slice waited as long,
and with three misses behind that lookup the queue filled and the lookup
port stopped for every slice.

The replay queue is now a shifting list with slot 0 the oldest. Each slot
keeps a failed flag, which every tracker change clears, and the oldest
slot that has not failed and has no older operation of its QP in the list
replays. A failure is kept only when the tracker did not change while the
operation was in flight. ``replay_wb`` fails on commit c0622b0 (10 of 50
lookups not taken, 10 unanswered 300 cycles after the fills were granted)
and passes with the mend (48 of 50 answered 223 cycles after the grant,
the two left being lookups of the evicted line).

``make slice-views`` built the slice with the RTL of commit 94e86d7 on 4
threads (the router on 8). The flow's common scripts changed after that
(the top's routing hook), and ``make slice-signoff`` at commit 219f2fd
built the slice again from the floorplan to identical DEF, netlist, SPEF,
LEF and Liberty views, then made the whole sign-off run with ``--record``
and 10 jobs (19 minutes in all).

Results
-------

=====================================  ====================  ====================
Figure                                 run 026               run 027
=====================================  ====================  ====================
cells after synthesis                  24,348                24,765
placed cells without taps and fill     31,883                32,528
utilisation                            56.20%                56.21%
setup at SS (ps)                       +67.6                 +69.3
hold at FF (ps)                        +8.6                  +7.3
static drop                            0.364%                0.364%
power (mW)                             45.47                 45.49
wire length (um)                       386,988               391,335
mutants caught                         28 of 30, 18 of 20    27 of 30, 17 of 20
lines, branches covered                99.7%, 99.2%          99.7%, 99.2%
clock skew routed at SS (own check)    28.4 ps               34.7 ps
=====================================  ====================  ====================

The shifting replay list costs about 420 cells after synthesis. The worst
setup path at sign-off runs from ``wr_entry[0]`` into the address of a
merge SRAM.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (0.345% VDD, 0.364% VSS)
   PASS  drc          3 of 3 items passed      (54 of 266 windows)
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, 17 of 20)
   PASS  coverage     3 of 3 items passed      (99.7% lines, 99.2% branches)
   figures: bench_hit_latency_cycles=11 bench_lookup_rate_pct=100
     bench_snoop_rate_pct=100 setup_slack_ns=0.069304 hold_slack_ns=0.007314
   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The mutant draw left survivors 5, 93 and 99, read in *Design review,
Mutants that no test reaches*, and three in the new code. Survivor 21
holds ``c2.valid`` at 1 and survivor 105 inverts a constant bit in slot
0's shift; neither changes an output (see the review). Survivor 19 keeps
a failed replay's flag on the inverse condition. ``replay_wb`` ran in
slices 5 and 2 only, while the mutation run changes slice 0, so a round
in slice 0 was added (commit 0fadf32). The simulator then fails on the
mutant with a lookup of the evicted line unanswered after 4,000 cycles.

Own checks
----------

* SLVT share 4.2%, pass.
* Stage margins pass: +64.3, +53.1 and +38.0 ps after placement, the tree
  and global route, 5.0, 16.2 and 31.3 ps below the sign-off figure.
* Clock check fails at one stage: skew 34.8 ps after the tree, 42.4 ps at
  global route (over 40) and 34.7 ps routed at SS (21.8 ps at FF). The
  port-register offset is 22.6 ps routed, and the mean insertion is within
  0.5 ps of sign-off's at both corners. The routed skew is 6.3 ps above
  run 026's 28.4 ps. The tree builder's bound was 40 ps, as before. With
  the bound at 25 ps the tree came out identical, and the tool's own tree
  repair, judged by slack, undid its one round (setup 53.1 to 47.9 ps,
  hold 10.0 to 2.2 ps), so neither was taken. Which registers set the
  spread was not traced.
* Layer RC fails as before: +0.8% in total, M2 to M6 over 5% (M6 +76.9%),
  71.8% of the 5,925 nets over 20 um within 15%.
* Scan shift passes on all 16 chains of the routed netlist, and the copy
  with one scan input left open fails on that chain.

Not checked
-----------

* The whole sign-off run drew its mutants before the slice-0 round of
  ``replay_wb`` was committed. ``signoff run --only bench,mutants,coverage``
  into a folder of its own at commit 4a024db, with that round, catches
  survivor 19 and leaves 5, 21, 93, 99 and 105:

  .. code-block:: text

     PASS  bench        15 of 15 items passed
     PASS  coverage     3 of 3 items passed
     PASS  mutants      2 of 2 items passed      (28 of 30, 17 of 20)
* ``replay_wb`` and the other directed cases are written for 14 tracker
  entries. With 24 entries ``replay_wb`` passes on the RTL before the
  mend too, so it catches the fault only at the default size.
