125 Top with the port-fault mends
=================================

The top laid out again from its RTL on run 025's slice, with the mends of
five faults seen at the block's ports. At the top they are the hub's lookup
queues, which let lookups of other QPs pass those held behind an update of
their own QP, and the ``wb_open`` flops by the writeback grant flops, which
tell each slice when the writeback stream has room. The flow is the one of
run 124.

``make signoff`` built the top from a clean folder at commit 94fdf79, on 4
threads (the router and the stages after routing on 8), in 87 minutes from
synthesis to views beside the slice's sign-off run. The sign-off run
below, with ``--record`` and 12 jobs, took 206 minutes. It read the top's
pending rows with the keys of commit 08991d9 (setup in the functional mode
at SS, and slew in every mode and corner). An earlier build of commit
35df800, whose RTL, constraints and flow are the same, gave the same flow
figures.

Results
-------

=====================================  ====================  ====================
Figure                                 run 124               run 125
=====================================  ====================  ====================
placed, tree WNS (ps)                  +72.1, +1.7           +47.3, -104.7
global route WNS, TNS (ps)             -225.8, -7,556        -167.6, -9,220
overflow edges, router violations      34, 0                 48, 0
routed WNS (ps)                        -137.8                -129.3
flow after ECO: WNS, TNS (ps)          -138.2, -668          -70.5, -890
crossing nets, repeaters               149, 298              746, 1,492
sign-off setup at SS (ps), endpoints   -151.7, 18            -96.4, 51
sign-off hold at FF, TT, SS (ps)       +5.9, +10.8, +14.8    +9.0, +13.2, +19.9
pins over the slew limit, SS           71                    196
static drop VDD, VSS                   2.75%, 3.62%          2.746%, 3.587%
mutants caught                         27 of 30, 19 of 20    26 of 30, 19 of 20
cells without taps and fill            74,003                77,743
hold buffers                           11,790                13,929
whole block, placed cells              316,067               316,703
=====================================  ====================  ====================

The detailed route took 2 minutes and left no violation. The stage
figures move with every change of the netlist, so the difference to run
124 is not put down to the two RTL changes alone.

.. code-block:: text

   OPEN  ir           0 of 2 items passed      (2.746% VDD, 3.587% VSS)
   OPEN  electrical   7 of 13 items passed     (slew, both modes, SS TT FF)
   OPEN  slack        41 of 42 items passed    (setup/func/SS -0.096403 ns)
   PASS  drc          3 of 3 items passed      (803 of 4012 windows)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed      (26 of 30, 19 of 20)
   SIGNOFF OPEN qpc_cache (not signed off): 26 passed; open: ir, slack,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from ``u_slice7/out_valid`` into
``u_agent_out.g_grant[0].select``. The worst slew is 0.450 ns at
``crossing73026/A`` over slice 4, a crossing repeater's input. Hold
passes in both modes at every corner. The mutant draw left survivors 1,
4, 26 and 94, read in *Design review, Mutants that no test reaches*, and
survivor 21 (``c2.kind != KIND_SEND`` inverted in slice 5's
``array_read``), which an earlier CI dry run of the same RTL and bench
caught and which has not been read.

Own checks
----------

* SLVT share 12.8%, pass.
* Stage margins: +47.2, -104.7 and -167.6 ps after placement, the tree
  and global route, 143.7 ps above, 8.3 ps below and 71.2 ps below the
  sign-off figure; placement and global route fail.
* Clock check fails: skew 73.6 ps after the tree and 86.2 ps routed at
  SS, port-register offset 37.8 ps routed at SS, mean insertion 16.9 ps
  (SS) and 15.4 ps (FF) early against sign-off.
* Layer RC fails: +13.8% in total, -13.1% (M5) to +55.6% (M3) per layer,
  67.5% of the 33,094 nets over 20 um within 15%.
* Scan shift passes on the routed netlists of the top and the slice
  (``build/top/final/qpc_cache.v`` with ``build/slice/final/qpc_slice.v``):
  152 chains of 88 to 544 flops.
* The four-state reset check passes, and its broken copy fails.
* Flat timing fails: at SS in the functional mode the flat worst slack is
  -154.5 ps against -70.5 ps on the views, 84.0 ps apart, worst from
  ``scan_en`` into ``u_slice6/u_tracker.g_wait[2].value[35]/SE`` under the
  2,000 ps bound on ``scan_en``. Every endpoint that both timings share
  lies within 15 ps.

Not checked
-----------

* The top's setup, slew and drop are open (``signoff/pending``). No
  closure work was done on this layout.
* Mutant survivor 21 was not read and has no new test.
