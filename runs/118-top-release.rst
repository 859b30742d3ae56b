118 Top of release 1.0
======================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 3e8aba1 laid the top out on run 022's slice views while the
slice's sign-off ran, then ran the sign-off command and the project's checks
on it. The flow is run 117's. Up to global routing the run matched run 117
exactly (the same placed, tree and global-route figures and the same
congestion map, ``117-top-corner-rows-congestion.png``). Detailed routing
on 8 threads did not repeat itself: it ended with 470 violations, and the
repair round rerouted 7,309 nets and left none.

==============================  ==============  ==============
Stage                           run 117         run 118
==============================  ==============  ==============
router violations               433             470
after the repair round          0               0
routed, extracted WNS (ps)      -138.5          -160.1
after the repair stage          -131.3          -178.8
final hold (ps)                 +5.7            +5.0
final TNS (ps)                  -2,706          -3,673
cells without taps and fill     75,441          77,240
==============================  ==============  ==============

The top's layout and views took 83 minutes. Its sign-off started 105
minutes into the run and was cut off about 106 minutes later, when the
machine it ran on stopped. That stop also lost the run's build folder, so
the figures below are those read from the sign-off command's output while
it ran, and the run has no layout picture. Routing, clocks, sdc,
constrained, exceptions and levels had not finished, and the project's
top checks (own checks, layer RC, scan shift, flat timing, reset check)
had not started. The run therefore has no verdict.

Sign-off
--------

.. code-block:: text

    finished, PASS  size structure equiv design rtl bench coverage gatesim
                    mutants lvs placement drc power grid macros parasitics
                    corners
    finished, FAIL  crossings      only the pending row of a fault that the
                                   RTL no longer has (review row R32)
    finished, OPEN  ir             VDD 3.009 % (21.1 mV at output25798,
                                   320.76, 190.35), VSS 4.221 % (29.5 mV at
                                   output25758, 316.278, 189.54)
                    electrical     slew at 355 pins SS (worst rebuffer2536/A,
                                   0.689 ns), 273 TT, 239 FF
                    slack          setup -181.9 ps SS, 96 of 43,435
                                   endpoints, TNS -3.919 ns; hold passes
    not finished    routing clocks sdc constrained exceptions levels

DRC checked 803 of 4,012 windows. The mutants step's survivors were
``slice_rmw.sv`` line 251 (``port_ops_in_flight``, read before, review
rows), ``hub_lookup.sv`` line 184 (``staged != 2'd0`` stuck at 1 in
``update_behind``), ``slice_rmw.sv`` line 476 (the kind bit of the second
read port inverted in ``array_read``) and the control mutant at
``slice_rmw.sv`` line 182 (``snoop_skid`` reset).

Worst path
----------

The worst path runs from the far repeater's valid register in the band to
far slice 6's ``wr_valid``:

.. code-block:: text

    0.7875 ^ u_agent_in.g_far[6].valid$_DFF_P_/CLK      17 tree stages
    0.8579 ^ .../QN (SDFHx1)
    1.0597 v load_slew68771/Y (BUFx12f_ASAP7_75t_L)      53.6 fF
    1.2005 v load_slew68772/Y (HB1xp67_ASAP7_75t_L)      140.8 ps
    1.3028 v load_slew66348/Y (HB1xp67_ASAP7_75t_L)       63.7 ps
    1.3039 v u_slice6/wr_valid
    1.4764 ^ u_slice6/clk                                capture
   -0.3449   library setup time (the slice view's arc)
   -0.1819   slack

Two of the path's slew buffers are ``HB1xp67`` delay cells, which take
205 ps where a ``BUFx2`` would take about 50. The final netlist holds
2,696 delay cells that are not hold buffers: 1,443 slew buffers, 700
timing repeaters and wire buffers, 395 output port buffers, 77 length
buffers and 81 input buffers (run 115 had 2,453, most of them timing
repeaters). The flow frees the delay cells for hold repair
before the repair after global routing and before the repair stage on
extracted wires, and in both the setup and slew repair that runs in the
same session takes them too. The slice, whose repair stage needs no slew
buffers, has none. Holding the delay cells back until the hold repair,
in the global-route stage and in the repair stage on extracted wires, is
the change made after this run (run 119).

The launch clock reaches the repeater's register through 17 buffers at
787.5 ps, against 476.4 ps at slice 6's clock pin, which the slice view's
setup arc then counts from. The stock tree's depth and the far pair's
inputs (*Design review*, R37) remain the structural causes.

The layout picture of this run was lost with its build folder; run 117's
pictures show the same floorplan and global route.
