009 First whole sign-off of the slice
=====================================

``make slice-signoff`` ran the sign-off command on the routed slice of run
008 (16 tracker entries), on 8 cores, in 22 minutes. Every check of the
layout, the decks and the timing passed. The verdict was FAIL, on checks
that the layout does not decide:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 116 s
           error run: the bench does not build: %Error: tb/qpc_tb.sv:237:5: Reference to 'axi_cmd_t' before declaration
   FAIL  structure    5 of 6 items passed, 86 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qpc_slice: run once with --record, and commit it
   SIGNOFF FAIL qpc_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, record

The failures had three causes:

* The testbench did not build, so ``bench``, ``coverage``, ``mutants`` and
  ``gatesim`` had no run, and ``power`` and ``ir`` had no workload. Each
  stands in ``signoff/pending`` until the testbench builds again.
* ``test_mode`` is a port of the slice by the interface contract, but the
  slice reads it nowhere: its reset comes synchronized from the hub, and its
  clock gates take ``scan_en``. The port is now listed under ``[[allow]]``
  with that reason. ``--only structure`` then passed (7 of 7 items, 1
  listed unread input).
* No figures had been recorded. A second whole run with ``--record`` wrote
  them to ``runs/signoff.csv``, and its verdict was OPEN, with only the
  six pending checks open.

Both runs gave the same figures:

===========================================  ============  ============  ============
Figure                                       SS            TT            FF
===========================================  ============  ============  ============
setup WNS, functional (ps)                   +52.9         +234.6        +324.6
hold WNS, functional (ps)                    +18.4         +12.5         +7.9
output setup / output hold (ps)              +278 / +87    +398 / +56    +461 / +39
mean clock insertion (ps)                    216           160           129
port registers off the mean, bar 50 (ps)     27.6          21.2          17.4
===========================================  ============  ============  ============

TNS is 0 in both modes at every corner, and the shift mode adds 9 ns to
each setup figure with the same hold. The register skew is 42.3 ps, and
the clock slew at a register pin is at most 23.9 ps at TT (limit 60). The
worst setup path is the port path from ``wr_entry[2]`` to
``u_tracker.wb_count[6]``, and the worst hold paths are scan links
(``u_tracker.wb_item[32][5]`` QN to ``u_tracker.wb_item[32][0]`` SI at FF).

The decks found no fault of their own. DRC ran on 54 of the die's 266
windows and counted 24,543 markers in the 12 rules that stock blocks also
break, which are not judged. LVS traced all 32,308 nets with no open or
short, every port labelled and every n-well on a tap. Routing found no
violation and no net above M6. Equivalence with the RTL held for all 5,918
registers and 613 outputs with scan off.

Not run: the function checks, power and IR drop, for want of a testbench
that builds.
