122 Top clock trunk with port registers at the mean
====================================================

Run 121's trunk with the change of review row R43: registers on a
budgeted port's path (``sch_*``, ``agt_*``, ``axi_*``), and clock gates
with one behind them, stay on the band taps instead of joining the far
pair's groups. The top was built from synthesis on the release build's
slice (run 024), on 8 threads, with the trunk selected, and stopped after
the global route.

Cause
-----

The query found 2,472 registers on budgeted port paths. Among them are
both 523-bit band registers, ``u_return.band_data`` and
``u_agent_out.wb_band_data``: they capture the far pair's lines, and they
launch the line outputs (``sch_rsp_data``, ``agt_wb_data``). Run 121's
capture group held them, and its 75 ps of lag was most of the trunk's gain
on the far pair's line paths. Sign-off holds registers on port paths within
50 ps of the mean, so those registers cannot lag.

.. code-block:: text

    far pair: 17 launch and 87 capture clock sinks, 2472 registers on budgeted port paths kept at the mean
    clock trunk: clkbuf_tap_launch/A aimed at 464.7 ps, at 464.2 ps
    clock trunk: clkbuf_tap_capture/A aimed at 614.7 ps, at 537.6 ps

The capture tap ended 77 ps early, at the mean, because the balancing
rounds ran out before its delay buffers reached the target. The remaining
capture group therefore had no lag either.

Results
-------

==================================  ===================  ===================  ===================
Figure                              stock tree (120)     trunk (121)          trunk, R43 (122)
==================================  ===================  ===================  ===================
tree WNS, TNS (ps)                  -114.3, -2,190       +0.8, 0              -119.0, -1,717
tree skew at SS (ps)                57.1                 194.0                107.4
port registers, offset at SS (ps)   12,609, 31.5         12,609, 111.7        2,461, 32.1
global route WNS, TNS (ps)          -213.4, -11,932      -139.1, -10,253      -409.3, -15,607
global route skew at SS (ps)        171.4                247.7                142.6
hold buffers, tree and route        4,752 + 11,167       7,450 + 12,642       7,280 + 14,486
==================================  ===================  ===================  ===================

The port-register figures of run 122 count only registers on budgeted
ports (the clock report's new definition); runs 120 and 121 counted every
register. The worst paths at the global route are the far pair's lines
into the band registers, now at the mean, and they hold single stages of
500 to 620 ps on the crossings over the near slices:

.. code-block:: text

    398.0  398.0   clock network delay (propagated)      u_slice7/clk
    348.5  358.1  756.2 v u_slice7/out_data[222] (qpc_slice)
     92.8  620.2 1376.4 v load_slew39221/Y (BUFx10_ASAP7_75t_SL)
    508.2 1508.2   clock network delay (propagated)      u_agent_out.wb_band_data[222]
   -346.9   slack (VIOLATED)

The run was stopped before detailed routing, since its global route was
196 ps worse than the stock tree's.

Conclusion
----------

Kept within sign-off's rule for port registers, the trunk has no lag
to give at the band registers, and the far pair's line paths are then no
better than with the stock tree. The stock tree stays the default. The
remaining cause is the unbuffered crossing over the near slices, the same
wires that hold most of the slew faults (run 120).

Not checked
-----------

* Detailed routing, extraction and sign-off were not run.
* The capture tap's shortfall was not mended, so the capture group's lag
  with the band registers left out was not measured.
