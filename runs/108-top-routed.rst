108 Top routed clean, GDS and the first whole sign-off run
==========================================================

Run 108 repeated run 107 with the agent pins set 0.096 um back from the
notch, on the RTL of commit 92dd517 and the slice views of run 012, with the
flow of commit 29a562d (placement density 0.45, and ``scan_en`` still timed
at 1.0 GHz with no outside share). Detailed routing on 8 threads took 37
minutes and ended with no violation. Fill, the final database, the GDS with
the slices' GDS merged, and the hand-off views followed. The stage that
reads the routed database was run by hand with the route stage as its
input, since the repair round was added later (commit cc9aad0).

=====================================  ==========  ==========  ==========  ==========
Stage                                  placed      tree        gl. route   final
=====================================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)                   -75.7       -218.7      -294.8      -153.0
setup TNS at SS (ps)                   -1,038      -11,992     -21,295     -5,171
hold WNS at FF (ps)                    --          +10.0       +10.0       +2.9
=====================================  ==========  ==========  ==========  ==========

The final figures use the constraints of commit 9ded478, which leave setup
from ``scan_en`` untimed. The worst paths before that were ``scan_en`` into
slices 2 and 3 (-193.1 ps after routing). Now they all run from the band to
the inputs of the far slices 6 and 7, up the 12 um gap between the columns
where no row can hold a repeater:

.. code-block:: text

   u_slice7/wr_entry[3] (qpc_slice)     1013.35 1166.30 -152.95 (VIOLATED)
   u_slice6/wr_fill (qpc_slice)         1048.16 1194.15 -145.99 (VIOLATED)
   u_slice6/srsp_ready (qpc_slice)      1130.80 1254.53 -123.72 (VIOLATED)
   u_slice6/lkp_qpn[7] (qpc_slice)       995.92 1099.49 -103.58 (VIOLATED)

The routed top holds 72,314 cells (41,709 of them buffers, about 14,000 for
hold at the input ports) and 9,654 um2 of cell area. The clock tree reaches
the top's registers at a mean of 724 ps at SS with 16.8 ps of skew, and the
slices' clock pins 241 to 252 ps earlier, which their own trees take up.

Own checks
----------

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         13.5% (9,751 of 72,314 cells)               pass
scan shift, every chain            152 chains of 88 to 473 flops, 1,966        pass
                                   cycles a clock, the slices read in
layer RC, per layer                +7.6% (M7) to +45.2% (M3), -31.7% (M5);     fail
                                   +3.5% in total
layer RC, nets over 20 um          67.6% within 15% (target 90%)               fail
flat timing, SS setup              -153.7 ps flat, -152.9 ps with the views    see below
flat timing, SS hold               -28.7 ps flat, +1.2 ps with the views       see below
flat timing, FF hold               -16.1 ps flat, -1.5 ps with the views       see below
=================================  ==========================================  ======

Flat timing reads the slices' routed netlists and SPEF under the top. Its
worst setup path agrees with the views within 1 ps, but its hold at the
input ports is 30 ps worse at SS and 15 ps at FF. The port budgets count
from the mean arrival at the registers, and in the flat run that mean
takes in the slices' 5,700 registers each, so the reference moves. Its
total setup slack (-226,657 ps against -5,171 ps) also counts paths inside
the slices against that moved reference. The layer figures show the router
moving vertical wire from M3 to M5, as in the slice (run 013).

Sign-off
--------

See the record of the whole sign-off run below, made with ``signoff run
signoff/qpc_cache.toml -j 8 --record`` on this layout.
