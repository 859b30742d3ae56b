104 Trials for the band
=======================

Run 103 left the band far over capacity. Before changing the outline we
tried the other causes one at a time, each judged at global route. The
first five rows used the stand-in slice of run 101, the rest the slice's
abstract, all with the RTL of run 102.

==================================================  ==========  ===========================
Trial                                               Band (um)   Gcell edges short at end
==================================================  ==========  ===========================
as run 103 (timing-driven placement and repair)     52.4        76,787
merges column by column, in band order (scratch)    52.4        65,633
same, with each column's merge held beside it       52.4        152,007
same, placed without timing (no buffering)          52.4        5,171
same, and the slices' M7 supply straps removed      52.4        3,569
band for 2,700 wires                                76.7        138
band for 3,000 wires                                84.8        155
2,700 wires, pins kept clear of supply straps       76.7        121 to 222
2,700 wires, and 2.16 um under the bottom row       76.7        0
==================================================  ==========  ===========================

* Merging the return and writeback streams column by column ({0,4,6},
  {1,5,7}, {2}, {3}) in a scratch copy of the RTL removed the direct slice
  crossings, but the placer put the first columns at the middle of the die
  and the cut stayed over.
* Holding each column's merge and each slice's queues in the band beside
  that slice (placement regions) made it far worse: the cells piled up at
  the region edges, and the corner of the L reached 3,485%.
* Without timing-driven placement the cut fitted. The timing-driven placer
  buffers the write stream and the merges into trees that cross the middle
  two or three times.
* The M7 straps that join the slices' M6 supply pins to the M8 mesh took
  about a third of what was left. The router avoids M7 in a gcell that
  holds a strap.

At 76.7 um the cut fits and no gcell of the band is over. The 138 edges
that were left all lay below the band, at the die edge over slices 1 and 2,
where 81 return and 41 update pins stepped sideways to reach another M7
column::

   sch_rsp_data[404]: M6 from x 402.1 to 398.1 at y 0.29 (over slice 2), then M7 up

Over a slice only M7 is free, so such a step has no track at all. A taller
band changed nothing there, and neither did keeping the pins clear of the
straps. Raising the bottom row 2.16 um above the die edge gives the pins a
strip of M2 to M6 to step in, and the route then ended with nothing over::

   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 8 edges short of tracks.
   ...
   Total         22507658       4751412           21.11%             0 /  0 /  0

==============================  ============  ============
Figure                          Run 103       76.7 um band
==============================  ============  ============
die (um)                        582.8 x 617.2 582.8 x 643.7
global route overflow (edges)   202,348       0
setup WNS at SS, placed (ps)    -357.5        -182.1
setup TNS, placed (ps)          -107,004      -1,348
setup WNS at global route (ps)  -543.3        -182.8
hold WNS at FF (ps)             -5.1          -5.4
cells after repair              57,244        46,663
SLVT share                      43.1%         26.6%
==============================  ============  ============

The scan budgets of run 103 were lowered in between (scan enable and scan
ports 100 ps), which removed the scan enable group. The worst path is now
the AXI4-Lite release alone (-182.1 ps, reported to the integrator); the
next group, the lookup queue to the slices, was at -43.3 ps.
