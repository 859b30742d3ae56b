Run 010: tracker entries from the cell count
============================================

The requirements size the slice at about 22,000 cells and let the tracker
hold 8 to 24 entries, with the count set to come nearest that size. We
synthesized the slice at three counts with the flow's synthesis stage
(``make -f flow/flow.mk slice-synth SLICE_PARAMS=TRACKER_ENTRIES=N``), at
SS with LVT and SLVT, registers kept, before scan and layout.

=======  ======  =========  ===========
Entries  Cells   Registers  Area (um2)
=======  ======  =========  ===========
14       22,097  5,700      12,151.6
15       23,202  5,809      12,265.8
16       23,203  5,918      12,307.6
=======  ======  =========  ===========

Area includes the 9,081.2 um2 of SRAMs. The totals at 15 and 16 lie
within one cell of each other although 15 has 109 registers fewer; we
did not look into why.

We set the default to 14. Eight slices then plan about 177,000 synthesized
cells, and the slices' taps, port buffers, clock tree and repair buffers
bring the placed count toward the requirements' 191,000 with the top.
Sustained outstanding misses scale with the entry count, so the workload
run's rates are measured again at 14 (see the README).

The netlists were not kept. The slice flow and its figures in later runs
use 14.
