013 Layer RC correlation and a flat timing dry run
==================================================

We compared the capacitance that the global-route estimate gives the slice
with its extraction, and built a flat timing run of the top with all eight
slice copies. The slice is that of run 012 (5_1_groute.odb, 6_final.odb and
6_final.spef). The top is the global route of run 106, since the top has no
routed database yet.

Layer RC method
---------------

The target is a global-route capacitance within 5% of extraction in total
on each layer, and within 15% on nine of ten nets with more than 20 um of
routed wire. ``make slice-layer-rc`` (and ``top-layer-rc`` once the top is
routed) runs two sessions of ``flow/common/layer_rc.tcl`` and then
``checks/layer_rc.py``:

* The global-route database is read with the stage's own constraints and
  the kit's layer values, and ``estimate_parasitics -global_routing`` writes
  its estimate as SPEF beside the global-route segments.
* The final database gives the routed length of every net on each layer.
* Per net, the estimate's SPEF total is compared with the extracted total of
  the same net. Neither file counts pin loads.
* Per layer, the SPEF has no layer split, so each net's total is divided
  over its layers in proportion to length times capacitance per um. For the
  estimate these are the global-route lengths and the kit's values. For
  extraction they are the routed lengths and values from a least-squares
  fit of every net's extracted total over its routed lengths.

We chose this over extracting once per layer with the other layers' wires
removed, because removing them also removes the coupling between layers,
which the real extraction counts. The check exits with 1 when the target is
missed and with 2 when an input is missing, does not parse or does not
belong to the routed database. The last case includes a fit more than a
factor of two away from the kit's value on any layer.

Layer RC results
----------------

.. code-block:: text

   layer   routed um  groute um fit fF/um kit fF/um  extract fF estimate fF    diff
   M2          35240      28678    0.2328    0.1845      7900.6      5963.2  -24.5% FAIL
   M3          94038     137015    0.1639    0.1540     15034.6     23565.3  +56.7% FAIL
   M4          64574      59605    0.1571    0.1894     10307.5     12266.4  +19.0% FAIL
   M5         148145     104032    0.2080    0.1716     30402.7     19661.4  -35.3% FAIL
   M6          24720      31469    0.1282    0.1761      3252.1      5877.0  +80.7% FAIL
   cell         2557 nets inside one global-route cell       168.6       165.4
   total      366718     360799                         67066.3     67498.7   +0.6%
   nets over 20 um: 5352, 69.2% within 15% (target 90%), estimate/extracted median 1.008, 10% 0.850, 90% 1.238 FAIL

The slice meets the total (+0.6%) but misses both targets. Two causes add
up on each layer:

* The detailed router does not keep the layers of the global route. It
  moved about 43 mm of vertical wire from M3 to M5, and M6 lost 7 mm of
  horizontal wire while M2 and M4 gained 7 mm and 5 mm. The router's own
  totals in ``5_1_groute.wire`` and the routing log agree with the lengths
  above.
* The kit's values are off the fitted ones by -21% on M2, -6% on M3, +21%
  on M4, -18% on M5 and +37% on M6. The two errors on the vertical layers
  partly cancel, which is why the total matches.

The fit leaves an RMS residual of 33% of the mean net, since coupling to
neighbours varies from net to net, and M4 and M6 run in the same direction
and can trade value in the fit. The fitted values should therefore be read
as a direction, not as new layer values. The estimate also holds 10.5% more
than its segments times the kit's values. That part has no layer in the
segments, and it is spread over each net's layers with the rest.

We have not tried a fix. The candidates are a set of layer values from the
fit over several designs, and layer adjustments in the global route that
move vertical wire from M3 to M5. Both move timing at every stage before
detailed routing, so they need a full slice run.

Broken inputs
-------------

``make layer-rc-broken`` passes only if the check refuses the slice's
sessions against two bad extractions, with status 2 both times. One is the
slice's own SPEF with its unit changed from pF to fF, the other is the same
file cut at half its size:

.. code-block:: text

   FAIL layer_rc: the fit gives 0.0002 fF/um on M2 against the kit's 0.1845: the extracted SPEF does not describe these wires (design, scale or unit)
   FAIL layer_rc: 13349 of 31974 routed nets are not in build/layer_rc/broken/cut.spef, first _18772_
   PASS layer_rc_broken: both broken extractions refused

Flat timing method
------------------

