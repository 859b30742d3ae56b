121 Top clock trunk
===================

Run 117's flow and placement with a clock tree of our own at the top
(``flow/qpc_cache/clock_trunk.tcl``, described in *Physical flow, Top
clock trunk*). Every stage up to the placement was built again on
4 threads and came out as in run 117 (placed +19.83 ps). Stages were
run up to the global route only. The stock tree was run again in the
same folder as the baseline.

Cause
-----

Of the top's 12,609 registers, 12,151 sit behind the 177 clock gates on
``clk``, and the gates' trees run from 2 to 542 registers. The stock tree
builder balanced them from the clock port through up to 17 levels, with
the registers at 761.5 ps at SS and the slices' pins 209 to 245 ps
before them. On the global route's wires the same tree read 853.8 ps and
171.4 ps of skew, and a hub register that feeds the far pair came 463 ps
after the slice it feeds, the two clock paths sharing only their first
three buffers:

.. code-block:: text

    975.6  975.6   clock network delay (propagated)      u_lookup.g_queue[7].pin_word[31]
    512.0 1512.0   clock network delay (propagated)      u_slice7/clk
   -213.4   slack (VIOLATED)                             u_slice7/lkp_arg[23], stock tree

The far pair's ports are reached over a near slice, so its input paths
(from ``u_agent_in.g_far``, ``u_lookup.g_queue[6]`` and ``[7]``) and its
line outputs (into ``u_agent_out.wb_band_data`` and ``u_return.band_*``)
are the worst paths in every run, whatever the tree.

Design
------

A ``BUFx12f`` root above the clock pin drives a buffer at each quarter of
the band and four taps at the eighths, and a branch up the channel
between the near slices to the far pair. The tree builder builds the 181
gates' trees first and then the taps' nets. The taps are balanced with
delay buffers to the latest of them, the slices' pins to the registers'
mean less the slice view's insertion (192.1 ps at SS), and two groups
found by query (the registers that launch into the far pair and those
that capture from it) to 75 ps before and after the mean. The trunk's
nets take a rule of twice the width and spacing. The stage prints where
each target ended:

.. code-block:: text

    far pair: 19 launch and 102 capture clock sinks
    clock trunk: u_slice6/clk aimed at 350.8 ps, at 369.3 ps
    clock trunk: clkbuf_tap_launch/A aimed at 467.8 ps, at 468.1 ps
    clock trunk: clkbuf_tap_capture/A aimed at 617.8 ps, at 625.8 ps
    clock trunk: registers at 542.8 ps, slices' view insertion 192.1 ps, 13 delay buffers
    csr clock: 6 buffers, clk registers at 543.0 ps, csr_clk registers at 539.1 ps

Results
-------

Skew and insertion are the clock report's, over every register, so the
skew holds the 150 ps that the groups are set apart. The global route's
clock report is taken before its repair. The band taps' own skew comes
from the saved databases (9,995 registers outside the groups, after the
repair at the global route).

=======================================  ====================  ====================
Figure                                   stock tree            trunk (this run)
=======================================  ====================  ====================
tree WNS, TNS (ps)                       -114.3, -2,190        +0.8, 0
tree hold slack (ps)                     +10.0                 +10.0
tree skew at SS, FF (ps)                 57.1, 41.8            194.0, 116.0
band taps' skew at SS, FF (ps)           --                    39.8, 48.4
registers' mean insertion SS, FF (ps)    761.5, 455.4          542.6, 348.2
slices' pins, mean SS, FF (ps)           541.0, 330.7          360.0, 234.2
port register offset at SS (ps)          31.5                  111.7
global route WNS, TNS (ps)               -213.4, -11,932       -139.1, -10,253
global route hold slack (ps)             +8.6                  +10.1
global route skew at SS, FF (ps)         171.4, 132.0          247.7, 148.9
band taps' skew at SS, FF (ps)           --                    57.6, 65.3
registers' mean insertion SS, FF (ps)    853.8, 524.1          558.8, 354.4
slices' pins, mean SS, FF (ps)           602.0, 377.2          349.6, 219.9
clock buffers                            1,692                 1,877
hold buffers, tree and global route      4,752 + 11,167        7,450 + 12,642
overflow edges, first global route       46                    24
congestion map, gcells over, worst       1,748, 371%           1,874, 348%
=======================================  ====================  ====================

Hold buffers are those that the two stages' repairs inserted. The stock
tree's clock buffers are the tree builder's 1,676 and the ``csr_clk``
chain's 16. The trunk's are the tree builder's 1,845, 13 trunk and tap
buffers, 13 delay buffers and a chain of 6.

