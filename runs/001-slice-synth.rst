001 Slice synthesis at full size
================================

The first synthesis of ``qpc_slice`` at full size, to count cells before the
tracker size is set. Synthesis ran at the SS corner with LVT and SLVT cells,
4 threads, registers kept by name and polarity, scan flops barred (they are
swapped in after the floorplan), and the functional constraints.

At the default of 16 tracker entries the slice has 21,968 cells, 5,643 of
them flops, and 12,140.9 um2 of area, of which the SRAMs are 9,081.2 um2.
SLVT cells are 4.6% of the total. The estimate of the layout meets the
1,000 ps clock with 2 ps to spare.

We then synthesized the same RTL at other sizes:

================  ======  =========  ===========
TRACKER_ENTRIES   Cells   Registers  Area (um2)
================  ======  =========  ===========
8                 16,992  4,554      11,412.6
12                19,895  5,204      11,836.7
14                21,014  5,425      12,001.6
16                21,968  5,643      12,140.9
24                28,136  6,937      13,021.5
================  ======  =========  ===========

About 480 cells come with each entry around 16, so 16 entries come nearest
to the planned 22,000 cells. With 16 scan chains the 5,643 flops give chains
of 352 or 353, well under the limit of 600.

An earlier revision of the RTL gave 22,983 cells at 16 entries and 22,075
at 14. The later one removed logic in the tracker and the pipeline, so only
the counts above stand.

Not run: layout of the other sizes.
