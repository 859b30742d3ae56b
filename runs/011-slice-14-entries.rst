011 Slice with 14 tracker entries, floorplan to sign-off
=======================================================

With the tracker set to 14 entries (run 010), the flow rebuilt the slice
from synthesis to the hand-off views in about three minutes, with the
scripts and settings of runs 007 to 009. Synthesis gave 22,097 cells and
5,700 registers, and the outline, still derived from the netlist, came to
a core of 134.568 x 182.25 um (die 136.728 x 184.41 um).

=================================  =========  ========  ==========  ==========  ==========
Figure                             Placement  Tree      Gl. route   Routed      Sign-off
=================================  =========  ========  ==========  ==========  ==========
setup WNS at SS (ps)               +80.0      +21.3     +15.4       +38.6       +50.9
setup TNS (ps)                     0          0         0           0           0
hold WNS at FF (ps)                -8.5       +10.0     +10.2       +9.5        +8.8
register skew at SS (ps)           ideal      28.9      34.5        32.8        32.2
mean insertion at SS (ps)          ideal      240       246         229         228
port registers off the mean (ps)   ideal      20.8      22.9        19.9        18.9
cells                              24,835     27,966    29,504      29,504      29,504
cell area (um2)                    4,016      4,282     4,371       4,371       4,371
utilisation                        53.77%     54.85%    55.22%      55.22%      55.22%
=================================  =========  ========  ==========  ==========  ==========

Global routing overflowed by 1,129 tracks on its first routes and by none
at the end, with 440,613 um of wire. The tightest window asked for 116% of
what detailed routing fills, and 0.8% of the die lay above 100%. Detailed
routing ended with no violation after ten iterations, in 18 s on 8 threads.
Fill placed 343,124 fillers. The tree and the SRAM clock buffers are as in
run 007, with the SRAMs clocked 3 to 21 ps before the mean of the registers
at SS once routed.

.. image:: 011-slice-14-entries-layout.png

.. image:: 011-slice-14-entries-congestion.png

The worst setup path after the tree and at sign-off runs from the input
``wr_entry[2]`` to an address pin of the upper line-buffer half
(``u_merge.g_half[1]``). The SRAMs see the clock early, so paths into them
lose what the paths out of them gain. That is why the slack falls from
+80.0 ps at placement, with ideal clocks, to +21.3 ps after the tree.

The setup figures of the tree and of global routing lie 29.6 and 35.5 ps
below the sign-off figure, within the stage margin of 0 to 50 ps. The
placement figure lies 29.1 ps above it and misses that margin, since
ideal clocks cannot see the early SRAM edge.

Hold repair added 4,189 buffers over the two stages, 1,555 of them at
global routing, where the routed estimates took about 1,560 ends below the
10 ps margin.

Sign-off
--------

The whole sign-off run, with ``--record``, took 26 minutes and ended OPEN:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 293 s
   PASS  clocks       10 of 10 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 1147 s
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qpc_slice (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

===========================================  ============  ============  ============
Figure                                       SS            TT            FF
===========================================  ============  ============  ============
setup WNS, functional (ps)                   +50.9         +230.5        +317.0
hold WNS, functional (ps)                    +9.4          +8.4          +8.8
output setup / output hold (ps)              +243 / +93    +365 / +61    +433 / +42
mean clock insertion (ps)                    228           168           134
port registers off the mean, bar 50 (ps)     18.9          11.3          9.1
===========================================  ============  ============  ============

The clock slew at a register pin is at most 22.7 ps at TT. The worst hold
ends are the reset input (``rst_n`` to ``reset``) at SS, the write stream
input ``wr_qpn[9]`` at TT and a scan link at FF. DRC counted 24,403 stock
markers in 11 rules and nothing else, LVS traced 31,410 nets with no open
or short, and routing found no violation. The six open checks still wait
for a testbench that builds, as in run 009.
