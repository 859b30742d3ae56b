004 Port buffers lost in setup repair
=====================================

Every port of the slice that switches must have a buffer of its own. The
placement script puts one on each port after the scan chains are stitched,
481 on inputs and 629 on outputs with the netlist of that day.

In the first full run, setup repair at placement took all 481 input buffers
out again, since they add a stage between the port and its loads, and the
repaired slice had bare inputs. Timing was met before the repair, so the
removals bought nothing.

The placement script now marks every port buffer don't-touch right after it
is inserted. In the next run the repair kept all of them, and the worst
setup slack at placement was +61.1 ps before the fix and +67.5 ps after
it, with a different netlist in between.

The repair line is in ``tools/logs/slice_runs.txt``.
