114 Top with every scheduler port buffer held in its pin's column
==================================================================

The first top on run 019's slice views. Besides the new views, the buffer
of every scheduler port (inputs and outputs, 1,122 of them) was placed in
its pin's column at the band's lower edge and kept there with its crossing
net, and the core grid stopped 2.16 um off the slice ends. Run on 8 threads
and stopped after the global route behind the tree.

=============================  ==============  ==============
Stage                          run 113         run 114
=============================  ==============  ==============
placed WNS (ps)                +16.1           +74.6
global route before the tree   --              -239.4, 42 edges
tree WNS (ps), skew at SS      -68.0, 40.2     -62.0, 43.7
global route WNS (ps)          -146.2          -212.1
overflow edges                 28              4,545
hold buffers, tree + route     4,717 + 2,569   4,602 + 5,969
=============================  ==============  ==============

The slice view's arc fell from 706 ps to 390 ps, as planned, but the global
route behind the tree overflowed on 4,545 edges. The hold repair of that
stage added 5,969 buffers against run 113's 2,569, most of them in the
band's upper left, where the far slices' lines land and the cut strip
holds its group. Counted by the pin they end at, 317 ended at
``u_lookup.upd_data`` and 322 at ``u_return.sch_rsp_data``: the held input
buffers drew their registers to the band's lower edge, and those short
paths then missed hold against registers on other branches of the tree.
The scan paths of the lookup queues took 536 more (198 in run 113).

The input buffers are left to the placer from run 115 on, and the review
of the change (*Design review*, R35) brought the grid's halo at slice ends
to 2.0 um, which still crosses the first row's rails.
