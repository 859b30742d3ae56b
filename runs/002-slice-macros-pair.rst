002 Slice macros with the line buffers side by side
===================================================

The first macro layout put the two halves of the line buffer
(``fakeram7_64x256``, 33.25 x 46.8 um, 521 signal pins each) back to back at
the bottom of the middle, R0 on the left and MY on the right, with the four
tag SRAMs in two back-to-back pairs above them. The data SRAMs stood in a
column on each side.

The slice was placed, repaired and globally routed on M2 to M6. Timing met
(+58 ps at placement, +40 ps at global route, SS, ideal clock), but the
routing did not fit comfortably. The router's first routes overflowed by
16,581 tracks on 3,398 gcell edges, and three extra rounds were needed to
reach zero. In the end 4.8% of the die asked for more than detailed
routing fills with ease, the worst 2.3 um window at 117%.

.. image:: 002-slice-macros-pair-congestion.png

The congestion map shows the cause. The pair is 66.5 um wide in a core of
134 um, which leaves a channel of 17 um on each side. Each channel carries
the 521 wires of one line-buffer half and the 532 of the two data SRAMs of
its column up to the logic, about 1,050 wires against some 680 vertical
tracks on M3 and M5.

The fix was to stack the two halves in the middle, the low half R0 below
with its pins toward the left column and the high half MY above it with its
pins toward the right column, which doubles both channels (run 003).

The router's lines are in ``tools/logs/slice_runs.txt``. Detailed routing
was not run.
