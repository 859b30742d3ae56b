021 Slice with the core grid reaching the rows beside the SRAMs
================================================================

Run 020 missed its static drop by 0.004% at a clock leaf buffer in the row
just below the tag SRAM block. Rows stop 1.08 um off each SRAM, and the
SRAM grids' halo stopped the core grid's M5 straps at the same 1.08 um, so
each strap ended on the outer rail of the row beside the SRAM and left
that rail fed from its ends. The SRAM and tag grids now stop the core
straps 0.81 um off each SRAM, so they cross that rail. Everything else is
run 020's (RTL of review row R33, 8 threads, the router on 8).

=============================  ================  ================
Figure                         run 020           run 021
=============================  ================  ================
placed WNS (ps)                +67.5             +62.6
tree WNS (ps)                  +68.6             +49.1
global route WNS (ps)          +45.8             +52.4
router violations              0                 0
sign-off setup at SS (ps)      +79.6             +78.7
sign-off hold at FF (ps)       +7.5              +8.2
static drop VDD                0.504%            0.345%
static drop VSS                pass              0.364%
wire length (um)               386,760           382,457
=============================  ================  ================

The worst drop is back at the tag SRAMs themselves (2.41 mV on VDD and
2.55 mV on VSS), as in run 019. The first whole sign-off failed only
because the row ``qpc_slice:ir`` had become stale:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 824 s
     fail pending/*: nothing fails under the pending row qpc_slice:ir: remove the row

With the row removed, ``signoff run signoff/qpc_slice.toml -j 14 --record``
gave the verdict below. The deck ran on 54 of the slice's 266 windows. The
project's own checks were not run on this layout.

.. code-block:: text

   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
