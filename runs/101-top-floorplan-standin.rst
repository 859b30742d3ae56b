101 Top floorplan on a stand-in slice
=====================================

Before the slice had a layout, the floorplan, pin and grid scripts of the
top were run on a stand-in slice LEF of the planned outline (140 x 180 um,
1,284 signal pins on the top edge, M6 supply straps) and a netlist with the
top's ports and the eight slice instances only.

The scripts gave a die of 595.3 x 604.3 um with the notch corner at
(303.7, 302.4), a band of 52.38 um between the bottom row and the near
slices, and channels of 11.63 um between columns and 11.70 um between the
near and far slices. Rows were kept in the band and under the notch only
(443 rows, 3,661 taps).

.. image:: 101-top-floorplan-standin.png

Two faults showed up and were mended in the scripts:

* The first hub row under the notch had its upper rail on the die edge.
  The grid clipped that rail and left 13 tap cells of the row unconnected::

     [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1119_3_4551/VSS at location (318.816um, 302.400um).
     [ERROR PSM-0069] Check connectivity failed on VSS.

  The hub rows now stop one row pair below the notch, and both supply
  nets pass the connectivity check.

* Pins placed with the placer's own snapping to the die edge went to the
  bounding box, not to the notch: fill and writeback pins ended at
  y = 604.2 over the notch, outside the die. In the first placement this
  made ``agt_wb_valid`` 2.5 pF and 834 ps long (-639 ps). The script now puts
  each pin on a track itself, reaching inward from its own edge.

The bump script found 108 VDD and 85 VSS bump sites whose 16 um pad lies
inside the L, and wrote 216 and 170 source points on M9 (two straps of its
own net under every pad, since each rail's M9 straps repeat every 10 um and
the bumps sit halfway between two of them).

Not checked here: timing (the stand-in had no timing view) and detailed
routing of the notch pins.
