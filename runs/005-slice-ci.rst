005 Slice CI: placement from a clean build and equivalence
==========================================================

``make ci-slice-place`` removes ``build/slice/ci`` and runs synthesis, the
floorplan with its scan swap, global placement with scan stitching and port
buffers, and the floorplan check. ``make ci-slice-equiv`` then proves the
placed netlist equal to the RTL. Both ran at 4 threads.

===================================  =============
Figure                               Value
===================================  =============
time, ci-slice-place                 about 60 s
time, ci-slice-equiv                 20 s
cells after placement                24,596
utilisation                          53.67%
SLVT cells                           7.1%
WNS at SS, ideal clock (ps)          +78.0
TNS (ps)                             0
scan chains                          16 of 352 or 353 flops
floorplan check                      7 passed, 0 failed
equivalence                          proved
===================================  =============

The equivalence check compares the placed netlist, with its 16 stitched
chains, port buffers and repair cells, to a reference written from the RTL.
Scan is held off, and the scan outputs are taken off both sides. It proved
the two equal with the registers free, comparing the ten SRAMs at their
pins.

``signoff run --early`` on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc once the slice's configuration gave its port
budgets as ``[[timing.port]]`` entries (input 0.02 to 0.25 ns, output 0 to
0.25 ns, driver ``BUFx4_ASAP7_75t_L``, 5 fF). Without them the sdc check
fails on every port. That configuration was a copy under ``build/``; the
entries still have to go into ``signoff/qpc_slice.toml``. The early run took
160 s.

The flow itself stops on a constraint that names nothing, an untimed
endpoint, a macro off the core or grid, and an open supply. Each was seen to
stop a session on the slice's placed database with one fault put in: a
constraint on a misspelt port, an output without its delay, a macro moved to
the die corner, and one cell's VDD pin taken off its net. The clean database
passed all four.
