003 Slice macros with the line buffers stacked
==============================================

The same netlist as run 002, with the line-buffer halves stacked in the
middle (low half R0 at the bottom, high half MY above it) and the tag pairs
above them. The middle column is now 33.25 um wide, so the channels beside
it are 34 um. Everything else stayed as it was.

.. image:: 003-slice-macros-stacked-layout.png

.. image:: 003-slice-macros-stacked-congestion.png

==========================================  ==========  ==========
Figure                                      Run 002     Run 003
==========================================  ==========  ==========
first-route overflow (tracks)               16,581      1,355
final overflow (tracks)                     0           0
die above what detailed routing fills       4.8%        0.2%
tightest 2.3 um window                      117%        106%
gcells over their tracks on the map         168         108
wire length (um)                            452,661     426,760
WNS at placement, SS (ps)                   +58.2       +67.5
WNS at global route, SS (ps)                +39.6       +38.9
TNS (ps)                                    0           0
hold WNS at FF, before the tree (ps)        -6.5        -9.1
cells                                       24,555      24,647
utilisation                                 53.79%      53.76%
==========================================  ==========  ==========

The first routes overflow twelve times less, the crowded part of the die
falls from 4.8% to 0.2%, and wires are 6% shorter. The tightest window
moved to the right of the tracker, near the upper right data SRAM, where the
map shows the logic band reaching the column. Timing at global route is the
same within a picosecond.

The worst path at global route runs inside the tracker, from the request
queue's head pointer to the queue's QP number register (14 gates):

.. code-block:: text

   Startpoint: u_tracker.req_head[2]$_SDFFE_PP0P_
   Endpoint: u_tracker.req_qpn[16]$_SDFFE_PP0P_
   ...
                                902.6   data arrival time
                                941.5   data required time
   ---------------------------------------------------------
                                 38.9   slack (MET)

This layout is the slice's floorplan from now on. The placement holds 53.8%
of the core, SLVT cells are 3.8% of all cells, and the floorplan and scan
check passes on it. The hold misses are left to repair after the clock
tree. Detailed routing was not run.
