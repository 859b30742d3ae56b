105 Top with the streams merged by column
=========================================

The hub was changed after run 103: each slice takes its lookup from a
register of its own, the write stream has one copy per slice column, the
return and writeback streams are merged column by column toward the band
register, every grant has one flop for the slice and one for the merge, and
the top has 24 scan chains of its own. Synthesis gave 30,858 cells with
10,951 registers (5,067 um2).

We routed this netlist with three band heights, the rest of the floorplan
as in run 104 (2.16 um under the bottom row):

==============================  ==========  ==========  ==========
Figure                          52.4 um     64.8 um     76.7 um
==============================  ==========  ==========  ==========
die height (um)                 619.4       631.8       643.7
first-route overflow (tracks)   188,175     72,130      29,897
final overflow (tracks)         97,000      1,375       0
setup WNS at SS, placed (ps)    -182.2      -187.7      -189.0
setup TNS, placed (ps)          -36,111     -934        -942
setup WNS at global route (ps)  not kept    -545.1      -189.5
setup TNS at global route (ps)  not kept    -39,991     -2,649
hold WNS at FF (ps)             -5.0        -11.7       -5.4
cells after repair              not kept    49,739      48,798
cell area (um2)                 not kept    6,990       6,873
SLVT share                      not kept    20.2%       21.5%
==============================  ==========  ==========  ==========

At the planned 52.4 um the band is still over, most of all at the inner
corner of the L (1202%), where everything from the left half turns up into
the hub under the notch. At 64.8 um 1,375 tracks are still missing, so the
band stays at 76.7 um. There the router ends clean, and only 11% of the die
asks for more than detailed routing fills (0.3 tracks where crowded):

.. image:: 105-top-band-77-congestion.png

.. image:: 105-top-band-77-layout.png

Placed timing at 76.7 um fails on the AXI4-Lite release alone. Every other
endpoint meets, the next one by -0.6 ps:

.. code-block:: text

   -189.0   u_core_reset_sync.u_sync.q -> axi_rvalid
   -188.8   u_core_reset_sync.u_sync.q -> axi_arready
   -188.6   u_core_reset_sync.u_sync.q -> axi_wready
   -188.4   u_core_reset_sync.u_sync.q -> axi_awready
   -186.9   u_core_reset_sync.u_sync.q -> axi_bvalid
     -0.6   u_core_reset_sync.u_sync.q -> sch_rsp_valid

A clk register gates outputs that are timed on csr_clk with a 1.0 ns
budget, which leaves it no time when it launches between two csr_clk
edges. This needs a change in the RTL.

The constraints of both modes passed the early sign-off checks on this
netlist (lock, exceptions, constrained and sdc, 21 of 21 items). That run
used the port entries for the scan ports and the shift mode that the top's
sign-off configuration does not have yet.

Not run: clock tree, hold repair, scan swap and stitching, detailed route,
drop analysis. The slack is from ideal clocks, and the slices' views hold
the SRAMs' typical-only timing, so every figure here is an estimate.
