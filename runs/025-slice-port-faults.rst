025 Slice with the port-fault mends
===================================

The slice laid out again from its RTL with the mends of five faults seen at
the block's ports: the snoop set aside behind an unaccepted clean evict of
its line in every branch, the chosen way's parity for the victim and the
flush walk, the flush walking a pending way again until its entry is free,
and the writeback room input ``wb_open`` that a parked line waits for. The
hub's lookup queue (the fifth mend) is at the top only (run 125).

``make signoff`` built the slice from a clean folder at commit 94fdf79 on
4 threads (the router on 8), in 23 minutes from synthesis to views, and
ran the sign-off run below with ``--record`` and 12 jobs (34 minutes,
beside the top's layout). An earlier build of commit 35df800, whose slice
RTL, constraints and flow are the same, gave the same figures.

Results
-------

=====================================  ====================  ====================
Figure                                 run 024 (release)     run 025
=====================================  ====================  ====================
cells after synthesis                  22,578                22,444
placed cells without taps and fill     30,249                29,871
setup at SS (ps)                       +78.7                 +59.5
hold at FF (ps)                        +8.2                  +8.4
static drop                            0.364%                0.364%
power (mW)                             45.45                 45.42
wire length (um)                       382,457               386,554
mutants caught                         28 of 30, 18 of 20    29 of 30, 18 of 20
lines, branches covered                99.7%, 99.2%          99.7%, 99.2%
=====================================  ====================  ====================

The worst setup path now runs from the input ``wr_entry[2]`` into a tracker
entry (+59.5 ps), where run 024's ran into a tag SRAM's write data.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (0.344% VDD, 0.364% VSS)
   PASS  drc          3 of 3 items passed      (54 of 266 windows)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The bench ran the twelve runs with the new cases. The two sign-off runs
before this one (the first on the slice design file that still named the
old runs) left ``s2_way_parity_error`` cleared in a held S2 register alive.
``parity_victim_stall``, which stalls a pipeline with such a miss in S2,
now catches it (*Design review, Mutants that no test reaches*).

Own checks
----------

* SLVT share 3.2%, pass.
* Stage margins pass: +57.2, +46.2 and +23.7 ps after placement, the tree
  and global route, 2.3, 13.3 and 35.8 ps below the sign-off figure.
* Clock check fails on skew at SS: 52.5 ps after the tree, 53.2 ps at
  global route and 47.2 ps routed, against 40 ps (run 024: 36.2 ps
  routed). Skew at FF (27.8 ps routed), the port-register offset (25.4 ps
  at SS routed) and the insertion (+1.9 ps against sign-off) pass. The
  tree builder was given the same 40 ps bound as before, and the cause of
  the wider spread was not traced.
* Layer RC fails as before: +0.4% in total, -33.4% (M5) to +57.1% (M6)
  per layer, 72.8% of the 5,785 nets over 20 um within 15%.
* Scan shift passes on all 16 chains of the routed netlist, and the copy
  with one scan input left open fails on that chain.

Not checked
-----------

* The slice's clock skew at SS is over the project's 40 ps; the sign-off
  command's clocks check, with its own bar at port registers, passes.
* No other layout of this RTL was made, so the change in setup slack
  (78.7 to 59.5 ps) is not split into RTL and placement effects.
