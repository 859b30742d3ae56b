Integration notes
=================

The QP context cache ``qpc_cache`` is delivered as one hard block for ASAP7
at 1.0 GHz. It holds eight placements of the hardened slice ``qpc_slice``
(``u_slice0`` to ``u_slice7``) and the top's own logic, the hub, in a band
between them and in an area under the agent's notch. The outline is an L,
and the CXL.cache agent sits in the notch, which takes the upper-right
quarter of the bounding box.

What is seen at the ports and registers is specified in *Interface of the QP
context cache*, and how the block is built in *Architecture plan*. These
notes give what the chip needs to place, connect, time, power and test the
block. Every figure names the run that made it, and the runs are described
in *Runs*.

Outline and slices
------------------

The die is 582.768 x 675.54 um. The notch takes the box from the corner at
(297.648, 338.04) um to the upper-right corner, 285.12 x 337.5 um, so the L
covers 297,444 um2. Each slice is 136.728 x 184.41 um (run 014), and the
band between the bottom row and the upper block is 108.54 um high (review
row R31, run 112). Sizes are derived in *Architecture plan, Floorplan*.

============================  ==================================  ================  ===========
Object                        x (um)                              y (um)            Orientation
============================  ==================================  ================  ===========
``u_slice0`` to ``u_slice3``  0, 148.608, 297.216, 445.824        2.16              R0
band                          0 to 582.768                        186.57 to 295.11
``u_slice4``, ``u_slice5``    0, 148.608                          295.11            MX
``u_slice6``, ``u_slice7``    0, 148.608                          491.13            MX
hub area under the notch      287.496 to 582.768                  295.11 to 338.04
notch                         297.648 to 582.768                  338.04 to 675.54
============================  ==================================  ================  ===========

The bottom row has its pins up, toward the band. The near pair (4 and 5)
and the far pair (6 and 7) are mirrored so that their pins face down. The
channels between columns are 11.88 um wide and the channel between the near
and far pairs 11.61 um. The margin of 12.31 um between slices 5 and 7 and
the notch's left edge holds no cells.

Standard cells stand only in the band, in the hub area and in the channel
between the near and far pairs, which keeps its rows for the clock tree and
the repeaters at the far slices' pins. The hub rows stop one row pair below
the notch.

Below the notch's corner the hub rows start at the notch's left edge,
297.648 um, rather than 2.16 um off slice 5, so that no cell of any kind
stands between slice 5 and the notch from the band's top to the notch
(287.496 to 297.648 um across, 295.11 to 338.04 um up). The agent's request
and snoop wires come down the margin from the notch's left edge, and so do
the far slices' lines that the global route takes round slice 5. In run 116,
with rows there, the placer put 1,548 cells on them, and the router left
1,380 violations in that corner. The top's floorplan check holds the corner
free of rows and cells.

Pins
----

Every signal pin is a 0.2 um stub on a routing track, at least 1 um from any
supply strap. Pins of one group are spread evenly over their stretch of
edge, with the layers taken in turn. Within a group the ports are in
alphabetical order and each bus runs from bit 0 up, left to right on a
horizontal edge and bottom to top on a vertical one.

==========================================  =====  =============================  ======  ======================================
Ports                                       Pins   Edge and stretch (um)          Layers  Order
==========================================  =====  =============================  ======  ======================================
``sch_lkp_*``                               61     bottom, x 150.608 to 283.336   M7      arg, op, qpn, ready, tag, valid
``sch_rsp_*``, then ``sch_upd_*``           1,061  bottom, x 299.216 to 431.944   M7      rsp data, status, tag, valid, then
                                                                                          upd data, qpn, ready, valid
``clk``, ``csr_clk``                        2      bottom, x 290.276 to 292.276   M5      ``clk`` first
``agt_fill_*``                              523    notch bottom, x 299.648 to     M5, M7  data, id, ready, status, valid
                                                   439.208
``agt_wb_*``                                523    notch bottom, x 441.208 to     M5, M7  data, id, ready, snp, valid
                                                   580.768
``agt_req_*``, ``agt_snp_*``,               125    notch left, y 340.04 up,       M4, M6  req, snp, srsp, each in port order
``agt_srsp_*``                                     0.192 um apart
``scan_in``, ``scan_out``, ``scan_en``,     414    left, y 188.57 to 293.11       M4, M6  scan_in, scan_out, scan_en,
``test_mode``, ``rst_n``, ``csr_rst_n``,                                                  test_mode, rst_n, csr_rst_n, then
``axi_*``                                                                                 ``axi_*``
==========================================  =====  =============================  ======  ======================================

