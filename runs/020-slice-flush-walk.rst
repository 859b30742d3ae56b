020 Slice with the mended flush walk
====================================

The slice on the RTL of review row R33, where a flush rewind moves the walk
back only to an earlier line, on the flow of run 019 (8 threads, the router
on 8). Synthesis gives 22,588 cells and 5,789 registers (22,656 and 5,789
in run 019), so the fix adds no register.

=============================  ================  ================
Figure                         run 019           run 020
=============================  ================  ================
placed WNS (ps)                +64.1             +67.5
tree WNS (ps)                  +43.2             +68.6
global route WNS (ps)          +19.0             +45.8
router violations              0                 0
sign-off setup at SS (ps)      +55.4             +79.6
sign-off hold at FF (ps)       +8.6              +7.5
static drop VDD / VSS          0.345% / 0.364%   0.504% / pass
wire length (um)               371,800           386,760
=============================  ================  ================

``signoff run signoff/qpc_slice.toml -j 6 --record`` ends ``SIGNOFF FAIL``
on one item; the other 27 checks pass, the bench with flush_evict_stall in
its csr run among them, and the deck found nothing on its 54 windows:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1353 s
     fail drop/VDD: 0.50357 % (at most 0.5), 3.53 mV at clkbuf_leaf_9_clk (84.51, 100.17)

The worst cell is a ``BUFx8`` leaf of the clock tree at the lower right
corner of the tag SRAM block (x 53.7 to 83.0 um, y 101.5 to 116.2 um),
inside the 2.16 um halo where the core grid's M5 straps stop. Its M1 and M2
rails reach the next M5 strap 2.5 um to the right. The placement moved
with the new logic, as the wire length shows, and put that leaf there; in
run 019 the worst cell was a tag SRAM at 0.345%. The cause was not studied
further, and the row ``qpc_slice:ir`` holds it open. The same RTL laid out
with the router on 4 threads gave the same drop at the same buffer.

The project's own checks (stage margins, clock check, layer RC) were not run
on this layout.
