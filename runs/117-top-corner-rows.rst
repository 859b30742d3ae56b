117 Top on the present RTL, with the corner's rows cut
======================================================

Run 116's flow on the RTL of review rows R32 and R33 (35,364 cells
synthesized, 12,609 registers) and run 021's slice views, on 8 threads,
with two changes that follow from run 116's failed route repair.

* The hub rows below the notch's corner start at the notch's left edge.
  Run 116 had put 1,548 cells on the rows across the margin beside
  slice 5 (473 timing repeaters, 300 slew and 198 hold buffers among the
  agent's port registers), where the agent's request and snoop wires and
  the far slices' detoured lines come down. A first try with a hard
  placement blockage there stopped in legalisation, because the rows' end
  caps stood under it.
* The route repair reroutes, with each net named in a violation, every
  net whose global route passes within a micron of one (below).

===========================  ==============  ==============  ==============
Stage                        run 115         run 116         run 117
===========================  ==============  ==============  ==============
placed WNS (ps)              +86.7           +30.1           +19.8
tree WNS (ps), skew at SS    -178.1, 70.1    -113.2, 45.9    -114.3, 57.1
global route WNS (ps)        -303.5          -214.7          -213.4
overflow edges               38              9               46
router violations            19,172          3,054           433
after the repair             0 (1 round)     3,587 (3)       0 (1)
routed, extracted WNS (ps)   -136.3          --              -138.5
after the repair stage       -132.4          --              -131.3
final hold at FF (ps)        +8.1            --              +5.7
final TNS (ps)               -1,325          --              -2,706
cells without taps and fill  71,408          --              75,441
===========================  ==============  ==============  ==============

The corner is clear. After placement the hub rows right of the notch's
edge hold up to 119 cells in a 5 um square, against 102 in run 116 at the
old corner, and the global route's worst gcells moved to the band's lower
edge at the channel of slices 2 and 3 (137% of what detailed routing can
fill). Detailed routing ended at its time limit with 433 violations, most
of them in the band's upper half beside the channel of slices 4 and 5 and
along the band's top edge under slice 4.

Route repair
------------

With the repair of runs 115 and 116, which reroutes only the nets that a
violation names, three rounds left 145, 91 and 69 violations, and the stage
stopped. They were pairs of far-slice lines on one M7 track over the
whole height of slice 4, and M6 landings inside the slice's edge:

.. code-block:: text

    Short | net:net2678 net:net35750 | (14.592, 295.797) - (14.624, 479.659) on M7
    Short | net:net2678 inst:u_slice4 | (14.453, 295.808) - (14.635, 295.840) on M6

The global route of ``net2678`` comes down M7 over slice 4 and drops to M5
in the gcell from 294.69 to 295.26 um, which the slice covers above
295.11 um. That gcell's band part holds six M6 tracks, which the lines
that land there share, so the router puts some landings inside the slice
or leaves two lines on one track. A net on M7 over a slice cannot leave its
track within a repair window, so rerouting it alone gives the same
answer. The repair now also reroutes every net whose global route passes
within a micron of a violation (``flow/common/nets_near.py``). For the
433 violations that made 7,266 nets, and one round left none.

Cells by kind
-------------

``make cell-count`` on the final netlists:

========================================  ========  ==========
Kind                                      top       each slice
========================================  ========  ==========
logic from synthesis                      37,109    22,316
clock gates                               181       42
hold buffers                              15,695    4,647
timing repeaters and remapped logic       12,815    1,426
slew, capacitance and length buffers      5,399     4
port buffers                              2,496     1,291
clock tree buffers                        1,692     505
tie cells                                 54        18
cells without taps and fill               75,441    30,259
========================================  ========  ==========

The whole block places 317,513 cells without taps and fill against the
requirement's estimate of about 191,000, which counts synthesized logic
only. The top has almost twice run 115's hold buffers (15,695 against
8,195) for 4,000 fewer repeaters; the cause was not traced.

The pictures are ``117-top-corner-rows-layout.png`` (the final database)
and ``117-top-corner-rows-congestion.png`` (the global route behind the
tree).