The scheduler's pins stand over slices 1 and 2, on M7, the one layer that
crosses a slice. Lookups, returns and updates therefore run from left to
right, so that the scheduler's own pin order meets them without crossing.
The agent's data pins stand on the notch's bottom edge straight above the
hub's agent logic, and its request and snoop pins on the notch's left edge
from its foot up. Pins on the notch stand 0.096 um inside the outline,
because the router treats the notch as an obstruction and a pin on its edge
broke the end-of-line spacing there (run 107). The CSR, reset and test pins
cover the band's height on the left edge, where the band's left end holds
their logic. The pin positions are set in the floorplan from the slice's
LEF, so they follow the outline.

Clocks
------

============  ========================  =====================================================
Clock         Period                    Source
============  ========================  =====================================================
``clk``       1.0 ns (10 ns in shift)   the chip's core clock
``csr_clk``   2.0 ns (10 ns in shift)   ``clk`` divided by two outside the block
============  ========================  =====================================================

``csr_clk`` must be made from ``clk`` with its rising edges on rising edges
of ``clk``. The two are timed as related clocks, and every crossing between
them is a synchronous path of one core period with no synchronizer. An
offset between the two at the block's pins must therefore fit inside the
30 ps of setup and 8 ps of hold uncertainty that the block is timed with.

The tree of ``clk`` drives the slices' clock pins early by their own
insertion, which their timing views carry, and reaches the top's registers
at a mean of 740.6 ps at SS and 441.1 ps at FF after the pin (run 120). The
slices' pins see the clock 203 to 280 ps before that mean at SS. ``csr_clk``
has about ninety registers, so a chain of ``BUFx4`` at its pin delays it
until its registers meet the mean of ``clk`` (16 buffers in run 120). The
chip's tree sees two pins and must balance them to each other. The block's
Liberty views carry the insertion.

The routed skew among the top's registers was 101.8 ps at SS in run 120,
against the project's own bar of 40 ps (``signoff/pending``, row
``top_clock_tree``). A trunk along the band with useful skew for the far pair
(run 121) was not taken, because the registers on port paths must stay at
the mean arrival (review row R43, run 122).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer inside. Assertion is bounded at 2.0 ns, one period of
``csr_clk``, and has no hold check. Each pin must stay low across at least
two rising edges of its domain's clock (``clk`` for ``rst_n``, ``csr_clk``
for ``csr_rst_n``).

``rst_n`` resets the core domain: the slices, the hub and the CSR registers.
It drops every line, dirty ones too, and forgets every open agent
transaction and every scheduler tag. The agent's cache side and the
scheduler must therefore take the same core reset as the block, or a fill or
a response for a forgotten transaction can arrive after release. After
release each slice sweeps its tags for 64 cycles, and every ready and valid
stays low until the sweep ends. ``STATUS.ready`` then reads 1.

``csr_rst_n`` resets only the AXI4-Lite slave. It aborts a transfer in
progress without a response and leaves the registers, the counters, the
error log and the cache untouched. The slave's synchronizer is cleared by
either pin, so ``rst_n`` idles the slave as well, and the slave leaves reset
once both pins are high.

Every ready and valid output drops as soon as its reset pin falls, without
a clock, because each port copy is gated by the raw pin. Both cases are
specified in *Interface of the QP context cache, Clocks and resets*.

Agent
-----

The block is verified against an agent that keeps the rules in *Coherence
and ordering, Agent assumptions*. The host handles one transaction per line
at a time and a slice's requests in the order it accepted them, the agent
delivers a fill and a snoop for one line in the order the host granted
them, and the writeback channel may refuse for any number of cycles but
must take data eventually. An agent that breaks one of these rules can
leave a line owned twice.

Port budgets
------------

Every port path starts or ends at a register inside the block, and the
port copies of readies and valids pass one gate with the reset pin.
Budgets are input and output delays counted from the mean clock arrival at
the block's registers, with a minimum of 0, a ``BUFx4_ASAP7_75t_L`` driving
each input and 5 fF on each output. The shift mode keeps the same budgets.

