106 Top with the ports gated by their own units' resets
=======================================================

Run 105 failed only on the AXI4-Lite outputs, whose ready and valid were
gated by the core reset synchronizer's register. That register is clocked
by ``clk``, and a launch on the ``clk`` edge between two ``csr_clk`` edges
leaves nothing of the 1.0 ns output budget, wherever the register is
placed. The same register also gated about twenty scheduler and agent
outputs across the die (-0.6 ps in run 105, up to -25 ps in other
placements).

Commit 58a5632 gates each interface with the reset register of the hub
unit behind it and with the raw reset pins, and the AXI4-Lite port with
``csr_clk`` registers and the raw pins only. The bench passed all 16
items on it. ``make top-groute`` rebuilt the top from synthesis on 4
threads, with the slice abstract of run 011 and the floorplan of run 105
(band 76.68 um, die 582.768 x 643.68 um).

=====================================  ==========  ==========
Figure                                 Run 105     Run 106
=====================================  ==========  ==========
placed WNS at SS (ps)                  -189.0      +7.5
placed TNS (ps)                        -942        0
global-route WNS at SS (ps)            -189.5      -154.6
global-route TNS (ps)                  -2,649      -3,389
hold at FF, before repair (ps)         -5.4        -5.5
overflow, first routes and final       29,897, 0   27,505, 0
cells after repair                     48,798      49,213
SLVT share                             21.5%       10.1%
=====================================  ==========  ==========

Placement now meets the period at SS with all derates and ideal clocks.
At global route the worst paths run from the far slice 6's ``out_data``
pins to the band register of the return and writeback merges:

.. code-block:: text

   Startpoint: u_slice6 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_return.band_data[378]$_DFF_P_
        64.0  303.7  715.6  476.4 v u_slice6/out_data[378] (qpc_slice)
         9.3   60.5  337.7  814.1 v load_slew26430/Y (BUFx3_ASAP7_75t_SL)
                                     -154.6   slack (VIOLATED)

The slice view launches ``out_data`` 476 ps after the top's ideal edge,
because it carries the slice's own clock insertion (about 230 ps at SS),
and its port buffer drives 64 fF of wire toward the band. Both the slice's
insertion and the top's are still missing from this comparison: once the
top's tree is built its band registers are clocked later too, so the
figure here is pessimistic for slice-to-hub paths and optimistic for
hub-to-slice paths. We judge these paths again after the top's clock tree,
and if they still fail the far column gets a stronger port driver in the
slice or a repeater register, for which the latency budget keeps one
spare cycle.

Global routing ended with no overflow, but 11.4% of the die asks for more
than detailed routing can fill (172% at the band's middle, right of slice
5). The congestion map shows it along the band's upper half, where the
write stream crosses the middle twice.

.. image:: 106-top-reset-gating-layout.png
   :width: 400

.. image:: 106-top-reset-gating-congestion.png
   :width: 400

Not run: clock tree, hold repair, detailed routing and scan at the top.
