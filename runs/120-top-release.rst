120 Top of the release build
============================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a
clean clone of commit e91b9ba built both levels from an empty build
folder. The slice (run 024) repeats runs 022 and 023 exactly and passes
its sign-off. The top has run 118's flow but for the repair stage on
extracted wires, which now mends slew and capacitance first with the delay
cells barred and hold second with them freed (run 119 explains why the
global-route stage keeps its order). Up to global routing the run matches
run 117 exactly.

==============================  ==============  ==============  ==============
Stage                           run 117         run 118         run 120
==============================  ==============  ==============  ==============
router violations               433             470             442
after the repair round          0               0               0
nets rerouted in that round     7,266           7,309           7,458
routed, extracted WNS (ps)      -138.5          -160.1          -117.2
after the repair stage          -131.3          -178.8          -146.3
final hold (ps)                 +5.7            +5.0            +5.3
final TNS (ps)                  -2,706          -3,673          -2,806
cells without taps and fill     75,441          77,240          77,339
==============================  ==============  ==============  ==============

The detailed route spent 35 of its 40 minutes at about 31,000 violations,
almost all of them M7 shorts over slice 4, and the router's last pass at
its time limit brought them to 442. One repair round cleared them.

The repair stage's first call ran 21 rounds on slew and capacitance and
took the pins at or over their limits from 3,260 to 903, while setup went
from -117.2 to -146.3 ps, since the stage lets setup move. The second
call mended hold (+1.3 to +5.3 ps). The final netlist holds 429 delay
cells named as slew buffers (1,443 in run 118), 447 as timing repeaters
and 474 as port buffers; the remaining slew ones come from stages before
the repair stage.

Sign-off
--------

The top's sign-off run took 145 minutes at 12 jobs, on this layout and
run 024's slice report. Its lines, shortened:

.. code-block:: text

   OPEN  slack        37 of 42 items passed
     fail setup/func/SS: -0.15364 ns, u_agent_in.g_queue[6].pin_valid$_DFF_P_/QN
          to u_slice6/snp_valid; 76 of 43435 endpoints miss, by 3.052 ns in all
     fail hold/func/SS: -0.001412 ns, scan_en to u_agent_in.g_far[6].data[398]$_DFF_P_/SE
     fail hold/func/TT: -0.016277 ns, same endpoint; 12 of 43427 endpoints miss
     fail hold/func/FF: -0.018673 ns, same endpoint; 22 of 43427 endpoints miss
     fail hold/shift/FF: -0.00036 ns, scan_in[4] to u_slice0/scan_in[4]
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 277 pins over; worst load_slew33598/A 0.7393 ns (at most 0.32)
     fail slew/func/TT: 217 pins over; fail slew/func/FF: 185 pins over
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 2.9887 % (at most 2), 20.9 mV at output25798 (320.76, 190.35)
     fail drop/VSS: 4.1619 % (at most 2), 29.1 mV at output25742 (316.332, 190.08)
   PASS  size structure design equiv bench rtl coverage crossings gatesim mutants
         lvs placement parasitics corners drc power exceptions clocks
         constrained sdc grid macros routing levels goals
   SIGNOFF OPEN qpc_cache (not signed off): 25 passed; open: ir, slack, electrical

DRC ran on 803 of the die's 4,012 windows. The crossings check passes at
the top for the first time, on the RTL of review row R32. The mutants
check's survivors (26 of 30 and 19 of 20 caught) all have readings in
*Design review*.

=================================  ================  ================  ================
Figure                             run 115           run 118 (*)       run 120
=================================  ================  ================  ================
setup at SS (ps), endpoints        -129.0, 49        -181.9, 96        -153.6, 76
hold at FF (ps)                    -3.0              met               -18.7 (22 paths)
pins over the slew limit at SS     259               355               277
static drop VDD / VSS              2.81% / 4.08%     3.01% / 4.22%     2.99% / 4.16%
crossings                          fail              fail (stale row)  pass
=================================  ================  ================  ================

(*) Run 118's sign-off was cut off before it finished.