==============================  ======================  ===========  ================================================
Ports                           Budget                  Clock        Run 115 at SS, setup and hold slack
==============================  ======================  ===========  ================================================
``sch_*`` inputs                400 ps                  ``clk``      +102.1 ps, -6.8 ps (``sch_upd_qpn[11]``)
``sch_*`` outputs               400 ps                  ``clk``      +143.1 ps, +126.0 ps
``agt_*`` inputs                350 ps                  ``clk``      +5.0 ps (``agt_srsp_ready``), +22.8 ps
``agt_*`` outputs               350 ps                  ``clk``      +143.4 ps, +156.6 ps
``axi_*`` inputs                1.0 ns                  ``csr_clk``  +479.0 ps, +21.9 ps
``axi_*`` outputs               1.0 ns                  ``csr_clk``  +734.3 ps, +88.5 ps
``scan_in``, ``scan_out``       100 ps                  ``clk``      +144.6 ps, +30.8 ps (inputs)
``scan_en``                     100 ps, and 2.0 ns max  ``clk``      +229.2 ps on the 2.0 ns bound
``test_mode``                   2.0 ns max, static
``rst_n``, ``csr_rst_n``        2.0 ns max              --           asynchronous
==============================  ======================  ===========  ================================================

``scan_en`` and ``test_mode`` are held at 0 in functional mode. ``scan_en``
changes only between shift and capture at the 10 ns shift rate, so the
functional constraints bound it by 2.0 ns rather than by the period, and its
hold stays timed. The scan ports get only 100 ps from outside, because they
run straight into the chains.

The latest whole sign-off of the top is run 120, which fails setup at SS
by 153.6 ps on 76 of 43,435 endpoints. The worst paths run from the hub
into the far slices' inputs. Hold misses at FF by up to 18.7 ps on 22
paths from ``scan_en`` into the far repeater's scan enables. The flow
picked the budget's reference register before reading its parasitics, and
on extracted wires its register was clocked 24 ps after sign-off's, so its
hold repair missed these paths. The flow after the release reads the
parasitics first, and hold then passes at every corner (runs 123 and 124). The group
figures in the table come from timing the final netlist and the flow's
extraction of run 115 again at SS, and were not measured again on run
120. In run 115 every port group met its setup budget, the scheduler's
outputs among them (198.2 ps short in run 113), and the agent inputs met
setup with only 5.0 ps to spare.

The scheduler's inputs cross slice 2 on about 188 um of M7, where the block
can place no buffer, so the assumed ``BUFx4`` drives the whole crossing. In
run 115 ten input buffers of ``sch_upd_data`` see more than the 0.32 ns slew
limit at SS, worst 0.467 ns on bit 203. The chip should drive these pins
harder than the budget assumes, or give them a slew budget.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS,
0.77 V at FF). Its mesh is on M8 (horizontal) and M9 (vertical), with
straps 1.6 um wide, each net every 10 um, VDD on multiples of 10 um and VSS
halfway between. The block expects one bump for each net on a 50 um grid,
VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, each with
a 16 um pad. Pads that would leave the L are dropped, which gives 113 VDD
and 101 VSS bumps. Each pad covers two M9 straps of its net, and the drop
analysis takes each as an ideal source, 226 points for VDD and 202 for VSS.
``make top-bumps`` writes these points from the floorplan.

The static drop limit of 2.5% of the supply is shared as 0.5% inside each
slice and 2.0% in the top from the bumps down. Drop in the package and in
the bumps themselves belongs to the chip.

=====  =====  ==============================================  ===
Level  Share  Result                                          Run
=====  =====  ==============================================  ===
slice  0.5%   0.345% on VDD, 0.364% on VSS (pass)             024
top    2.0%   2.99% on VDD (20.9 mV), 4.16% on VSS (29.1 mV)  120
=====  =====  ==============================================  ===

The sign-off power of run 120 is 390.4 mW (run 115: 389.7 mW, 363.4 mW of it
in the slices), so each net carries about 558 mA. The top's drop is worst at the scheduler's
output buffers at the band's lower edge over slice 2, and VSS has fewer bumps
where the current is (*Architecture plan, Top grid sizing*).

Layers
------

=========  ===============================================================
Layer      Use over the block
=========  ===============================================================
M1, M2     rails under every row, M2 signals
M2 to M6   the slices' own routing, with their M6 supply straps
M2 to M7   the top's signals, and its clocks on M4 to M7
M5         the top's core straps in the band and the hub area
M7         straps over each slice, joining its M6 straps to the mesh
M8, M9     the supply mesh
=========  ===============================================================

The top crosses a slice only on M7. The block leaves no layer free over the
L, so the chip routes no signal over it and reaches its supply through the
bumps alone. The notch is the chip's, on every layer.

Scan
----

