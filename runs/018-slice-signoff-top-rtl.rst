018 Slice signed off again on the top's new RTL and bench
=========================================================

The top's levels check in run 113 refused the slice's report of run 017,
because the slice's bench reads the hub's RTL, and ``hub_agent_out.sv`` and
``qpc_cache.sv`` had changed since (review row R30):

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
     fail qpc_slice: build/signoff/qpc_slice/report.json says PASS, but changed since:
     rtl/hub_agent_out.sv, rtl/qpc_cache.sv

The slice's layout, GDS and views are those of run 017, whose RTL is
unchanged. ``signoff run signoff/qpc_slice.toml -j 14 --record`` on the
RTL and bench of this commit, with the snoop slot case in the tracker run,
gave ``SIGNOFF PASS`` in 15 minutes, with every figure as in run 017
(setup +64.3 ps at SS, hold +5.1 ps at FF). ``runs/signoff.csv`` did not
change. The deck ran on 54 of the slice's 266 windows.

Run alone on run 113's layout with this report, the top's levels check then
passed its item for the slice:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 64 s
     pass qpc_slice: build/signoff/qpc_slice/report.json says PASS
     fail pending/*: nothing fails under the pending row qpc_cache:levels: remove the row

The pending row has been removed.
