111 Top on the new hub, held left of the band's cut, routed with violations
===========================================================================

The top was laid out on the RTL with the hub's skid buffers and far-pair
repeaters (review row R29) and the slice of run 017, on 4 threads (the
router on 8). Its first layouts did not pass global route: every wire
between the left half (slices 0, 1, 4 to 7) and the hub crosses one line
beside slice 1's right edge, inside the 76.68 um band, and the placer had
put the left slices' stream copies and merges on that line, so that their
inputs and outputs both crossed it.

.. code-block:: text

   GRT-1286 Routing has little room in the area from (0.0, 0.0) to (284.4, 643.7) um:
   4989 nets must cross its edge, and at these settings the router counts 5088 tracks across it.
   GRT-0116 Global routing finished with congestion.

Trials, each to global route from the same netlist (35,351 cells after
synthesis, 12,609 registers), on 4 threads but for the first (8) and the
fourth (6):

=============================================  ==========  ==========  ================
Layout                                         placed      tree        overflow at
                                               WNS (ps)    WNS (ps)    global route
=============================================  ==========  ==========  ================
flow before this run                           --          -289.7      5,230 edges
inclusive region for the left stream logic     -77.8       -366.8      2,304 edges
the region, update pins over slice 2 (kept)    -39.5       -113.9      18 edges
the region, return pins over slice 1 instead   -33.4       -208.8      6,776 edges
the kept layout with a sparse band at the cut  -48.7       -385.2      47 edges
=============================================  ==========  ==========  ================

The kept layout holds the left slices' stream copy, far repeaters, column
merges and lookup and snoop queues (8,476 cells) in a strip along the
middle of the band left of the cut, and puts the scheduler's update pins
over slice 2 beside the return pins, so that the update data crosses the
cut once, into the write stream under the notch. Global route then left 22
edges over at the scheduler pins and at the cut, which the top's stage now
accepts, and -181.7 ps of setup after its repair (TNS -31,837 ps).

Detailed routing stopped after 15 rounds with 3,309 violations, because
the count fell too slowly, and the repair round rerouted 1,997 nets and
left 3,028. Of these, 2,582 lie in the band at the cut (x 220 to 300 um,
y 180 to 280 um) and 426 at the right end of the channel between the near
and far pairs. The final stage saved the database, but extraction refused
it (877 nets touch metal of another net), so there is no SPEF and no
timing view of the top from this layout. The GDS with the slices merged
was written, and the whole sign-off run below read it.

The clock tree reaches the top's registers at a mean of 633.8 ps at SS
with 33.8 ps of skew and 17.6 ps of port offset, and the slices' clock
pins 188 to 205 ps earlier. The routed top holds 75,094 cells, of which
20.7% are SLVT.

Own checks on this layout:

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         20.7% (15,528 of 75,094 cells)              pass
scan shift, every chain            152 chains of 88 to 545 flops, the          pass
                                   slices read in
four-state reset                   13 control outputs known, 8 edges before    pass
                                   release and 200 after; both broken
                                   copies fail
layer RC, per layer                -3.9% (M5) to +35.5% (M3), +9.6% total      fail
layer RC, nets over 20 um          59.2% within 15% (target 90%)               fail
flat timing, SS setup              -204.1 ps flat, -206.6 ps with the views    see below
flat timing, hold                  -8.6 ps at SS, -2.1 ps at FF, the same      see below
                                   in both
=================================  ==========================================  ======

The flow's own extraction refused the layout, so layer RC and flat timing
read the SPEF that the whole sign-off run extracted from the same DEF
(``make top-layer-rc TOP_LAYER_RC_SPEF=...`` and ``make flat-timing
FLAT_TOP_SPEF=...``). Flat timing agrees with the views within 2.5 ps. Its
worst setup path runs from slice 6's S6 register to a writeback band
register, and its worst hold path is a scan path from the lookup input
register into the left write-stream copy (-8.6 ps at SS). 447 drivers in
the flat sessions and 79 in the views' had no parasitics, the nets that
the router left shorted among them.

The pictures are ``111-top-dirty-route-layout.png`` (the routed database)
and ``111-top-dirty-route-congestion.png`` (global route).

Sign-off
--------

``signoff run signoff/qpc_cache.toml -j 14 --record`` read this layout,
with the slice's report of run 017 for the hardened block.

.. code-block:: text

   OPEN  crossings    3 of 4 items passed, 2020 s
     fail reset/rst_n: rst_n to csr_reset: stage 1 of 2 (csr_reset) must feed one flip-flop of
     its own clock and nothing else, and feeds axi_arready, axi_awready, axi_bvalid and 46 more,
     rst_n to u_agent_out.wb_done[0]: stage 1 of 2 (u_agent_out.wb_done[0]) must feed one
     flip-flop of its own clock and nothing else, and feeds u_slice0.wb_done ...
   OPEN  electrical   7 of 13 items passed, 2811 s
     fail slew/func/SS: 622 pins over; worst u_csr.g_kind[3].g_slice[4].u_gate_counter.u_icg/ENA
     1.056 ns (at most 0.32), u_agent_out.g_request[5].qpn[15]$_DFF_P_/D 0.8299 ns
   OPEN  slack        35 of 42 items passed, 2813 s
     fail setup/func/SS: -0.20633 ns (at least 0), u_slice6/out_data[311] to
     u_agent_out.wb_band_data[311]$_DFF_P_/D; 810 of 43435 endpoints miss, by 43.99 ns in all
     fail hold/func/SS: -0.008733 ns (at least 0), u_lookup.in_qpn[8]$_DFF_P_/QN to
     u_agent_in.g_column[0].data[377]$_DFF_P_/SI; 1 of 43427 endpoints miss

The function checks, placement, corners, power, the grid and the macros
passed. DRC ran on 767 of the die's 3,835 windows and found 8 rules beyond
a stock block's, the largest V6 spacing (3,043 markers, most in the band
at the cut, where the grid's M5-to-M8 via stacks carry no cut pitch) and
M4 width (918 near (227, 539) um). LVS found 350 shorts and one open, the
router's violations. The run was stopped at 16:00 before IR drop, clocks,
routing, the SDC and exception checks, levels and the record gave a
verdict, so it wrote no report and no figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  drc          3 of 11 items passed, 4671 s
     fail rule/V6.S.1-2-3: 3043 of 'Min. spacing between V6 : 45nm' at (288.90, 255.03) ...
     fail rule/M4.W.3: 918 of 'M4 vertical width may not be an even integer multiple of its
     minimum width' at (227.17, 539.42) ...
   FAIL  lvs          5 of 7 items passed, 5123 s
     fail shorts: 350 shorts: agt_req_addr[11] to agt_req_addr[16], ...
     fail opens: 1 of 81595 nets open: net14807

Two faults came to light that the RTL still holds. The hub's ``wb_done``
pulse, new in this RTL, is set from ``agt_wb_valid``, the port copy that
the raw ``rst_n`` gates, where the unit's own ``wb_out_valid`` would serve;
and ``csr_reset``, which ORs the core reset into the csr_clk domain, is
taken by the check as the first stage of a synchronizer with 49 loads. The
layout's setup misses now run from the slices' data outputs into the band
registers across the cut, and its slew faults follow the same stretched
wires, so the routing at the cut is the next work.