``make flat-timing`` times the top netlist with every slice copy linked from
the slice's final netlist. The top's SPEF is read once and the slice's SPEF
once for each copy with ``read_spef -path``. The timer joins the two halves
of each net that crosses a slice edge, so the total load of such a net is
the top's wire, the slice's wire and the pins on both sides. On the net
into ``u_slice0/cfg_err_inject``, the driver's load grew from 6.44 fF with
the top's SPEF alone to 7.96 fF with the slice's, which adds 1.52 fF of
wire for that net. A second
session times the same top netlist and SPEF with the slices' timing views
from the abstract. Each corner (SS, FF) and mode (func, shift) has a session
of its own in both views, eight in all, which took about 90 s on 4
threads. The target fails on a missing input, a session that stops, or a
result file that does not parse. Slack is reported, not judged.

``make flat-timing-dry`` is the same run on the top's global route: its
netlist and estimated SPEF are written from ``3_2_groute.odb``, and clocks
stay ideal because the top has no tree. With ideal clocks the timer moves
each view's clock edge ahead of its pin by the view's clock tree path
(239 ps at SS), so the slice registers see the ideal edge in both views.
The views session reproduces the top's own stage figures (-154.6 ps setup
at SS, -5.5 ps hold at FF).

Flat timing dry run
-------------------

.. code-block:: text

   corner mode  check  flat WNS views WNS     diff    flat TNS   views TNS  worst flat path
   SS     func  setup    -170.4    -154.6    -15.8     -4384.3     -3389.3  u_slice6/u_rmw.s6_valid$_SDFFE_PP0P_/QN -> u_return.band_data[378]$_DFF_P_/D
   SS     func  hold        4.8       4.8     +0.0         0.0         0.0  axi_araddr[10] -> u_csr.read_addr[10]$_DFF_P_/D
   SS     shift setup     847.1     847.1     +0.0         0.0         0.0  csr_rst_n -> axi_wready
   SS     shift hold        4.8       4.8     +0.0         0.0         0.0  axi_araddr[10] -> u_csr.read_addr[10]$_DFF_P_/D
   FF     func  setup     200.0     223.9    -23.9         0.0         0.0  u_slice6/u_rmw.s6_valid$_SDFFE_PP0P_/QN -> u_return.band_data[364]$_DFF_P_/D
   FF     func  hold       -5.5      -5.5     +0.0      -114.2      -114.2  axi_araddr[10] -> u_csr.read_addr[10]$_DFF_P_/D
   FF     shift setup     919.1     919.1     +0.0         0.0         0.0  csr_rst_n -> axi_wready
   FF     shift hold       -5.5      -5.5     +0.0      -114.2      -114.2  axi_araddr[10] -> u_csr.read_addr[10]$_DFF_P_/D

Setup differs on paths that leave a slice, and hold does not differ at all
in the dry run. The worst flat path leaves slice 6 through a long top wire.
Both runs agree to within 10 ps at the slice pin. The difference lies in
the wire from there to the first top buffer: in the flat run the slice's
own output buffer (BUFx2) drives the 64 fF net, its last slice wire
included, and the wire and buffer take 33 ps more than behind the view's
output arc:

==========================================  ==========  ==========
u_slice6 to u_return.band_data[378] at SS   Views       Flat
==========================================  ==========  ==========
arrival at the slice pin (ps)               476.4       466.6
slew at the slice pin (ps)                  303.7       280.5
wire and load_slew26430 (ps)                337.7       370.5
slack (ps)                                  -147.1      -170.4
==========================================  ==========  ==========

Some drivers have no parasitics in either run. In the top these are the
outputs of its clock gates, whose nets the estimate leaves out, 17 tie
cells and 38 input ports (216 in all). The flat run adds the 368 tie cells
of the slice copies, 46 in each, which the slice's own extraction also
leaves without wire. The views run has 265: the top's 216, 48 slice
outputs (bits of ``req_qpn`` and ``err_qpn``) whose top nets the estimate
gives no wire, and one that we did not trace.

Not done
--------

* ``top-layer-rc`` has not run, because ``build/top/pnr/5_1_groute.odb`` and
  ``6_final.odb`` do not exist yet. It stops on the missing input.
* ``flat-timing`` on the top's final netlist and SPEF has not run. With
  propagated clocks it has only run on the top without a tree, where the
  estimate has no clock net and the timer warned that 538 loads of the net
  into the slices' clock roots were not joined to their driver. The join of
  a routed top clock net with each slice's clock root is untested.
* The SRAM derate of the slice's constraints (10% each way) is added to the
  flat session by hand, since the top's constraints do not reach the SRAMs.
  We did not check whether the views, which the top's 5% derate also
  reaches, count the slice's own 5% once or twice.
* The port budgets of the flat run count from the mean arrival over every
  register, those of the slices included, while the views run counts the
  top's registers only. With ideal clocks both fall back to the clock
  itself, so the dry run does not show this difference.
* No fix for the layer RC targets was tried.
