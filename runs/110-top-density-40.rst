110 Top at placement density 0.40
=================================

``make top-route`` on the flow of commit cc9aad0, from synthesis, on 4
threads (the router on 8). It repeated the density trial of run 109
exactly: +44.6 ps placed, -45.7 ps after the tree and -70.5 ps at global
route (TNS -1,428 ps), with no overflow. Register skew was 19.3 ps at SS
and the mean insertion 721 ps.

Detailed routing stopped after 7 rounds with 1,244 violations, because the
count fell too slowly (2,903 to 2,870 in 16 passes). The repair round
rerouted the nets that they named and left 1,750. Almost all lie in one
place, the corner at x 280 to 300 um and y 220 to 280 um, where the band
meets the hub under the notch, the margin beside slice 5 brings the agent's
request and snoop wires down, and the clocks come up from the bottom edge:

.. code-block:: text

   5_2_route: 1054 markers drawn, 988 in x 280-300, y 220-280
   Lef58EolKeepOut 536, Short 295, Lef58SpacingEndOfLine 223; M4 432, M2 306, M6 175

Run 108 (density 0.45) had its tightest global-route window at the same
corner (132%) and routed it clean. The flow at this commit therefore does
not yet give a clean top; run 108 stands as the top's routed layout, and
the corner needs room (a partial blockage or cell padding there) before
the next top run.
