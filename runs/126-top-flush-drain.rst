126 Top with the flush drain and the waiting list's order
=========================================================

The top laid out again from its RTL on run 026's slice. At the top the RTL
change is the hub's half of the flush mend: the CSR unit holds a written
flush until the lookup unit reports that no lookup or update accepted
before it is left in the hub, and only then sends it to the slices.

First build
-----------

``make signoff`` built the top from a clean folder at commit 616fb06, on
4 threads (the router on 8). Its detailed route left 3,142 violations,
and the repair round ended at 9,901 on 2,811 nets, so the stage stopped:

.. code-block:: text

   [WARNING DRT-9910] 3142 violations are left after 7 rounds; this call does not close the route.
     187 at ( 305.14 329.59 ) - ( 307.28 331.13 ): more nets than tracks
   FLOW ERROR: route repair: 9901 router violations left on 2811 signal nets

The places all lay at the hub's corner by the margin. The placed DEF held
740 repair buffers (``load_slew``) in the 12 um square at (294, 324) um,
and 941 after the tree. 897 of those drove one other buffer. They sit on
the far slices' lines into the hub's column merges and the agent's
request registers, which cross a stretch without rows. Repair splits these
long wires, and the legalizer puts every piece in the nearest rows, which
are all at that corner.

Fix
---

Repair buffers in a 6 um bin that holds more than 150 of them are padded
by two sites on either side before the legalization that follows repair,
at placement and after the tree's setup repair
(``flow/qpc_cache/spread_buffers.tcl``, commit 9c9e2bd). A first trial
with a bound of 60 padded 5,613 buffers in 70 bins. It spread the band,
and global route rose from 29 to 235 overflow edges with WNS -310.7 ps,
so it was stopped before detailed routing. With the bound at 150, two
bins (344 buffers) are padded, and the top was built again from
placement with ``make top-views`` (the first build's synthesis and
floorplan stand). The flow then ran to views in 67 minutes.

The whole sign-off run below, with ``--record`` and 14 jobs, started at
commit 761557f, beside the project's own checks.

Results
-------

=====================================  ====================  ====================
Figure                                 run 125               run 126
=====================================  ====================  ====================
placed, tree WNS (ps)                  +47.3, -104.7         -330.5, -75.1
global route WNS, TNS (ps)             -167.6, -9,220        -222.8, -8,321
overflow edges, router violations      48, 0                 46, 0 (50 before repair)
flow after ECO: WNS, TNS (ps)          -70.5, -890           -246.0, -2,163
crossing nets, repeaters               746, 1,492            226, 452
sign-off setup at SS (ps), endpoints   -96.4, 51             -113.0, 66
sign-off output setup at SS (ps)       met                   -278.7, 4 endpoints
sign-off hold at FF (ps)               +9.0                  -0.6, 3 endpoints
pins over the slew limit, SS, TT, FF   196, 130, 105         62, 22, 9
mutants caught                         26 of 30, 19 of 20    27 of 30, 19 of 20
cells without taps and fill            77,743                77,505
whole block, cells without taps, fill  316,703               332,649
=====================================  ====================  ====================

.. code-block:: text

   OPEN  electrical   7 of 13 items passed      (slew, both modes, SS TT FF)
   FAIL  slack        36 of 42 items passed
     fail output_setup/func/SS: -0.27874 ns, u_return.sch_rsp_data[391]$_DFF_P_/QN
          to sch_rsp_data[391]; 4 of 1305 endpoints miss
     fail hold/func/FF: -0.000621 ns, sch_lkp_qpn[18] to u_lookup.in_qpn[18]$_DFF_P_/D;
          3 of 43375 endpoints miss
     fail setup/func/SS: -0.11296 ns, u_agent_in.g_far[7].entry[2]$_DFF_P_/QN
          to u_slice7/wr_entry[2]; 66 of 43383 endpoints miss
   OPEN  ir           0 of 2 items passed      (2.747% VDD, 3.411% VSS, over slice 2)
   PASS  drc          3 of 3 items passed      (803 of 4012 windows)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20)
   PASS  coverage     3 of 3 items passed      (99.8% lines, 99.3% branches)
   SIGNOFF FAIL qpc_cache (not signed off): 26 passed; failed: slack; open: ir,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 113 minutes. Slack fails rather than stays open because the
pending rows it read named only the setup item at SS; the output and hold
items have rows from commit 1b5e19b on.

The worst scheduler output is a routing fault. Its buffer
(``output25916``, BUFx12f) stands in its pin's column as the flow intends,
but the routed wire leaves that column, runs down M7 at x = 310.5 um and
back along M5 near the die edge, and carries 143.6 fF with 634.7 ps of wire
delay at SS. Which routing step took it off its track was not traced. The
three hold
misses are scheduler inputs by 0.6 ps or less. The worst setup runs from
the far repeater of slice 7 into that slice's ``wr_entry`` input, the
far-pair path of earlier runs.

Slew fell to 62 pins at SS (71 in run 124, 196 in run 125): the crossing
repeaters now serve 226 nets instead of 746, and the worst pin is a wire
buffer's input at 0.444 ns.

The mutant draw left survivors 1, 4, 29 and 94, all read in *Design
review, Mutants that no test reaches*. Survivor 29 holds
``resolve_op.valid`` at 1 in slice 6's ``error_valid`` logic, the
redundant guard of the S2 parity flag.

Own checks
----------

* Flat timing passes: at SS in the functional mode the flat worst slack
  is -246.0 ps, the same as on the views, and no common endpoint differs
  by more than 2.2 ps. The worst ``scan_en`` path into a slice meets its
  2,000 ps bound with 211 ps to spare at sign-off. The top's tree now
  reaches slice 6's pin at 1,473 ps, against 1,769 ps in run 125, whose
  flat path into that slice failed.
* Scan shift passes on the routed netlists of the top and the slice: 152
  chains of 88 to 544 flops. The first reading failed on slice 7's chain
  15, which reaches ``scan_out[127]`` through 21 buffers, one more than
  the check's forward trace followed. The trace now follows up to 200
  (commit 5eb301a), and the cut chain of the broken copy still fails.
* The four-state reset check passes, and its broken copy fails.
* Layer RC fails: +12.3% in total, M2, M3, M5, M6 and M7 over 5% (M3
  +65.0%), 68.5% of the 34,230 nets over 20 um within 15%.
* SLVT share 16.2%, pass.
* Stage margins fail: -330.5, -75.1 and -222.8 ps after placement, the
  tree and global route, 51.8 ps below, 203.7 ps above and 55.9 ps below
  the sign-off figure of -278.7 ps, which is the detoured scheduler
  output.
* Clock check fails: skew 93.4 ps after the tree and 107.1 ps routed at
  SS, port-register offset 41.6 ps routed at SS, mean insertion 13.3 ps
  (SS) and 14.5 ps (FF) early against sign-off.

Not checked
-----------

* No ECO was made on this layout: the scheduler outputs' detours, the
  three hold misses and the far-pair setup are open.
