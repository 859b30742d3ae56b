116 Top on the RTL with one CSR reset synchronizer
===================================================

Run 115's flow on the RTL of review row R32 (35,066 cells synthesized,
12,609 registers), on 4 threads with the router on 8.

===========================  ==============  ==============
Stage                        run 115         run 116
===========================  ==============  ==============
placed WNS (ps)              +86.7           +30.1
tree WNS (ps), skew at SS    -178.1, 70.1    -113.2, 45.9
global route WNS (ps)        -303.5          -214.7
overflow edges               38              9
router violations            19,172          3,054
after repair rounds 1 to 3   0               2,217, 3,916, 3,587
===========================  ==============  ==============

The route repair did not converge, and the stage stopped on 3,587
violations on 1,647 signal nets (end-of-line keep-outs 1,466, shorts 831,
end-of-line spacing 611), on every layer from M2 to M7. They lie in two
places: 1,580 at the band's upper right beside slice 1's right edge
(280 to 300 um across, 280 to 300 um up) and 1,380 in the 12 um margin
beside slice 5 just below the notch's corner (320 to 340 um up), where
the agent's request and snoop wires come down from the notch's left edge.
That margin held 1,557 cells in 12.6 x 45 um after placement and repair:
482 timing repeaters, 303 slew buffers and 148 hold buffers among the
agent's port registers. In run 115's global route the margin was yellow
and green; here it is red from the notch's corner down into the band
(``116-top-reset-rtl-congestion.png``), although the RTL change is two
flops at the band's left end. The placement moved everywhere, as it did
between runs 112 and 113, and this time filled the margin, so the margin
is at the edge of what the router closes. Holding the margin's rows to a
lower density, or moving the agent's request and snoop pins up the notch's
edge, are the candidates; neither was tried. No GDS or sign-off was made
on this run, and the reset change of R32 is not yet laid out.
