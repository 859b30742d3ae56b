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

The hand-off views of this layout were written from the final database:
the DEF, netlist, SPEF and SDC, and the abstract, whose LEF and three
Liberty views (SS, TT, FF) each came from a session of their own with the
constraints stripped of their driving cells. The stage that writes them was
run by hand on this layout, as was the final stage.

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

``signoff run signoff/qpc_cache.toml -j 8 --record`` ran on this layout
with the constraints and bench of commit 79ca89d. Its results, check by
check:

=============  ========  ==================================================================
Check          Verdict   What it found
=============  ========  ==================================================================
lock, size,    pass
structure,
equiv, rtl,
bench,
coverage,
gatesim,
mutants,
placement,
power, grid,
parasitics,
corners, sdc,
exceptions,
clocks, macros
design         fail      16 bench runs, at most 12 allowed
crossings      fail      rst_n reaches seven clock-gate enables (and 29 registers)
electrical     fail      276 pins over the slew limit at SS, worst 879 ps at rebuffer8488/A
slack          fail      setup at SS -166.8 ps, 360 of 27,296 endpoints, all into slices 6, 7
constrained    fail      scan_en cut in every mode; its paths to csr_clk gates unbounded
lvs            fail      the four MX slices out of place in the GDS (see below)
ir             fail      2.856% on VDD and 3.489% on VSS, at most 2%
drc, routing,  not       the DRC deck's windows had not finished when the session ended,
levels,        finished  and the run was stopped
goals, record
=============  ========  ==================================================================

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2667 s
     fail setup/func/SS: -0.16683 ns (at least 0), u_agent_in.g_column[1].entry[3]$_DFF_P_/QN
     to u_slice7/wr_entry[3]; 360 of 27296 endpoints miss, by 11.18 ns in all
   FAIL  lvs          1 of 3 items passed, 5859 s
     fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (qpc_slice)
     is not at its place in the GDS ... only the GDS has a qpc_slice at 0.000 263.250 um
   PASS  power        4 of 4 items passed, 4869 s
     note: each qpc_slice counts with the 45.27 mW of its own run

Hold met in every mode at every corner, and the clocks check (skew and
port registers about the mean) passed. The fixes that followed:

* The GDS merge read the DEF before the slices' GDS gave their cell an
  extent, so the slices placed MX were mirrored about their placement point
  and stood 184.41 um low. The merge now sets each block within its
  outline (commit 8363ec3). ``signoff --only drc,lvs`` on the corrected GDS
  passed LVS (7 of 7 items, the slices traced to their pins); its DRC had
  not finished either when the session ended.
* The drop is worst inside the bottom slices 0 and 3 at mid height (20 mV
  on VDD, 24.4 mV on VSS). The top joins each slice's M6 straps to the M8
  mesh through M7 straps 20 um apart, kept sparse for the wires that cross
  the slices on M7. Denser straps over the slices that no M7 wire crosses
  are the first thing to try.
* ``scan_en`` is now bounded by a 2 ns maximum delay rather than cut
  (commit 0b62068), and the early run on the top passes again.
* The bench now has twelve runs, and the frozen RTL keeps the raw resets
  off internal logic. Neither has been laid out yet.
* The far pair's setup and slew misses remain, with the register stage
  named in the open items as the expected fix.
