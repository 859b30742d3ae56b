014 Slice outline from the frozen netlist
=========================================

The last RTL changes before freeze touch the slice in one place: the
read-modify-write unit gains a flag that keeps an update from winning S0
ahead of an older lookup that waits in the skid register (review row R26).
The hub gains the update hold and per-slice counters of the same row, the
CSR write strobe of R28 and the split between port and internal ready and
valid that the top's crossings check asked for (run 108).

``make slice-floorplan`` on the frozen RTL, 4 threads:

.. code-block:: text

   cells 22103
   registers 5701
   area 12153.448
   floorplan: cells 3823.6 um2, macros 9081.2 um2, taps 89.0 um2
   floorplan: core 134.568 x 182.250 um

================================  ===========  ===========
Figure                            Run 011      Frozen
================================  ===========  ===========
cells after synthesis             22,097       22,103
registers                         5,700        5,701
cells after the scan swap (um2)   3,821.7      3,823.6
core (um)                         134.568 x    134.568 x
                                  182.25       182.25
================================  ===========  ===========

The core width moves by less than one site pair, so the outline is the one
that runs 011 and 012 were routed in, and the flow now holds it. Synthesis
of the frozen top gave 31,090 cells and 11,008 registers (30,767 and 10,951
before), with -47.6 ps as its estimate before any repair.

Not run: the slice and the top have not been placed and routed on the
frozen RTL. Runs 012 and 108 used the RTL of commit 92dd517.
