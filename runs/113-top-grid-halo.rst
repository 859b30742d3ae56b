113 Top with the core grid kept off the slices
==============================================

Run 112's repair round left 37 faults at the lower edge of slices 4 and 5,
where the core grid's M5-to-M8 stacks under the M8 VSS strap at
y = 295 um ended 0.1 um from the slices. The slices' macro grids now carry
a halo of 1.08 um, and the core grid's M5 straps stop at least that far
short of a slice, with their stacks. The repair stage may
also run up to three rounds. Netlist, band and everything else are those
of run 112, on 4 threads with the router on 8.

==========================  ==============  ==============
Stage                       run 112         run 113
==========================  ==============  ==============
placed WNS (ps)             +19.7           +16.1
tree WNS (ps)               +7.1            -68.0
tree skew at SS (ps)        42.0            40.2
global route WNS (ps)       -133.5          -146.2
global route TNS (ps)       -17,019         -7,379
overflow edges              10              28
router violations           2,791           4
after the repair round      72              4
extracted WNS at SS (ps)    refused         -171.0
extracted TNS at SS (ps)    refused         -3,529
==========================  ==============  ==============

The placement differs from run 112's, although only the grid changed, so
the two layouts differ everywhere. Detailed
routing converged in 12 minutes, reaching no violation in its 13th
iteration. The 4 left are inside the supply grid, at (153.9, 480.7) um in
the far channel, where a core VDD M5 stack stands beside an M7 strap of
slice 5's grid:

.. code-block:: text

   violation type: Cut Spacing
       srcs: net:VDD
       bbox = (153.8580, 480.6860) - (153.8840, 480.7120) on Layer V7
   violation type: Metal Spacing
       srcs: net:VDD
       bbox = (153.8800, 480.6800) - (153.8840, 480.7920) on Layer M7

