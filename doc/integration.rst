Integration notes
=================

The QP context cache ``qpc_cache`` is delivered as one hard block for ASAP7
at 1.0 GHz. It contains eight copies of the hardened slice ``qpc_slice``
(``u_slice0`` to ``u_slice7``) and the top's own logic in a band between
them. The outline is an L, and the CXL.cache agent sits in the notch that
takes the upper-right quarter of the bounding box. The block routes signals
on M1 to M7 and uses M8 and M9 for power only.

What is seen at the ports and registers is specified in *Interface of the QP
context cache*. How the block is built is in *Architecture plan*.

Views
-----

The Makefile builds every view from a clean checkout. The chip needs the
views of ``qpc_cache``. The slice views come along for flat timing.

=========  ==================================================  ==============================
View       ``qpc_cache``                                       ``qpc_slice``
=========  ==================================================  ==============================
GDS        merged, with the eight slices and their SRAMs        slice with its ten SRAMs
LEF        abstract of the L outline with its pins              abstract, placed eight times
Liberty    SS, TT and FF                                       SS, TT and FF
netlist    final Verilog, slices as instances                  final Verilog
SPEF       the kit's one RC corner                             the kit's one RC corner
SDC        ``func`` and ``shift`` modes                        ``func`` and ``shift`` modes
=========  ==================================================  ==============================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each corner's Liberty view is written on its own, from an SDC without
driving cells, to keep one corner's delays out of another corner's view. The SRAMs have a typical timing view only, so every view's
timing through them rests on that view with a 10% derate and is an estimate.

The outline is a bounding box of 582.768 x 675.54 um with a notch of
285.12 x 337.5 um, from (297.648, 338.04) um to the upper-right corner.
It follows the slice outline, 136.728 x 184.41 um at 14 tracker entries
(run 011), and a 108.54 um band (*Architecture plan*, Floorplan). The slice
outline was fixed at RTL freeze (run 014), and the band grew after freeze
to route the wires that cross it (run 112). The agent pins on the notch's
two edges stand 0.096 um inside the outline, because the router treats the
notch as an obstruction.

Clocks
------

====================  =========  ==================================================
Clock                 Period     Source
====================  =========  ==================================================
``clk``               1.0 ns     the chip's core clock
``csr_clk``           2.0 ns     ``clk`` divided by two outside the block
====================  =========  ==================================================

Both clocks enter as ports at the bottom centre of the block. ``csr_clk``
must be made from ``clk`` with its rising edges on rising edges of ``clk``.
The block times every crossing between the two as a synchronous path of one
core period and has no synchronizer on them. An offset between the two at
the block's pins therefore comes out of the 30 ps setup and 8 ps hold
uncertainty that the block is timed with.

