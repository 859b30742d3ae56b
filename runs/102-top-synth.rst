102 Top synthesis with the slices as black boxes
================================================

The top was synthesized at SS with LVT and SLVT cells, registers kept by
name, and ``qpc_slice`` as a black box (``make top-synth``, 4 threads,
20 s).

==============================  ============
Figure                          Value
==============================  ============
cells                           24,629
registers                       8,849
area (um2)                      4,204.0
SLVT share                      2.3%
worst slack, estimate (ps)      -209.3
==============================  ============

The plan expected 17,000 to 20,000 cells. The extra cells are mostly the
inverters on the QN outputs of the registers (4,471 ``INVx1``), which the
register count (8,849) brings with it. The lookup queues hold 2,447 of the
registers, the fill and snoop queues 2,397, the writeback side 1,488, the
CSRs 1,421 and the return stream 1,062.

The first attempt stopped at once, because the shared cell list bars the
kit's only flop with a clear, which the two reset synchronizers need::

   ERROR: [MAP-004] rtl/sync_bit.sv:6: register u_core_reset_sync.u_sync.q:
   the libraries have no flip-flop with clear that may be used

The top's synthesis script therefore frees ``DFFASRHQNx1`` and keeps the
rest of the list. It is the top's own script because the shared one has
no black boxes either.

The one path that misses is the release of the AXI4-Lite port: the
core-domain synchronizer gates ``axi_*ready`` and ``axi_*valid`` (on
``csr_clk``, 1.0 ns budget), and a ``clk`` edge between two ``csr_clk``
edges leaves no time at all::

   Endpoint axi_awready, slack -209.3303
   Startpoint u_core_reset_sync.u_sync.q$_DFF_PN0_/CLK, rising edge of clk
      53.2369    53.2369 ^  u_core_reset_sync.u_sync.q$_DFF_PN0_/CLK -> QN (DFFASRHQNx1_ASAP7_75t_SL)
      47.7287   100.9656 ^  _29534_/B2 -> Y (OA222x2_ASAP7_75t_SL)
      43.3385   144.3041 ^  _29553_/A -> Y (BUFx2_ASAP7_75t_L)
      35.0262   179.3303 v  _29557_/A -> Y (NOR3x1_ASAP7_75t_SL) axi_awready

This needs an RTL change and is reported with the other RTL paths.

With 8,849 registers and chains of at most 600 flops, the top needs 15
scan chains, and the interface gives it 12. Scan is not yet inserted at
the top.