No signal net is named, so the repair rounds had nothing to reroute.
Extraction accepted the layout, and the final stage gave -171.0 ps of setup
at SS (TNS -3,529 ps) and +7.6 ps of hold. The worst path is one output,
``sch_rsp_data[303]``, whose last buffer drives 114 fF to the pin over
slice 2 with a slew of 1.6 ns; the next is -100.7 ps, and the band
registers follow at -94 ps. The tree reaches the top's registers at a mean
of 660.6 ps at SS with 75.8 ps of skew after routing (40.2 ps after the
tree, 164.4 ps on the global route's estimate).

The routed top holds 71,534 cells (10,358 um2), 53.9% of its core with the
slices, and the hand-off views (LEF and a Liberty view for each corner,
each in its own session) were written from it.

Own checks on this layout:

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         16.8% (12,053 of 71,534 cells)              pass
scan shift, every chain            152 chains of 88 to 545 flops, the          pass
                                   slices read in
four-state reset                   13 control outputs known, 8 edges before    pass
                                   release and 200 after
layer RC, per layer                -16.6% (M6) to +35.0% (M3), +2.6% total     fail
layer RC, nets over 20 um          72.0% within 15% (target 90%)               fail
flat timing, SS setup              -220.9 ps flat, -195.3 ps with the views    see below
flat timing, hold                  -33.5 ps at SS, -16.3 ps at FF flat;        see below
                                   -14.5 and -7.3 ps with the views
=================================  ==========================================  ======

Flat timing and the views now differ by 19 to 26 ps, where they agreed
within 2.5 ps in run 111. The worst setup path is the same output in both,
and the worst hold path runs from ``scan_in[133]`` into a CSR register's
scan input. 433 drivers in the flat sessions and 65 in the views' have no
parasitics.

The pictures are ``113-top-grid-halo-layout.png`` (the routed database)
and ``113-top-grid-halo-congestion.png`` (global route).

Sign-off
--------

``signoff run signoff/qpc_cache.toml -j 12 --record`` read this layout,
with the slice's report of run 017 for the hardened block.
The run took 129 minutes and ended ``SIGNOFF FAIL``: routing, LVS and
parasitics found nothing under their pending rows, which therefore failed
as stale and have been removed. The function checks, size, structure,
equivalence, placement, the grid, the macros, corners, power, the clocks,
the SDC, exceptions, constraints and the goals passed.

.. code-block:: text

   OPEN  slack        32 of 42 items passed, 3527 s
     fail setup/func/SS: -0.13958 ns (at least 0), u_slice7/out_data[318] to
     u_return.band_data[318]$_DFF_P_/D; 383 of 43436 endpoints miss, by 12.65 ns in all
     fail output_setup/func/SS: -0.19818 ns (at least 0), u_return.sch_rsp_data[303]$_DFF_P_/QN
     to sch_rsp_data[303]; 2 of 1305 endpoints miss, by 0.3382 ns in all
     fail hold/func/SS: -0.016337 ns (at least 0), scan_in[133] to u_csr.flushing[4]$_DFF_P_/SI
   OPEN  electrical   1 of 13 items passed, 3522 s
     fail slew/func/SS: 340 pins over; worst rebuffer2439/A 0.7489 ns (at most 0.32)
     fail capacitance/func/SS: 1 pins over; worst hold67662/Y 30.21 fF (at most 23.04)
   OPEN  ir           0 of 2 items passed, 7105 s
     fail drop/VDD: 3.0897 % (at most 2), 21.6 mV at rebuffer35849 (290.385, 189.27)
     fail drop/VSS: 4.4701 % (at most 2), 31.3 mV at rebuffer35883 (295.137, 189)
   OPEN  drc          3 of 6 items passed, 3349 s
     fail rule/M4.W.3: 561 of 'M4 vertical width may not be an even integer multiple of its
     minimum width' at (57.45, 571.28) in qpc_cache ...
     fail rule/M7.S.1: 2 of 'Min. horizontal spacing between M7 : 32nm' at (153.88, 480.74)
     fail rule/V7.S.1-2-3: 2 of 'Min. spacing between V7 : 45nm' at (153.87, 480.70)
   OPEN  crossings    3 of 4 items passed, 1201 s
     fail reset/rst_n: rst_n to csr_reset: stage 1 of 2 (csr_reset) must feed one flip-flop
     of its own clock and nothing else, and feeds axi_arready, axi_awready, axi_bvalid and
     46 more
   OPEN  levels       0 of 1 items passed, 0 s
     fail qpc_slice: build/signoff/qpc_slice/report.json says PASS, but changed since:
     rtl/hub_agent_out.sv, rtl/qpc_cache.sv

Against run 111, setup improved from -206.3 to -139.6 ps and the failing
endpoints from 810 to 383, the slew faults from 622 to 340, LVS from 350
shorts and one open to none, and DRC from 8 rules to 3. The V6 faults of
the grid's stacks are gone with the cut pitch. The M4 width faults lie
inside slice 6, at y = 104.26 um in the slice's own coordinates, on the
0.096 um M4 pads of the via arrays that join the tag SRAMs' M4 pins to the
slice's M5 grid (run 111 found the same row in slice 7); the slice's own
whole run, which checks a sample of windows, did not find them. The static drop grew from 2.86% and
3.49% (run 108) to 3.09% and 4.47%, worst at the band's lower edge beside
the channel between slices 1 and 2, among the large buffers that drive the
scheduler's pins over slice 2. The levels check failed because the slice's
report of run 017 predates the top RTL that the slice's bench reads.

The top's own checks on this run's report:

.. code-block:: text

   FAIL stage_margin_place: +16.1 ps after 3_place, -214.2 ps below the sign-off figure of -198.2 ps (0 to 50 ps)
   FAIL stage_margin_cts: -68.0 ps after 4_cts, -130.2 ps below the sign-off figure of -198.2 ps (0 to 50 ps)
   FAIL stage_margin_groute: -146.2 ps after 5_1_groute, -52.0 ps below the sign-off figure of -198.2 ps (0 to 50 ps)
   FAIL clock_skew 6_final SS: 75.8 ps over 12611 registers (at most 40)
   FAIL clock_port_offset 6_final SS: 38.5 ps from the mean over 12611 port registers (at most 30)
   FAIL clock_insertion SS: mean 660.6 ps (623.3 to 699.1) after 6_final against 672.0 ps at sign-off, -11.4 ps (within 10)

The sign-off figure is the scheduler output's; the band registers miss by
139.6 ps, which would leave the global-route stage 6.6 ps below. The
tree met its own bounds after the tree except for skew (40.2 ps against
40), and routing stretched it.
