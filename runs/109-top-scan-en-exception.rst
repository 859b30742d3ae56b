109 Top with the scan enable exception
======================================

Commit 9ded478 left setup from ``scan_en`` untimed in the functional
constraints. The flow of run 108 was otherwise unchanged (density 0.45).
Synthesis gave 30,767 cells, and the new timing-driven placement moved
enough logic that global routing overflowed in the left half:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (284.4, 643.7) um: 4857 nets must cross its edge, and at these settings the
   router counts 5160 tracks across it.

It had reached -24.5 ps at placement and -156.7 ps after the tree, with
register skew of 37.6 ps. Two trials from its floorplan, on 4 threads,
judged at global route:

========================================  ==========  ==========  ===========
Trial                                     placed      tree        gl. route
========================================  ==========  ==========  ===========
``global_placement -routability_driven``  -24.5       -156.7      overflowed
density 0.40                              +44.6       -45.7       -70.5, no
                                                                  overflow
========================================  ==========  ==========  ===========

The routability option changed nothing. Density 0.40 went into the flow
(commit cc9aad0) and became run 110.
