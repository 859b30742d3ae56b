115 Top on the new slice views, with the repair stage after routing
====================================================================

Run 114 with only the scheduler's output buffers held in their pins'
columns (525, now ``BUFx12f``), the core grid 2.0 um off the slice ends,
and the new repair stage on extracted wires after the route repair
(``5_4_eco``: hold, slew and capacitance, setup held as routed). Netlist
and RTL are those of run 113, at commit 046a0f4. Run on 8 threads.

==============================  ==============  ==============
Stage                           run 113         run 115
==============================  ==============  ==============
placed WNS (ps)                 +16.1           +86.7
tree WNS (ps), skew at SS       -68.0, 40.2     -178.1, 70.1
global route WNS (ps)           -146.2          -303.5
overflow edges                  28              38
router violations               4               19,172
after the repair round          4               0
routed, extracted WNS (ps)      --              -136.3
after the repair stage          --              -132.4
final hold at FF (ps)           +7.6            +8.1
final TNS (ps)                  -3,529          -1,325
cells, area (um2)               71,534, 10,358  71,408, 10,363
==============================  ==============  ==============

Detailed routing left 19,172 violations; one repair round rerouted 6,424
nets and left none, on the supply nets too, so the core grid no longer
stands beside slice 5's strap in the far channel. The repair stage kept
four of its twelve rounds: the pins at or over a slew or capacitance limit
fell from 1,854 to 1,386 on the flow's extraction, with 3,219 buffers
added and 3,177 cells resized, and hold stayed at +8.1 ps. Rounds that lost
setup were taken back.

The worst paths at global route are still the far slices' lines, now
through their crossing rather than inside the slice:

.. code-block:: text

    645.5 ^ u_slice6/clk (qpc_slice)
    333.5  979.9 v u_slice6/out_data[221] (qpc_slice)
     41.6 1006.7 v load_slew33888/Y (BUFx10_ASAP7_75t_L)    far channel, 78 fF
    540.3 1547.0 v load_slew33889/Y (BUFx2_ASAP7_75t_SL)    in the band
    455.3 2002.3 column merge to u_agent_out.wb_band_data[221]/D
   -303.5 slack at SS

The repeater in the far channel drives 78 fF, and the global route takes
that net round the near slice through the channel between slices 4 and 5
and back along the band (run 114's copy of the same net ran 400 um), where
the straight crossing is 196 um. The column merge then takes 455 ps. The
paths into the far slices' inputs (``wr_data``, ``lkp_*``) miss by up to
190 ps at global route (*Design review*, R37). The tree's skew, 70 ps
after the tree and 174 ps on the global route's estimate, adds to both.

The pictures are ``115-top-line-budget-layout.png`` (the final database)
and ``115-top-line-budget-congestion.png`` (the global route behind the
tree, worst gcell at 326% of its open tracks, 3,596 gcells over). Run 116's
stages up to that global route were later built into the same folder, so
the run's stages up to the global route were built again from commit
046a0f4 on the same 8 threads for the map and the own checks; they came
out identical (placed +86.72 ps, tree -178.11 ps, global route -303.48 ps
and -6,951.73 ps of TNS).

Cells by kind
-------------

``make cell-count`` sorts the final netlists of run 115 and run 019 by the
names that synthesis and the layout's commands give (``checks/cell_count.py``;
an instance of no known kind fails the check).

========================================  ========  ==========
Kind                                      top       each slice
========================================  ========  ==========
logic from synthesis                      37,215    22,443
clock gates                               181       42
hold buffers                              8,195     4,343
timing repeaters and remapped logic       16,793    1,625
slew, capacitance and length buffers      4,755     6
port buffers                              2,542     1,291
clock tree buffers                        1,672     487
tie cells                                 55        18
cells without taps and fill               71,408    30,255
taps and end caps                         6,690     3,051
========================================  ========  ==========

