107 Top through scan, clock tree and a first detailed route
==========================================================

The top was taken past global route for the first time, on the RTL of
commit 92dd517 and the slice views of run 012. The floorplan now swaps the
flops for scan flops and placement stitches 24 chains from ``scan_in[128]``
(23 chains of 472 or 473 flops on ``clk``, one of 88 on ``csr_clk``). The
four reset synchronizer flops have no scan twin and stay out of the chains.

Clock tree trials
-----------------

The first tree, with the slices' insertion taken from their views, put the
top's ``clk`` registers at 648 ps at SS and ``csr_clk``'s ninety registers at
390 ps. Every CSR write crosses between the two, and hold repair inserted
6,955 buffers, most of them on those crossings:

.. code-block:: text

   SS  registers 10951  min 386.4  mean 648.0  max 658.7  skew 272.3
   Startpoint: u_csr.write_data_low[9]$_DFF_P_ (csr_clk)  365.0 clock network delay
   Endpoint:   u_csr.ctx_base[41]$_SDFFE_PP0P_ (clk)     690.1 clock network delay
   -268.1   slack (VIOLATED)

The tree builder does not wait for another clock's tree. The clock tree
stage now delays ``csr_clk`` at its port with a chain of ``BUFx4`` cells,
one at a time, until its registers meet the mean of ``clk``'s (12 buffers,
713.8 against 707.4 ps). Register skew fell from 272 to 16 ps at SS.

The far slices 6 and 7 face the channel above slices 4 and 5, which had no
rows, so their clock pins were driven from the band across 200 um of wire
with a 408 ps slew. Their ``out_data`` then left 760 ps after the pin
instead of 476. Rows in that channel gave each far slice a clock driver
beside its pin (24 ps slew), but global placement filled them with logic and
global routing overflowed by 193 gcell edges where the channel meets the
gap between the columns. A soft blockage over the channel keeps placement
out and leaves the rows to the tree and to repair buffers; global routing
then ended with no overflow.

Results
-------

==================================  ==============  ==============
Figure                              Rows, open      Soft blockage
==================================  ==============  ==============
setup WNS at SS, placed (ps)        +57.8           -13.6
setup WNS after the tree (ps)       -4.4            -122.8
setup WNS at global route (ps)      overflowed      -167.9
setup TNS at global route (ps)      --              -18,710
hold at FF after repair (ps)        +10.0           +10.0
register skew at SS / FF (ps)       16.3 / 21.2     16.4 / 19.4
mean insertion at SS (ps)           713.6           753.2
global-route overflow               193 edges       0
==================================  ==============  ==============

With the blockage, the failing paths run from the band to the far slices'
inputs (``wr_entry``, ``wr_valid``, ``ret_grant``, ``wb_grant``), 200 um up
the 12 um gap between the columns, where no row can hold a repeater, and
from ``scan_en`` to the slices at the far right (-122.8 ps after the tree).
After repair the layout held 68,680 cells, 38,051 of them buffers: input
ports meet hold only with about 75 ps of padding, because their budgets
count from the mean arrival of a 750 ps tree, which the 5% derates move by
35 ps on either side.

Detailed route
--------------

``make top-route`` on 8 threads stopped after 21 minutes with 2,728
violations, 2,342 of them where the agent pins on the notch's edges touch
the notch, which the router takes as an obstruction:

.. code-block:: text

   [WARNING DRT-9950] 2342 violations lie between ports or fixed metal and a notch of
   the die, which counts as an obstruction (first: agt_fill_data[0]). No wire mends them.
   Lef58SpacingEndOfLine  net:agt_req_addr[11] obstruction:  (297.648, 323.736) M6

The pins on the notch now stand 0.096 um back from its edges, twice the
widest end-of-line and corner spacing of M4 to M7. The rest lay at the
band's right end beside the notch corner, the most crowded place at global
route (132%), and on M7 wires that drop to M6 at the edge of slice 5.

Not done in this run: fill, GDS, views and sign-off.
