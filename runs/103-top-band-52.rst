103 Top placed and globally routed with the planned band
========================================================

The netlist of run 102 was placed and globally routed with the slice's
abstract (136.728 x 184.41 um, Liberty at SS and FF). The outline followed
the slice: a die of 582.8 x 617.2 um, the band 52.38 um high, the notch
corner at (297.6, 308.9), channels of 11.88 um between columns and 11.61 um
between the near and far slices.

.. image:: 103-top-band-52-layout.png

.. image:: 103-top-band-52-congestion.png

Global routing did not converge. The band left of slice 2 is red on the
map, and the router's last pass still had 202,348 gcell edges short::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill,
   up to 2926% near (282.7, 239.4) um. With 737413 tracks over 115% and 202348
   gcell edges short of free tracks (3.0 tracks a crowded gcell), it is unlikely to close

The tightest spot is the inner corner of the L, at the foot of slice 5,
where every wire from the left half of the die turns up into the hub under
the notch. The earlier trial on the stand-in slice (same RTL) measured the
cut between slices 1, 5, 7 and slice 2::

   [WARNING GRT-1285] 4904 nets must cross the edge of the area from (0.0, 0.0)
   to (290.7, 604.3) um, but at these settings the router counts 3881 tracks across it

We sorted the nets that cross that cut by their driver. 2,535 are slice
``out_data`` bits, which reach the return and writeback merges. Both merges
are flat 8-to-1 AND-OR trees, and synthesis groups slices by index
({0,1,2}, {3,4,5}, {6,7}), so most bits cross the middle two or three
times. The plan counted each stream once. A further 1,210 crossings are the
write stream's buffer trees, which reach all eight slices from one
register. The RTL changes that would bring the cut back to about 2,600 wires
are in the integrator's path list.

Placed timing, before the clock tree, with the slices' Liberty:

==============================  ============
Figure                          Value
==============================  ============
setup WNS at SS (ps)            -357.5
setup TNS (ps)                  -107,004
hold WNS at FF (ps)             -5.1
setup WNS at global route (ps)  -543.3
cells                           57,244
buffers                         32,543
cell area (um2)                 7,471
SLVT share                      43.1%
==============================  ============

Every failing group ends at a slice pin or a port. The slice views require
a data input about 437 ps before the capture edge, which leaves the hub
about 560 ps from its register. The lookup outputs leave the hub through
a queue mux with a bypass, the write stream leaves one register for eight
slices, and the slices' outputs meet in the flat merges. The scan enable
group (-357.5 ps) came from the constraints, which gave the outside 500 ps;
the slices spend about 485 ps on their own scan enable trees, and the
budget is now 100 ps. Setup repair could not close the other groups and
spent SLVT cells on them, to 43% against the specification's 28%.

Not run: clock tree, hold repair, scan stitching.