The trunk meets setup at the tree stage and beats the stock tree at the
global route in WNS, TNS and overflow. It takes 4,173 more hold buffers,
most of them for the 150 ps between the groups (the balanced trials below
took 14,938 to 16,434), and its congestion map has 7% more gcells over
capacity. The worst path at the global route is still a
far-pair crossing, now through a route round the near slice:

.. code-block:: text

    519.9  519.9   clock network delay (propagated)      u_lookup.g_queue[6].pin_word[37]
     81.2   18.8   26.1  618.5 v rebuffer7378/Y (BUFx12f_ASAP7_75t_SL)
      5.4   59.0  442.6 1061.1 v load_slew35738/Y (BUFx6f_ASAP7_75t_SL)
    340.5 1340.5   clock network delay (propagated)      u_slice6/clk
   -139.1   slack (VIOLATED)                             u_slice6/lkp_qpn[5]

Trials
------

Each trial is the tree stage and the global route from the same
placement. The reports are kept outside the repository.

========================================  ==================  ==================  =======  ========
Trial                                     tree WNS, TNS       route WNS, TNS      hold     overflow
                                                                                  buffers  edges
========================================  ==================  ==================  =======  ========
stock tree                                -114.3, -2,190      -213.4, -11,932     15,919   46
taps only, one tree builder call          (skew 280 ps)       --                  --       --
gates first, trunk not held               -136.2, -1,255      --                  --       --
every clock buffer held in place          -103.7, -788        -524.7, -18,731     15,595   12
own far leaves, own cells held            -144.4, -2,949      -398.4, -11,380     14,938   47
groups at 0 ps                            -126.6, -2,702      -508.3, -20,086     16,434   12
groups at 50 ps, tolerance 20 ps          -77.3, -944         -201.6, -11,542     20,031   16
groups at 50 ps, tolerance 12 ps          -3.3, -3            -267.3, -5,761      17,031   18
groups at 75 ps (this run)                +0.8, 0             -139.1, -10,253     20,092   24
groups at 100 ps                          -46.2, -130         -329.5, -3,612      19,831   16
========================================  ==================  ==================  =======  ========

* Given the taps and the gates' nets in one call, the tree builder
  balanced each gate before its own tree stood, and the registers spread
  from 545 to 826 ps at SS (a session on the placed database, not a
  stage).
* Unheld, timing repair moved the far tap 145 um and the far slices
  came 100 ps late (-102 and -84 ps from the mean).
* With every buffer of the tree held in place, the global route's setup
  repair reached -94.5 ps, but it inserted 4,504 buffers, and the
  incremental route that followed met 82,647 tracks of overflow.
* Balanced, with no groups or with the groups at 0 ps, the tree stage
  came within 30 ps of the stock tree's, and the far pair's crossings
  failed worst at the global route in both directions. At 0 ps the
  capture group's own tree ended 24 ps after the mean, which no delay
  buffer can take back.
* The groups' lead and lag were tried at 50, 75 and 100 ps. At the tree
  stage 75 ps met setup and 100 ps cost other paths through the groups
  (-46.2 ps), and hold repair there left +5.8 ps.

The worst endpoints at the global route come from one or a few long
crossing nets. In four trials the worst path held a delay cell
(``HB1xp67``) at a net of 68 to 87 fF after the stage's incremental
route, for example ``rebuffer49024`` into ``u_slice6/wr_data[265]`` at
-398.4 ps, while the stage's setup repair had ended at -70.7 ps. The
stage's WNS therefore moves by up to 200 ps between trials that differ
little, and one trial does not rank two settings.

Not checked
-----------

* Detailed routing, extraction, the repair stages after routing and
  sign-off were not run. Whether the trunk's wire rule routes clean here
  is not known. The global router put the trunk on M6 and M7 for the most
  part, but the right quarter's net (145 um) on M4.
* The groups' 150 ps break the clock report's port-register offset
  (111.7 ps at SS after the tree against 30 ps). In the functional mode
  every register is a port register, so sign-off's clock check would
  need the groups listed as registers clocked apart on purpose.
* The balance is made at SS only. At FF the slices' pins lie 104 to 121
  ps before the registers' mean, against the view's 115.9 ps.
* The tolerance lets a target end up to 12 ps early but any amount late.
  ``u_slice6/clk`` ended 18.5 ps late.
* The script's two checks were seen to fail on bad inputs: the view
  check on a file without clock tree paths (``flow/cells/clock.txt``,
  "has no min_clock_tree_path") and the row check on the slice's
  floorplan ("expected three rows of slices, found 5"). The whole stage
  was not run on a bad input.

The picture ``121-top-clock-trunk-congestion.png`` is the global route
of this run.