The top grows from 35,027 synthesized cells by its repeaters (16,793, most
of them on the crossings and along the band), its hold buffers (8,195) and
its slew buffers (4,755). The hold buffers come from skew and OCV at the
hub's ports and between tree branches (run 114), so they belong to the
clock work below. The whole block places 313,528 cells without taps and
fill (71,408 at the top and 8 x 30,265 in the slices, the 80 SRAMs among
them), 1.64 times the requirement's estimate of about 191,000, which counts
synthesized logic only. Of the difference, 42,939 are hold buffers (a
slice's SRAM inputs need about 50 ps of hold at every corner) and 29,793
timing repeaters. The logic count at the top is 2,188 above synthesis's
35,027, which the names do not explain (sized or split copies that keep a
synthesis name are counted as logic).

Sign-off
--------

``signoff run signoff/qpc_cache.toml -j 12 --record`` at commit 046a0f4,
on this layout and run 019's slice report, took 136 minutes:

.. code-block:: text

   OPEN  slack        37 of 42 items passed
     fail setup/func/SS: -0.12904 ns, u_lookup.g_queue[7].pin_word[39]$_DFF_P_/QN to u_slice7/lkp_qpn[7];
          49 of 43436 endpoints miss
     fail hold/func/SS: -0.005872 ns, sch_upd_qpn[11] to u_lookup.upd_qpn[11]$_DFF_P_/D
     fail hold/func/FF: -0.003025 ns, ... to u_agent_out.g_request[6].qpn[6]$_DFF_P_/SI; 6 endpoints
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 259 pins over; worst u_return.u_column1/_0977_/A 0.6228 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 2.806 % (at most 2), 19.6 mV at output26350 (354.024, 190.89)
     fail drop/VSS: 4.0811 % (at most 2), 28.6 mV at output26028 (315.954, 189)
   FAIL  drc          3 of 4 items passed
     fail pending/*: nothing fails under the pending row qpc_cache:drc: remove the row
   OPEN  crossings    3 of 4 items passed
     fail reset/rst_n: rst_n to csr_reset: stage 1 of 2 (csr_reset) must feed one flip-flop ...
   FAIL  equiv        4 of 6 items passed
   SIGNOFF FAIL qpc_cache (not signed off): 23 passed; failed: equiv, drc;
          open: crossings, ir, slack, electrical

=================================  ================  ================
Figure                             run 113           run 115
=================================  ================  ================
setup at SS (ps), endpoints        -139.6, 383       -129.0, 49
worst output (sch_rsp_data)        -198.2            met
hold at SS / FF (ps)               -16.3 / -9.7      -5.9 / -3.0
pins over the slew limit at SS     340               259
pins over a capacitance limit      1                 0
static drop VDD / VSS              3.09% / 4.47%     2.81% / 4.08%
DRC beyond a stock block's         3 rules           none
LVS, parasitics, routing           clean             clean
=================================  ================  ================

The DRC deck ran on 803 of the die's 4,012 windows and found nothing
beyond a stock block's markers: the M4 pads of the tag vias and the far
channel's grid stack are gone, and the DRC check failed only because its
pending row had become stale; the row is removed. The drop is now worst at
the scheduler's output buffers, which stand together in the band's lowest
rows over slice 2.

The equivalence check compared the final netlist against
``build/top/synth/qpc_cache.v``, which by then held the synthesis of the
later RTL with one CSR reset synchronizer (run 116's flow had been run in
the same folder). Synthesis of commit 046a0f4 was run again on 8 threads
and gave the same counts as before (35,027 cells, 12,611 registers, worst
estimated slack -50.6 ps), and ``signoff run ... --only equiv,size``
against it passed both checks (6 of 6 and 2 of 2).

Own checks on this layout (the stage reports up to the global route from
the rebuilt stages named above):

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         15.5% (11,087 of 71,408 cells)              pass
stage margin, placement            +86.7 ps, 215.8 ps above -129.0 ps          fail
stage margin, tree                 -178.1 ps, 49.1 ps below                    pass
stage margin, global route         -303.5 ps, 174.4 ps below                   fail
clock skew at SS                   70.1 ps tree, 174.4 ps route, 90.4 ps       fail
                                   routed (at most 40)
port-register offset at SS         47.6 ps routed (at most 30)                 fail
mean insertion against sign-off    -24.8 ps at SS, -20.3 ps at FF (within 10)  fail
layer RC, per layer                -14.1% (M5) to +54.1% (M3), +5.4% total     fail
layer RC, nets over 20 um          69.1% within 15% (target 90%)               fail
flat timing, SS setup              -133.8 ps flat, -132.3 ps with the views    pass
flat timing, SS / FF hold          -5.5 / +1.7 ps flat, -5.5 / +0.5 ps views   pass
=================================  ==========================================  ======

Flat timing now reads the views session's port reference register, and no
driver with a load lacks parasitics in any of the eight sessions; no
endpoint differs by more than 5.4 ps against the bound of 15 ps. The scan
shift simulation and the four-state reset check were not run on this
layout.