The hold misses are new. Each runs from ``scan_en`` through a hold buffer
into a scan enable of the far repeater's data registers. The budget of
``scan_en`` counts from a reference register, ``u_agent_in.g_column[0]
.data[411]``, whose clock arrives at 421.1 ps at FF, while the far
repeater's registers see it at 514.5 ps. The flow's own hold repair saw
+5.3 ps on the same netlist, so the flow and sign-off differ on these
paths; the cause was not traced in this run.

The project's own checks on this layout: scan shift through all 152
chains passes, flat timing passes (SS setup -147.1 ps flat against -146.3
ps with the slice views on the flow's extraction, and no common endpoint
apart by more than 3.3 ps against a bound of 15 ps), and the reset check passes. The top's layer
RC correlation fails (+15.5% in total, -7.6% to +71.6% per layer, 68.8%
of long nets within 15%). The top's own checks fail
on the stage margins and the clock check:

.. code-block:: text

   PASS slvt_share: 13.7% SLVT (10625 of 77339 cells)
   FAIL stage_margin_place: +19.8 ps after 3_place, -173.5 ps below the sign-off figure of -153.6 ps
   FAIL stage_margin_cts: -114.3 ps after 4_cts, -39.4 ps below the sign-off figure of -153.6 ps
   FAIL stage_margin_groute: -213.4 ps after 5_1_groute, +59.8 ps below the sign-off figure of -153.6 ps
   FAIL clock_skew 6_final SS: 101.8 ps over 12609 registers (at most 40)
   FAIL clock_port_offset 6_final SS: 54.2 ps from the mean over 12609 port registers (at most 30)
   PASS clock_insertion SS: mean 740.6 ps after 6_final against 747.2 ps at sign-off, -6.6 ps (within 10)

The sign-off command's synthesis gave 35,356 cells, its power is 390.4 mW,
and the release build as a whole took 4 hours 12 minutes.


Worst path
----------

.. code-block:: text

    782.2    ^ u_agent_in.g_far[6].fill$_DFF_P_/CLK    launch clock
    863.2    ^ .../QN (SDFHx1)
    977.4    v load_slew34619/Y (HB1xp67)              57.6 ps
   1031.9    v load_slew66132/Y (BUFx12f)              73.8 fF
   1252.4    v load_slew66133/Y (BUFx2)                220.5 ps
   1253.4    v u_slice6/wr_fill
   1455.6    ^ u_slice6/clk                           capture clock
   -338.4      library setup time (the slice view's arc)
   -146.3      slack at the flow's final stage

The launch clock reaches the far repeater's register 326.6 ps after the
capture clock reaches slice 6's pin (782.2 against 455.6 ps at SS), and
the path itself, from the band's upper edge across slice 4 to slice 6's
pin, takes 471 ps. The stock tree puts the slices' pins earlier than the
registers by the view's insertion and the registers that feed the far
pair at the tree's latest leaves. The band trunk of run 121 clocks those
registers 75 ps before the registers' mean and the slices' pins about
192 ps before it, which cuts this skew to about 117 ps; at global route it
moved the worst slack from -213.4 to -139.1 ps. It is the next change to
route and sign off.

Cells by kind
-------------

``checks/cell_count.py`` on the final netlists:

========================================  ========  ==========
Kind                                      top       each slice
========================================  ========  ==========
logic from synthesis                      37,165    22,316
clock gates                               181       42
hold buffers                              15,694    4,647
timing repeaters and remapped logic       12,815    1,426
slew, capacitance and length buffers      7,242     4
port buffers                              2,496     1,291
clock tree buffers                        1,692     505
tie cells                                 54        18
cells without taps and fill               77,347    30,259
========================================  ========  ==========

The whole block places 319,411 cells without taps and fill (77,339 at
the top and 8 x 30,259) against the requirement's estimate of about
191,000, which counts synthesized logic only.

The pictures are ``120-top-release-layout.png`` (the final database) and
``120-top-release-congestion.png`` (the global route behind the tree).