Inside, the tree of ``clk`` waits for the slices' own insertion and reaches
the top's registers about 724 ps after the pin at SS (run 108). ``csr_clk``
passes a chain of twelve buffers at its pin so that its registers meet
``clk``'s within a few picoseconds. The chip's clock tree sees two pins of
equal load and balances them to each other; the block's Liberty views carry
the insertion.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` only the AXI4-Lite slave.
Both are active low, may be asserted asynchronously and are released
synchronously inside.

A core reset drops every line, dirty ones too, and forgets every open agent
transaction and every scheduler tag. The agent's cache side and the scheduler
must therefore take the same core reset as the block. Otherwise a fill or a
response for a forgotten transaction can arrive after release. After
``rst_n`` rises the block sweeps its tags for 64 cycles behind a two-stage
synchronizer, and every ready stays low until the sweep ends.

Every ready and valid output drops as soon as its reset pin falls, without
waiting for a clock. A CSR reset alone leaves the cache and its registers
untouched. Both cases are
specified in *Interface of the QP context cache, Clocks and resets*.

Agent
-----

The block is verified against an agent that keeps the rules in *Coherence
and ordering, Agent assumptions*. In short, the host handles one transaction
per line at a time, handles a slice's requests in the order it accepted
them, and delivers a fill and a snoop for one line in the order it granted
them. The writeback channel may refuse for any number of cycles but must
take data eventually. An agent that breaks one of these rules can leave a
line owned twice.

Ports
-----

Every port is registered inside the block. Budgets are input and output
delays counted from the mean clock arrival at the block's port registers,
with a minimum of 0. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving
each input and a 5 fF load on each output.

============================================  =====  ==========================================  =================  ===========
Ports                                         Pins   Side and layers                             Budget             Clock
============================================  =====  ==========================================  =================  ===========
``sch_lkp_*``                                  61     bottom, over slice 1, M7                    400 ps             ``clk``
``sch_upd_*``, ``sch_rsp_*``                  1,061  bottom, over slice 2, M7                    400 ps             ``clk``
``agt_fill_*``, ``agt_wb_*``                  1,046  notch, bottom edge, M5 and M7               350 ps             ``clk``
``agt_req_*``, ``agt_snp_*``, ``agt_srsp_*``  125    notch, left edge from its foot, M4 and M6   350 ps             ``clk``
``axi_*``                                     106    left, across the band, M4 and M6            1.0 ns             ``csr_clk``
``scan_in``, ``scan_out``                     304    left, across the band, M4 and M6            100 ps, shift      ``clk``
``scan_en``                                   1      left, across the band, M4 and M6            100 ps             ``clk``
``rst_n``, ``csr_rst_n``                      2      left, across the band, M4 and M6            asynchronous
``test_mode``                                 1      left, across the band, M4 and M6            static
``clk``, ``csr_clk``                          2      bottom, channel of slices 1 and 2, M5
============================================  =====  ==========================================  =================  ===========

The scheduler pins run lookup, update and return from left to right, bit 0
first, so that the scheduler's own pin order meets them without crossing.
``scan_en`` and ``test_mode`` are held at 0 in functional mode. The scan
ports get only 100 ps from outside, because the eight slices spend about half
the period on their own ``scan_en`` trees. ``scan_en`` changes only between
shift and capture at the 10 ns shift rate, so the functional constraints bound
it by 2 ns rather than by the period, and its hold stays timed. Reset assertion is bounded at
2.0 ns, one ``csr_clk`` period.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its power mesh
is on M8 (horizontal) and M9 (vertical), with straps 1.6 um wide, each net
every 10 um. It expects a bump for each net on a 50 um grid, VDD at
(25 + 50i, 25 + 50j) um and VSS offset by 25 um in both directions, with
16 um pads. The block's drop analysis takes each bump as an ideal source at
the two M9 straps of its net under its pad. ``flow/qpc_cache/bumps.tcl``
(``make top-bumps``) writes these source points from the floorplan: 226 for
VDD and 202 for VSS, from the 113 and 101 pads that lie wholly inside the L.

The static IR-drop limit is 2.5% of the supply, shared as 0.5% inside each
slice and 2.0% in the top from the bumps down. Drop above the bumps, in the
package and bump network, is outside this share and belongs to the chip. We
estimate the block at about 145 mW and 207 mA. The estimate rests on the
SRAM powers that the specification gives and on an assumed logic activity.
The slice's sign-off power analysis puts each tag SRAM at about 3.1 mW
rather than 0.3 mW, so this estimate is low and will be replaced by the
sign-off figures.

Scan
----

The block is full scan with clock gating throughout. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` also hands the resets to the ``rst_n`` and ``csr_rst_n`` pins.

``scan_in`` and ``scan_out`` are 152 bits wide, one chain per bit, each
chain on one clock and at most 600 flops long. Bits ``16s`` to ``16s + 15``
belong to slice ``s`` and bits 128 to 151 to the top.

=====  ======  ===============  ==========================================
Level  Chains  Bits             Flops per chain
=====  ======  ===============  ==========================================
slice  16      16s to 16s + 15  356 or 357, stitched (run 011 layout)
top    24      128 to 151       about 456 (estimate, not stitched yet)
=====  ======  ===============  ==========================================

The kit's scan flop has only an inverting output, so every stage of a chain
inverts, and a chain's polarity follows from its length. The top's chains
will be listed once they are stitched.

Status
------

Nothing is signed off, at either level.

* The slice's whole sign-off (run 011) ended OPEN, with every layout,
  timing and deck check passed and the checks that need a testbench open,
  because the testbench did not build at the time. The testbench has since
  been fixed. What remains open at the slice is the mutant score and the
  static IR drop, 1.08% against 0.5% (*Design review*, R15).
* The top is placed and globally routed only (run 105), with ideal clocks.
  Its global route ends with no overflow. Its placed timing failed only on
  paths from the core reset synchronizer, by 189 ps to the AXI4-Lite
  outputs and by 0.6 ps to ``sch_rsp_valid``. The RTL now gates each
  interface with its own reset register, and the AXI4-Lite outputs with
  ``csr_clk`` registers and the reset pins. No top run with that RTL is recorded yet.
  Clock tree, hold repair, scan, detailed routing and drop analysis have
  not been run at the top.

Every figure in these notes that rests on the SRAMs' typical-only views, on
the slice's abstract or on ideal clocks is an estimate.
