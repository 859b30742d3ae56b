008 Slice routed to GDS
=======================

The slice of run 007 (clock tree with the SRAM clocks one level up) went
on through global routing with repair, detailed routing, fill and the GDS
merge, with the same netlist (23,203 cells after synthesis).

Global routing met every track after its first routes (1,856 tracks over
on 841 gcell edges, then none), with 448,314 um of wire. The tightest
2.3 um window, right of the tracker near the upper right data SRAM, asked
for 118% of what detailed routing fills, and 0.5% of the die lay above
100%. Timing on the routed estimates was met (+24.2 ps setup at SS, hold
met with its 10 ps margin at FF after 1,632 more delay cells), so detailed
routing went ahead. It ran on 8 threads and ended with no violation after
five iterations, in 10 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2903.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

ASAP7 has no antenna rules, and the antenna check found nothing. Fill put
349,274 fillers in the rows, ``FILLER`` and ``FILLERxp5`` of each flavour.

.. image:: 008-slice-routed-layout.png

.. image:: 008-slice-routed-congestion.png

Extracted timing
----------------

The first look at the routed slice read 22 ps of hold misses at the data
SRAM inputs and a clock insertion of only 66 ps at FF. The extraction had
run, but its result never reached the timer, which warned that the wires
had no parasitics and timed them as empty. The flow now writes the SPEF and
reads it back for each corner. With that, hold is met and the clock sits
where the estimates put it:

===============================================  ==========  ==========
Routed slice, SS and FF                          Unread      SPEF read
===============================================  ==========  ==========
setup WNS at SS (ps)                             +86.2       +32.9
hold WNS at FF (ps)                              -22.0       +8.1
mean register insertion at FF (ps)               77          129
===============================================  ==========  ==========

Stage figures
-------------

Slack is the worst over the functional constraints, setup at SS and hold at
FF. Skew and insertion are over the register clock pins at SS, from the
clock report of each stage. The sign-off column is the sign-off command's
own extraction and timing (run 009).

=================================  =========  ========  ==========  ==========  ==========
Figure                             Placement  Tree      Gl. route   Routed      Sign-off
=================================  =========  ========  ==========  ==========  ==========
setup WNS at SS (ps)               +52.2      +30.2     +24.2       +32.9       +52.9
setup TNS (ps)                     0          0         0           0           0
hold WNS at FF (ps)                -9.4       +10.0     +10.0       +8.1        +7.9
register skew at SS (ps)           ideal      40.0      48.3        43.3        42.3
mean insertion at SS (ps)          ideal      227       237         218         216
port registers off the mean (ps)   ideal      26.5      29.7        27.9        27.6
cells                              25,913     28,790    30,408      30,408      30,408
cell area (um2)                    4,178      4,417     4,512       4,512       4,512
utilisation                        53.75%     54.71%    55.09%      55.09%      55.09%
=================================  =========  ========  ==========  ==========  ==========

The setup figures of placement, the tree and global routing lie 0.7, 22.7
and 28.7 ps below the sign-off figure, within the stage margin of 0 to
50 ps. Sign-off's worst setup path is a port path, from ``wr_entry[2]``
through eleven gates to ``u_tracker.wb_count[6]``. The flow's own routed
figure is 20 ps lower, mostly because its reference register for the port
budgets arrives 12.5 ps later than sign-off's.

The tree and the repairs added 4,495 cells, 3,871 of them delay cells for
hold, and 334 um2. The clock slew at the register pins is at most 33 ps at
SS and 24 ps at TT.

Not checked here: hold with the top's own clock arrival at the slice pins,
which is for flat timing at the top.
