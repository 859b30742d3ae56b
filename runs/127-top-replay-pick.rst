127 Top on the slice with the replay queue's oldest-ready pick
==============================================================

The top laid out again on run 027's slice. The top's RTL is unchanged. The
slice's abstract keeps its LEF, and its Liberty views changed with the
replay queue. The layout of run 126 was worse than run 125's on the
scheduler outputs, hold, setup and skew, and each was traced on its
database before this run:

* **Scheduler outputs.** Global route sent 177 of the 525 return outputs
  more than 10 um out of their pins' columns, through the channel between
  slices 1 and 2 and back along the die edge. ``sch_rsp_data[391]`` went
  62.7 um round (143.6 fF at sign-off). Its buffer stood in its pin's
  column as the flow intends. Over slice 2 only M7 is open, and the
  outputs share its tracks with the update inputs, whose buffers the
  placer sets freely in the band, so where a column was busy either kind
  could be sent round. The routing ECO of run 126's
  database cannot move these nets, because the flow holds them
  don't-touch: with setup repair added there, the worst output only came
  back from -246.0 to -193.7 ps in the flow.
* **Hold.** Sign-off picks the register that port delays count from in
  each corner's run alone. For the scheduler inputs it picked one 12.5 ps
  later than the flow's at FF, and read hold 5.8 ps tighter than the
  routed repair, whose margin was 5 ps.
* **Setup and the far pair.** Run 126's placement ended at -330.5 ps,
  because the crowded repair buffers were padded and spread after setup
  repair and nothing repaired the paths they moved away from. The routed
  repair then left setup as routed.

Fixes
-----

* Each scheduler output gets the router's length bound of its straight
  pin-to-buffer length plus 5 um in every routing stage (the tool's own
  command, ``tools/crossing_routes.tcl``). Bounded nets are routed first
  and give way last. On run 126's tree, global route then sent 6 return
  outputs more than 10 um aside, and in this run 5.
* Placement repairs setup once more after the crowded buffers are spread.
* The routed repair mends setup after the far pair's repeaters, with a
  margin, and then hold, with the delay cells freed and some setup slack
  left to each path. Its hold margin is 12 ps. Slew and load are repaired
  with 20% of each limit in hand.

First build
-----------

``make top-views`` at commit 219f2fd built the top from the floorplan on
run 027's slice, on 4 threads (the router on 8), in 40 minutes, with the
routed repair's setup pass but no margins. ``signoff run --only
slack,electrical`` into a folder of its own read:

.. code-block:: text

   FAIL  slack        41 of 44 items passed
     fail pending/output_setup/func/*: nothing fails under the pending row
     fail pending/hold/*/FF: nothing fails under the pending row
     fail setup/func/SS: -0.049883 ns, u_slice6/out_data[346] to
          u_agent_out.wb_band_data[346]$_DFF_P_/D; 28 of 43383 endpoints miss
   OPEN  electrical   7 of 13 items passed  (159 pins over the slew limit at SS)

The outputs and hold passed. The flow had read the worst setup path at
+14.3 ps. It ran through three hold buffers and a delay cell driving a
long wire, whose delay sign-off read 54 ps higher. Sign-off's extraction
matched the flow's within a few percent on the nets compared
(``sch_rsp_data[391]`` 2,500 ohm in both), so the gap is in the delay and
slew calculation of long resistive wires. The routed repair got margins
for setup (30 ps), for the setup slack that hold buffers must leave
(10 ps) and for slew and load (20%), at commit 4a024db. The margins are
settings of the level, so ``make top-views`` built the top again from the
floorplan, identical up to the routed repair (43 minutes).

The whole sign-off run below, with ``--record`` and 14 jobs, started at
commit 4bb713f and took 101 minutes.

Results
-------

