019 Slice with line outputs at the pin edge and legal tag via pads
===================================================================

Run 113's worst top paths started at a far slice's ``out_data`` pin, and the
slice view's arc from its clock pin to that pin took 706 ps of the cycle.
Inside the slice, ``out_data`` was the S6 data register ANDed with its valid
register, and the valid register's 512 loads took 340 ps of buffers:

.. code-block:: text

   228.5  228.5 ^ u_rmw.s6_valid$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)
    87.1  571.3 ^ rebuffer3183/Y (BUFx10_ASAP7_75t_L)
    68.6  639.9 v _23285_/Y (NOR2x2_ASAP7_75t_L)
    74.4  714.3 v output2628/Y (BUFx2_ASAP7_75t_L)
          717.5   data arrival time at out_data[318], 197.4 ps slack on 250 ps

The data register now clears when its line leaves and on reset, so the pin
follows it directly, and the line outputs (``out_*``) get a 650 ps budget
for the top's crossing (*Architecture plan, Partition port budgets*). The
same run carries the grid fix for the M4 width faults that the top's DRC
found in slices 6 and 7 (run 113): the tag SRAMs' M4-to-M5 vias had 96 nm
M4 pads, an even multiple of the M4 width. After the grid is built, each of
the 800 such vias is replaced by one with a 72 nm pad inside the rail and
one row of cuts. A cover pad of 120 nm over the rail was tried first; the
router took it as a short to each SRAM's obstruction (4,000 violations) and
it was dropped.

=============================  ==================  ==================
Figure                         run 017             run 019
=============================  ==================  ==================
synthesized cells              22,311              22,656
placed WNS (ps)                +69.0               +64.1
tree WNS (ps), skew at SS      --                  +43.2, 31.9
global route WNS (ps)          --                  +19.0
router violations              0                   0
out_data[318] arc (ps)         718                 423
worst out_* slack (ps)         +197.4 on 250 ps    +83.2 on 650 ps
sign-off setup at SS (ps)      +64.3               +55.4
sign-off hold at FF (ps)       +5.1                +8.6
static drop VDD / VSS          0.35% / 0.36%       0.35% / 0.36%
cells placed, area (um2)       29,607, 4,383       30,255, 4,396
=============================  ==================  ==================

The first whole sign-off failed one item: the shift constraints still gave
the line outputs 250 ps, and the port check holds every mode to the new
entry.

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 1620 s
     fail output_delay/shift: out_data[0], out_data[100], out_data[101] and 530 more:
     [0, 0.25] ns against the mean clock arrival at SS (min at most 0, max at least 0.65)

With the shift constraints mended, the slice was built again at the same
thread count, and its DEF, netlist, SPEF and views came out identical.
``signoff run signoff/qpc_slice.toml -j 12 --record`` then gave
``SIGNOFF PASS`` (28 checks) at commit 046a0f4, with mutants at 28 of 30
and 18 of 20 and coverage at 99.7% of lines and 99.2% of branches. The
deck ran on 54 of the slice's 266 windows. Three more DRC runs with other
window draws (``--only drc --seed 2``, ``3`` and ``4``) are listed in
*Runs* once they end.