The block is full scan with clock gating throughout. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` also hands the resets to the ``rst_n`` and ``csr_rst_n`` pins,
past the synchronizers, whose flops stay out of the chains.

``scan_in`` and ``scan_out`` are 152 bits wide, one chain per bit. Bits
``16s`` to ``16s + 15`` belong to slice ``s`` and pass straight through the
top. Bits 128 to 151 are the top's own. A chain holds one clock and at most
600 flops.

=====  ================  ===========  ===============  ===
Level  Bits              Clock        Flops per chain  Run
=====  ================  ===========  ===============  ===
slice  16s to 16s + 15   ``clk``      361 or 362       021
top    128 to 150        ``clk``      544 or 545       115
top    151               ``csr_clk``  88               115
=====  ================  ===========  ===============  ===

The chains are stitched by location after the first global placement, and
the flow writes each chain's flops in order (``scan_chains.txt`` among the
placement reports). The kit's scan flop has only an inverting output, so
every stage inverts, and a chain of odd length gives its input back
inverted. ``make scan-shift-slice`` and ``make scan-shift-top`` shift a
flush and a pattern through every chain of a routed netlist. They passed on
the top of run 113 (152 chains of 88 to 545 flops) and were not run on run
115.

Views
-----

``make views`` builds the hand-off views of both levels from their routed
databases, under ``build/top/`` and ``build/slice/``. Those of the release
build come from runs 024 (slice) and 120 (top). The chip needs those
of ``qpc_cache``, and the slice's come along for flat timing. None of them
is kept in the repository.

=======  ================================================  ==================================================
View     ``qpc_cache``                                     How it is made
=======  ================================================  ==================================================
GDS      ``final/qpc_cache.gds``                           the routed top with the eight slices merged in
                                                           their outlines (SRAMs have no layout)
LEF      ``abstract/qpc_cache.lef``                        abstract of the L with its pins and supply
                                                           straps; each layer's obstruction is cut to the L,
                                                           so the notch and the pad layer stay free
Liberty  ``abstract/qpc_cache_SS.lib``, ``_TT``, ``_FF``   one corner a session, from the constraints
                                                           without driving cells, with the routed tree
netlist  ``final/qpc_cache.v``                             final Verilog, slices as instances
SPEF     ``final/qpc_cache_SS.spef``, ``_TT``, ``_FF``     the flow's extraction; the kit has one set of
                                                           extraction rules, so the three files are equal
SDC      ``final/qpc_cache_func.sdc``, ``_shift.sdc``      the mode's constraints with the reference pins
                                                           resolved to the final netlist's pins, read back
                                                           in a fresh timer session and checked against
                                                           the source's paths at every corner
=======  ================================================  ==================================================

The slice's views have the same names with ``qpc_slice``. The corners are
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The SDC
sources no file, but names pins of the final netlist as the port budgets'
reference, so an ECO that renames those cells must write it again. It
leaves the clocks ideal, as the source constraints do, and the chip
propagates them.

The SRAMs have a typical timing and power view only. The flow uses it at
every corner with a derate of 10% on the SRAM cells (0.90 early, 1.10
late), on top of the 5% on every cell and net. Every timing and power figure
through an SRAM, the slice's views and the top's among them, is therefore an
estimate.

Status
------

The slice is signed off. ``signoff run signoff/qpc_slice.toml`` on run 024,
the slice of the release build, gave ``SIGNOFF PASS``, with setup +78.7 ps
at SS, hold +8.2 ps at FF and a static drop of 0.364%.

The top is not signed off. Its release build (run 120, commit e91b9ba)
ended ``SIGNOFF OPEN`` with 25 checks passed and slack, electrical and
ir open. The open items stand in ``signoff/pending``:

========================  ======================================================================
Row                       Figure
========================  ======================================================================
``qpc_cache:slack``       setup -153.6 ps at SS (76 endpoints), hold -18.7 ps at FF on 22
                          ``scan_en`` paths into the far repeater's scan enables (run 120)
``qpc_cache:electrical``  277 pins over the slew limit at SS, worst 0.739 ns (run 120)
``qpc_cache:ir``          2.99% on VDD and 4.16% on VSS against 2.0% (run 120)
``layer_rc_correlation``  72.1% (slice, run 024) and 68.8% (top, run 120) of long nets within 15%,
                          against 90%
``top_stage_margin``      placement 173.5 ps and the tree 39.4 ps above, global route 59.8 ps
                          below the sign-off figure (run 120)
``top_clock_tree``        routed skew 101.8 ps at SS against 40 ps (run 120)
========================  ======================================================================
