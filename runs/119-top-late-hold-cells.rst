119 Top with the delay cells freed after setup repair
=====================================================

The first release build after run 118: ``make signoff THREADS=8
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a clean clone of commit
db05d64. It changed two things against run 118, both aimed at the delay
cells that run 118's repairs had taken as buffers.

* The global-route stage freed the delay cells after its setup repair
  instead of before it.
* The repair stage on extracted wires mends slew and capacitance first
  with the delay cells barred, and hold second with them freed.

The slice of this build (run 023) repeats run 022 exactly and passes its
sign-off (27 passed, setup +78.7 ps, hold +8.2 ps). The top did not route,
so neither its repair stage nor its sign-off ran.

==============================  ==============  ==============
Stage                           run 117         run 119
==============================  ==============  ==============
placed WNS (ps)                 +19.8           +19.8
tree WNS (ps)                   -114.3          -114.3
global route, before repair     --              -355.2
global route, after repair      -213.4          -263.9
router violations               433             21,105
after the repair rounds         0 (1 round)     49,262 (3 rounds)
==============================  ==============  ==============

Up to the tree the run matches run 117. The global-route stage's setup
repair, with the delay cells barred, inserted 1,886 buffers and resized
13,218 cells (7,474 up). Incremental routing then found 64,822 tracks of
overflow and rerouted them, and the global route ended with 5% of the die
above 115% of what detailed routing can fill, up to 160% at (43.3,
299.8) um, against 137% at worst in run 117:

.. code-block:: text

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 63994.
    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
    fill, up to 160% near (43.3, 299.8) um.

The congestion map (``119-top-late-hold-cells-congestion.png``) shows the
band's upper half on the left and the margin at slice 5's right edge in
red, where run 117's map is yellow. Detailed routing began at 214,884
violations, 42,220 of them shorts on M7 over the far pair's path, and the
router stopped after 21,105. The route repair's three rounds left 49,262.

A trial on the same tree with the global-route stage in two incremental
sessions (setup repair, then the freeing and hold repair) gave the same
overflow after the setup repair alone (64,822 tracks), so the order of the
sessions is not the cause; the larger buffers of the setup repair are.
The global-route stage therefore frees the delay cells before its setup
repair again. The repair stage on extracted wires keeps its split, since
it routes only the nets it touches.

The failed route repair left its database in place, and the build's next
step (the top's sign-off) started the repair stage on it. The Makefile now
deletes the target of a failed recipe.
