112 Top on a band of 108.54 um
==============================

Run 111 left 3,028 router violations, 2,582 of them on the line beside
slice 1's right edge that every wire between the left half and the hub
crosses (3,934 nets over 4,848 tracks in a band of 76.68 um). The band is
sized from a wire count, so we raised the count from 2,700 to the 3,900
wires that cross there (review row R31), and laid out two heights beside
each other from one netlist. The RTL carries the two reset-crossing changes
of review row R30, and the top grid's M5-to-M8 stacks a cut pitch of
0.08 um. Synthesis gave 35,027 cells and 12,611 registers. Both runs used 4
threads, and the router 8.

===============================  ==========  ==========  ==========  ========  ===========
Band                             placed      tree        global      overflow  tree skew
                                 WNS (ps)    WNS (ps)    route (ps)  edges     at SS (ps)
===============================  ==========  ==========  ==========  ========  ===========
100.44 um (3,600 wires)          -34.5       -229.1      -313.3      22        48.2
108.54 um (3,900 wires, kept)    +19.7       +7.1        -133.5      10        42.0
===============================  ==========  ==========  ==========  ========  ===========

At 100.44 um the worst endpoints after global route were slice 7's inputs
(``wr_entry``, ``lkp_arg``). At 108.54 um the cut is no longer the hot
spot of the congestion map. What is left lies in the strip of left-slice
stream logic under slice 5 and along the band's bottom edge over slice 2,
where the scheduler's pins come up. The global route's TNS fell from
-31,837 ps (run 111) to -17,019 ps.

.. code-block:: text

   [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 10 edges short of tracks.
   [INFO GRT-9011] Tightest area (297.5, 0.0) (299.8, 2.3) um: 139% of what detailed routing
   can fill; 4.3% of the die is above 100%.

Detailed routing ran its 40 minutes and ended with 2,791 violations, two
thirds of them end-of-line faults, most in the band under slice 5's left
half. The repair round left 72:

* 37 at the lower edge of slices 4 and 5 (y = 295.11 um): 32 shorts between
  a wire and the slice on M6 at the VSS M5 straps of the band, 4 shorts
  between wires on M7 beside them and one spacing fault. The M8 VSS strap
  at y = 295 um runs along that edge, and the grid put an M5-to-M8 stack
  under it whose M6 and M7 pads end 0.1 um from the slice, so the wires
  beside it had no room.
* 30 end-of-line, corner and spacing faults and one short on M2 and M3 in
  the band under slice 5's left half.
* 5 faults inside the grid at (153.9, 480.2) um in the far channel, where
  a core M5 stack meets an M7 strap of slice 5's grid.

Extraction refused the layout (10 nets touch another net). The four-state
reset run, the scan shift through all 152 chains (88 to 545 flops) and the
SLVT share (16.3%) passed. The whole sign-off run started on this layout
and was stopped after 34 minutes for run 113. By then lock, size,
structure, design, equivalence, rtl, bench, coverage, gatesim, the grid,
mutants, placement and the macros had passed, and LVS had found 5 of the
router's shorts. The crossing check still failed on one register:

.. code-block:: text

   OPEN  crossings    3 of 4 items passed, 1226 s
     fail reset/rst_n: rst_n to csr_reset: stage 1 of 2 (csr_reset) must feed one flip-flop
     of its own clock and nothing else, and feeds axi_arready, axi_awready, axi_bvalid and
     46 more

The ``wb_done`` registers are no longer named, so that half of R30 holds.
``csr_reset`` now takes ``rst_n`` only through a csr_clk synchronizer of its
own, but in the netlist its input also joins ``csr_rst_n`` and the test-mode
bypass of both pins, and the check still takes it as the first stage of
``rst_n``'s chain. A run of the crossing check alone with ``gated_by =
["csr_rst_n"]`` on the reset entry gave the same failure, so that setting
was not kept.

The pictures are ``112-top-band-108-layout.png`` (after the repair round)
and ``112-top-band-108-congestion.png`` (global route).
