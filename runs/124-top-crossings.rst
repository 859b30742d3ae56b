124 Top with staggered output buffers and crossing repeaters
=============================================================

The top built by this commit's flow on the release build's slice (run
024): the scheduler's output buffers staggered over 24 rows, the repair
after routing reading the parasitics before the constraints (run 123),
and the far pair's crossing repeaters between its slew and hold repairs.
Synthesis to the route repair stage ran on 4 threads in one folder (the
router on 8), and the ECO stage on, on 8 threads in a copy of it. The
whole sign-off ran with ``--record``.

Changes and causes
------------------

* Output buffers. The 525 ``BUFx12f`` of the scheduler's outputs were
  packed by the legalizer into 11 rows at the band's lower edge, up to
  2.5 um off their columns, and the static drop was worst among them. They
  now stand in 24 rows in the order of their pins, at most 1.5 um off
  their columns (*Architecture plan, Top grid sizing*).
* Hold. Run 123.
* Slew. The far pair's lines cross 189 um without rows over the near
  slices, or 144 um down the margin beside slice 5. The slew repair left
  its buffers at the ends of those nets, and one driver kept the detour
  of up to 420 um. 149 nets over 270 ps got a repeater on each side of the
  stretch (298 cells), and the router closed them with no violation.

Results
-------

=====================================  ====================  ====================
Figure                                 run 120               run 124
=====================================  ====================  ====================
placed, tree WNS (ps)                  +19.8, -114.3         +72.1, +1.7
global route WNS, TNS (ps)             -213.4, -11,932       -225.8, -7,556
overflow edges, router violations      46, 442               34, 0
routed WNS (ps)                        -117.2                -137.8
flow after ECO: WNS, TNS (ps)          -146.3, -2,806        -138.2, -668
sign-off setup at SS (ps)              -153.6, 76 endpoints  -151.7, 18 endpoints
sign-off setup TNS at SS (ns)          -3.052                -0.708
sign-off hold FF, TT, SS (ps)          -18.7, -16.3, -1.4    +5.9, +10.8, +14.8
slew, pins over at SS, TT, FF          277, 217, 185         71, 43, 42
static drop VDD, VSS                   2.99%, 4.16%          2.75%, 3.62%
cells without taps and fill            77,347                74,003
hold buffers                           15,694                11,790
whole block, placed cells              319,411               316,067
=====================================  ====================  ====================

The router converged in 7 minutes with no violation, where run 120 spent
35 of its 40 minutes at about 31,000 M7 shorts over slice 4. The stagger
moved the placement, and the tree and the global route changed with it,
so not every difference in this table comes from the three changes.

The worst setup path is again a far-pair crossing, and it holds a delay
cell that the global route's setup repair took as a buffer:

.. code-block:: text

    0.7375 ^ u_lookup.g_queue[6].pin_valid$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.1600    1.2000 ^ rebuffer29269/Y (HB1xp67_ASAP7_75t_L)
    1.4407 ^ u_slice6/clk (qpc_slice)
   -0.1517   slack (VIOLATED)

The sign-off run:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 3551 s
            fail slew/func/SS: 71 pins over; worst wire68366/A 0.708 ns (at most 0.32), crossing68867/A 0.5058 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 3555 s
            fail setup/func/SS: -0.15169 ns (at least 0), u_lookup.g_queue[6].pin_valid$_DFF_P_/QN to u_slice6/lkp_valid; 18 of 43435 endpoints miss, by 0.7076 ns in all
    PASS  drc          3 of 3 items passed, 3685 s
            note: the deck ran on 803 of the die's 4012 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 6874 s
            fail drop/VDD: 2.7473 % (at most 2), 19.2 mV at u_slice2 (365.58, 93.237)
            fail drop/VSS: 3.6153 % (at most 2), 25.3 mV at load_slew68264 (369.063, 189)
    PASS  lvs          7 of 7 items passed, 7040 s
    PASS  routing      6 of 6 items passed, 8064 s
    SIGNOFF OPEN qpc_cache (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on this build: scan shift, flat timing (SS setup -139.7 ps
flat against -138.2 ps with the views) and the reset check pass. Layer RC
fails: +14.3% in total, from -5.0% (M6) to +64.1% (M3) per layer, 69.5% of
the long nets within 15%. The SLVT share passes (11.5%). The stage
margins fail: +72.1, +1.7 and -225.8 ps after placement, the tree and
global route lie 223.7 ps above, 153.4 ps above and 74.1 ps below the
sign-off figure. The clock check fails: skew 59.0 ps at SS after the tree
and 78.1 ps routed against 40 ps, the port-register offset 37.4 ps routed
against 30 ps (12.3 ps after the tree), and the mean insertion 17.3 ps
before sign-off's at SS.

The drop on VDD is worst over slice 2, under the M7 straps 20 um apart.
On VSS it is worst at one spot on the band's lowest VSS rail at x = 369 um,
4 to 5 mV above its neighbours, which was not traced. The power is 389.95
mW. ``runs/signoff.csv`` holds this run's figures. The picture is
``124-top-crossings-layout.png`` (the final database).

Not checked
-----------

* This is not a build from a clean checkout: the stages ran in two
  folders, on 4 and 8 threads, and the slice is run 024's.
* The 22 pins over the slew limit that the crossing repeaters leave in
  the channel between slices 4 and 5 (no rows there) were not mended.
* A second M5 pair over the output buffers was measured in the flow's
  solver but not built.