=====================================  ====================  ====================  ====================
Figure                                 run 125               run 126               run 127
=====================================  ====================  ====================  ====================
placed, tree WNS (ps)                  +47.3, -104.7         -330.5, -75.1         +19.0, -74.9
global route WNS, TNS (ps)             -167.6, -9,220        -222.8, -8,321        -326.6, -8,000
overflow edges, router violations      48, 0                 46, 0 (50 before)     4, 0 (1 before)
flow after ECO: WNS, TNS (ps)          -70.5, -890           -246.0, -2,163        +28.95, 0
crossing nets, repeaters               746, 1,492            226, 452              214, 428
sign-off setup at SS (ps), endpoints   -96.4, 51             -113.0, 66            -34.6, 20
sign-off setup TNS at SS (ns)          -1.538                -2.457                -0.298
sign-off output setup at SS (ps)       met                   -278.7, 4 endpoints   met
sign-off hold at FF (ps)               +9.0                  -0.6, 3 endpoints     +10.3
pins over the slew limit, SS, TT, FF   196, 130, 105         62, 22, 9             152, 74, 51
routed skew at SS (own clock check)    86.2 ps               107.1 ps              65.5 ps
static drop, VDD and VSS               2.746%, 3.587%        2.747%, 3.411%        2.750%, 3.414%
mutants caught                         26 of 30, 19 of 20    27 of 30, 19 of 20    26 of 30, 18 of 20
cells without taps and fill            77,743                77,505                75,462
whole block, cells without taps, fill  316,703               332,649               335,766
=====================================  ====================  ====================  ====================

.. code-block:: text

   OPEN  electrical   7 of 13 items passed      (slew, both modes, SS TT FF)
   OPEN  slack        41 of 42 items passed
     fail setup/func/SS: -0.034578 ns, u_slice6/out_data[14] to
          u_return.band_data[14]$_DFF_P_/D; 20 of 43383 endpoints miss
   OPEN  ir           0 of 2 items passed      (2.750% VDD, 3.414% VSS, over slice 2)
   PASS  drc          3 of 3 items passed      (803 of 4012 windows)
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed      (26 of 30, 18 of 20)
   PASS  coverage     3 of 3 items passed      (99.8% lines, 99.3% branches)
   figures: bench_hit_latency_cycles=11 bench_lookup_rate_pct=100
     bench_snoop_rate_pct=100 synth_cells=37318 cell_area_um2=10714
   SIGNOFF OPEN qpc_cache (not signed off): 26 passed; open: ir, slack,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record

The scheduler outputs, hold, the worst setup, the flow's final slack and
the routed skew are all back at or past run 125's figures. The 20 setup
misses lie on the far pair's lines from slices 6 and 7 into the return
and writeback columns, which the routed repair reads at +28.7 ps or more.

Slew is worse than in run 126: 152 pins at SS against 62. 57 of them are
inputs of slices 6 and 7 at the end of the far pair's 207 um crossings of
slice 4 on M7, driven by ``BUFx10`` cells at the band's top edge, and 79
are inputs of repair buffers on long lines in the band. The routed repair
reads these far-end slews at about two thirds of sign-off's
(``u_slice6/wr_data[269]``: 264 ps in the tool, 392 ps at sign-off) and
counts 36 pins over, which it cannot mend without rows under the
crossings. The slew margin of the second build took sign-off's count from
159 to 152 only. Why run 126 had fewer such pins was not traced: its
database was replaced by this run's.

The mutant draw left survivors 1, 4, 21, 29 and 94, read in *Design
review, Mutants that no test reaches*, and 110, the replay queue's failed
flag kept when the tracker changed during the replay, which the twelve
runs do not catch in any slice and which stays a listed weakness.

Own checks
----------

* Flat timing passes: at SS in the functional mode the flat worst slack
  is +27.9 ps, the same as on the views, and no common endpoint differs
  by more than 3.5 ps.
* Scan shift passes on the routed netlists of the top and the slice (152
  chains of 88 to 544 flops). The four-state reset check passes, and its
  broken copy fails.
* SLVT share 17.0%, pass.
* Layer RC fails: +6.9% in total, M2, M3, M5 and M7 over 5% (M3 +54.5%),
  70.0% of the 32,408 nets over 20 um within 15%.
* Stage margins fail: +19.0, -74.9 and -326.6 ps after placement, the
  tree and global route, 53.6 ps above, 40.3 ps below and 292.0 ps below
  the sign-off figure. Global route reads the far slices' lines before
  the routed repair gives them repeaters.
* Clock check fails: skew at SS 56.4 ps after the tree, 126.3 ps at
  global route and 65.5 ps routed against 40 ps; port-register offset
  28.8 ps routed (58.6 ps at global route); mean insertion 11.8 ps (SS)
  and 10.9 ps (FF) early against sign-off.

Not checked
-----------

* The slew gap between the tool and sign-off was measured on six pins,
  not over the layout.
* The routed repair's setup pass "moves the clocks of late registers";
  which clocks it moved was not listed.
