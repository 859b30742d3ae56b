012 Slice power grid for IR drop, own checks and sign-off
========================================================

The first sign-off runs with a workload put the static IR drop of the slice
at twice its share of 0.5%:

.. code-block:: text

   fail drop/VDD: 1.075 % (at most 0.5), 7.53 mV at u_rmw.u_tag.g_way[1].u_ram.u_macro (75.679, 104.64)
   fail drop/VSS: 1.0499 % (at most 0.5), 7.35 mV at u_rmw.u_tag.g_way[1].u_ram.u_macro (75.679, 104.256)
   note: static, with ideal supplies: VDD over its 34 pin shapes on M6; VSS over its 34 pin shapes on M6

Cause
-----

The slice draws 45.3 mW, and 39.5 mW of it is in the SRAMs. Each tag SRAM
takes about 3.1 mW (4.5 mA) on 14.6 x 6.0 um, the densest load in the
slice. The solver feeds a macro at the middle of its M4 rails, and the
current of the worst tag SRAM left it through only three M5 straps (one
every 5.4 um), up to 3.9 um along each 0.096 um rail, and then through the
0.12 um straps to the one M6 strap that crosses the macro. The four tag
SRAMs were the four worst points on the die. The data SRAMs and the line
buffers, with more rail length and the same straps, stayed at or below
1.3 mV, and the logic below 1.6 mV.

Fix
---

We rebuilt the grid on the routed layout of that run with several
candidate scripts and solved it the way sign-off does, on VDD:

==================================================  =========  =======
Grid                                                Drop (mV)  Share
==================================================  =========  =======
as built                                            7.52       1.07%
core M6 every 2.7 um                                5.78       0.83%
core M5 0.312 um wide                               5.52       0.79%
M5 0.12 um every 1.08 um over every SRAM            3.75       0.54%
the same and core M6 every 2.7 um                   2.44       0.35%
M5 0.216 um every 1.08 um over the tag SRAMs        2.26       0.32%
M5 0.408 um every 1.08 um over the tag SRAMs        1.67       0.24%
==================================================  =========  =======

Straps over the other SRAMs changed nothing once the tags had their own,
and denser core straps would take M6 from signal routing over the whole
slice. ``flow/qpc_slice/pdn.tcl`` now gives the tag SRAMs a macro grid of
their own, with M5 straps of 0.216 um every 1.08 um joined to their M4
rails and to the M6 pins. The M6 pins and the top's view of them are
unchanged. With this and the change below, the tightest global-route
window lies over a tag SRAM, at 111% of what detailed routing fills (115%
elsewhere with the grid alone), and detailed routing still ended with no
violation.

===========================================  ==============  ==============  ==============
Static drop                                  Before          Grid only       Sign-off
===========================================  ==============  ==============  ==============
VDD                                          1.075%          0.333%          0.350%
VSS                                          1.050%          0.345%          0.345%
worst point (VDD)                            tag SRAM        SRAM clock      SRAM clock
                                                             buffer          buffer
===========================================  ==============  ==============  ==============

Setup uncertainty before the tree
---------------------------------

With the new grid the placed slice met setup by +72.5 ps and lost 61 ps of
it to the tree and the early SRAM clocks. The flow now times the ideal
clocks with 70 ps of setup uncertainty (the constraints' 30 ps and the
tree's skew bound). Placement then ends at about the same figure, with
40 ps more of uncertainty, and every later stage gains:

==================================  ==========  ==========
Worst setup slack at SS (ps)        30 ps       70 ps
==================================  ==========  ==========
global placement                    +38.9       +72.9
placement                           +72.5       +72.9
clock tree                          +11.6       +45.1
global route                        +14.4       +38.0
detailed route                      +34.9       +53.4
cell area after placement (um2)     4,026       4,000
==================================  ==========  ==========

Own checks
----------

``make slice-own-checks`` on the final layout and this sign-off run:

=================================  ===========================  ==============  ======
Check                              Figure                       Bar             Result
=================================  ===========================  ==============  ======
SLVT share                         3.1% (922 of 30,117 cells)   at most 28%     pass
stage margin, placement            +72.9 ps, 10.2 ps above      0 to 50 below   fail
stage margin, clock tree           +45.1 ps, 17.6 ps below      0 to 50 below   pass
stage margin, global route         +38.0 ps, 24.7 ps below      0 to 50 below   pass
register skew, tree SS / FF        34.7 / 22.3 ps               at most 40      pass
register skew, global route SS     43.9 ps                      at most 40      fail
register skew, global route FF     28.8 ps                      at most 40      pass
register skew, final SS / FF       33.8 / 22.2 ps               at most 40      pass
port registers off the mean        at most 27.8 ps (SS)         at most 30      pass
mean insertion, final SS           230.3 ps, +1.9 on sign-off   within 10       pass
mean insertion, final FF           133.8 ps, +0.7 on sign-off   within 10       pass
=================================  ===========================  ==============  ======

The two failures stand in ``signoff/pending`` as ``stage_margin_place`` and
``clock_skew_groute``. The placed figure does not follow the uncertainty,
so it stays above the extracted one. The skew after global route comes from
the routed estimate of the clock wires, which puts the latest registers
9.5 ps later than the tree stage did. Extraction gives 33.8 ps.

Sign-off
--------

``make slice-signoff SIGNOFF_FLAGS=--record`` took 30 minutes and ended
OPEN, with only the mutants open, as listed in ``signoff/pending``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1464 s
   OPEN  mutants      1 of 2 items passed, 1709 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qpc_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================================  ============  ============  ============
Figure                                       SS            TT            FF
===========================================  ============  ============  ============
setup WNS, functional (ps)                   +62.7         +240.3        +333.4
hold WNS, functional (ps)                    +18.2         +12.7         +8.9
mean clock insertion (ps)                    228.4         167.5         133.1
===========================================  ============  ============  ============

Register skew was 33.5 ps and port registers lay within 22.3 ps of the
mean. The power was 45.27 mW. DRC ran on 54 of the die's 266 windows with
23,191 stock markers and nothing else, LVS found no open or short, and
routing found no violation.

Not done: the RTL of this run is that of run 011, since the next tracker
change had not landed. The placement margin and the skew after global
route are open.
