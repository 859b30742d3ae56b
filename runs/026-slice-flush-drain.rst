026 Slice with the flush drain and the waiting list's order
===========================================================

The slice laid out again from its RTL with three mends of faults seen at
the block's ports:

* The flush walk starts only once no lookup or update from the ports is
  left before S3, in the waiting list or replay queue, or in the update
  holding register. A lookup that the port had accepted before a flush no
  longer caches its line after the walk (the hub's half of the mend is in
  run 126).
* The waiting list is a shifting queue, and the oldest operation whose
  entry is merged replays. A miss whose fill the host withholds holds back
  the operations of its own line only.
* A waiting operation answered from an error fill keeps bit 0 of its first
  tag compare.

``make signoff`` built the slice from a clean folder at commit 616fb06
on 4 threads (the router on 8), in 10 minutes from synthesis to views.
The sign-off run that the target started read the bench before its three
new cases were committed and was stopped. The run below is
``make slice-signoff`` with ``--record`` and 6 jobs at commit 338d822,
whose slice RTL, constraints and flow are those of 616fb06 (20 minutes,
beside the top's layout).

Results
-------

=====================================  ====================  ====================
Figure                                 run 025               run 026
=====================================  ====================  ====================
cells after synthesis                  22,444                24,348
placed cells without taps and fill     29,871                31,883
cell area (um2), utilisation           4,368, 55.20%         4,613, 56.20%
setup at SS (ps)                       +59.5                 +67.6
hold at FF (ps)                        +8.4                  +8.6
static drop                            0.364%                0.364%
power (mW)                             45.42                 45.47
wire length (um)                       386,554               386,988
mutants caught                         29 of 30, 18 of 20    28 of 30, 18 of 20
lines, branches covered                99.7%, 99.2%          99.7%, 99.2%
clock skew routed at SS (own check)    47.2 ps               28.4 ps
=====================================  ====================  ====================

The waiting list's shift and its oldest-ready pick cost about 1,900 cells
after synthesis. The flow's worst path now runs from a waiting-list slot
into the S0 register ``c0`` (+59.2 ps in the flow); at sign-off the worst
runs from ``update_select`` into the S4 data register (+67.6 ps).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (0.353% VDD, 0.364% VSS)
   PASS  drc          3 of 3 items passed      (54 of 266 windows)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed      (28 of 30, 18 of 20)
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The mutant draw left survivors 5, 93 and 99, read in *Design review,
Mutants that no test reaches*, and survivor 15, bit 3 (entry bit 2) of
the waiting list's pick held at 1 in one slot of its select chain. The
bench replayed waiting operations almost only from slot 0, so a wrong
entry number picked from a deeper slot went unseen.

The slice's design file keeps its own list of bench runs, and it still
named the twelve runs without the new cases, so this run's bench and
mutation checks ran without ``flush_inflight``, ``wbstall_slot``,
``hit_error_status`` and the later ``wait_slots``, which replays a miss
from every slot of the waiting list. With the list brought in line with
the top's and ``wait_slots`` run in slice 0 too, the slice the mutation
run changes (commit 6e2ff3e), ``signoff run --only bench,mutants,coverage``
into a folder of its own catches survivor 15:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed      (99.7% lines, 99.2% branches)
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)

Own checks
----------

* SLVT share 2.4%, pass.
* Stage margins pass: +46.5, +21.0 and +44.5 ps after placement, the tree
  and global route, 21.1, 46.6 and 23.1 ps below the sign-off figure.
* Clock check passes: skew 27.2 ps after the tree, 31.7 ps at global route
  and 28.4 ps routed at SS (17.5 ps at FF), port-register offset 14.4 ps,
  mean insertion +1.6 ps (SS) and +0.2 ps (FF) against sign-off. The tree
  builder had the same 40 ps bound as in run 025. Its spread moved with
  the placement of the new netlist; no change of the flow caused it, and
  run 025's wider spread was not traced further.
* Layer RC fails as before: +0.5% in total, M2 to M6 over 5% (M6 +56.0%),
  72.2% of the 5,787 nets over 20 um within 15%.
* Scan shift passes on all 16 chains of the routed netlist, and the copy
  with one scan input left open fails on that chain.

Not checked
-----------

* No whole sign-off run of the slice has been made with the four new
  bench cases; the bench, mutation and coverage checks have.
* The slice's new bench cases (``flush_inflight``, ``wbstall_slot``,
  ``hit_error_status``) are directed at the default 14 tracker entries.
  At 24 entries ``wbstall_slot`` and ``hit_error_status`` do not reach
  their scenario and fail on their own set-up checks; only the tracker
  run is made at 8 and 24 entries.
