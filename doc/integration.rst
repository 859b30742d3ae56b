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

The outline by the plan is a 609.6 x 621.0 um bounding box with a
304.8 x 310.5 um notch. It is fixed at RTL freeze, and these figures are
estimates until then.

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

A CSR reset alone leaves the cache and its registers untouched. Both cases are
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

============================================  =====  ===================================  ============  ===========
Ports                                         Pins   Side                                 Budget        Clock
============================================  =====  ===================================  ============  ===========
``sch_lkp_*``, ``sch_upd_*``, ``sch_rsp_*``   1,122  bottom, under slices 1 and 2, on M7  400 ps        ``clk``
``agt_fill_*``, ``agt_wb_*``                  1,046  notch, bottom edge                   350 ps        ``clk``
``agt_req_*``, ``agt_snp_*``, ``agt_srsp_*``  125    notch, low end of the left edge      350 ps        ``clk``
``axi_*``                                     106    left, at the band                    1.0 ns        ``csr_clk``
``scan_in``, ``scan_out``                     216    left, at the band                    shift only
``rst_n``, ``csr_rst_n``                      2      left, at the band                    asynchronous
``scan_en``, ``test_mode``                    2      left, at the band                    static
``clk``, ``csr_clk``                          2      bottom centre
============================================  =====  ===================================  ============  ===========

The scheduler pins run lookup, update and return from left to right, bit 0
first, so that the scheduler's own pin order meets them without crossing.
``scan_en`` and ``test_mode`` are held at 0 in functional mode.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its power mesh
is on M8 (horizontal straps) and M9 (vertical straps, 1.6 um wide and 5 um
apart for each rail). It expects a bump for each rail on a 50 um grid, the
two rails offset by 25 um, with 16 um pads. The block's drop analysis takes
each bump as the M9 straps of its rail under its pad and treats the bump as
an ideal source.

The static IR-drop limit is 2.5% of the supply, shared as 0.5% inside each
slice and 2.0% in the top from the bumps down. Drop above the bumps, in the
package and bump network, is outside this share and belongs to the chip. We
estimate the block at about 145 mW and 207 mA. The estimate rests on the
SRAM powers that the specification gives and on an assumed logic activity,
until the workload run gives the real one.

Scan
----

The block is full scan with clock gating throughout. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` also hands the resets to the ``rst_n`` and ``csr_rst_n`` pins.

There are 108 chains of at most 600 flops, each on one clock. Bits ``12s`` to
``12s + 11`` of ``scan_in`` and ``scan_out`` belong to slice ``s``, and bits
96 to 107 to the top. The kit's scan flop has only an inverting output, so a
chain may invert. Each chain's length and polarity will be listed once the
chains are stitched. By the plan's estimate the top needs about 15 chains
rather than 12, so the top's share of the scan ports may still change
(*Architecture plan*, Scan).

Status
------

Nothing is signed off yet, at either level. Every figure in these notes is a
plan figure or an estimate.
