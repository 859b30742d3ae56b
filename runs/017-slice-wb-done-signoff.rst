017 Slice with the writeback-done input, whole sign-off pass
============================================================

The slice gained one input, ``wb_done``, with which the top reports each
evict line accepted on ``agt_wb`` (review row R24), and a queue of 16
granted evicts in the tracker that keeps each evict entry until then.
The run also brought the port buffer fix below. ``make slice-views`` and
``make slice-signoff`` with ``--record`` gave SIGNOFF PASS, 27 checks
passed, in 18 minutes on 8 jobs.

=====================================  ==========  ==========  ==========  ==========
Stage                                  placed      tree        gl. route   sign-off
=====================================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)                   +69.0       +30.1       +16.3       +64.3
hold WNS at FF (ps)                    --          +10.0       +10.1       +5.1
register skew at SS (ps)               --          32.0        35.3        29.9
=====================================  ==========  ==========  ==========  ==========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 162 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 1108 s
   SIGNOFF PASS qpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port buffers
------------

A first layout of this netlist failed the electrical check on one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_data[368]

``buffer_ports`` had left 42 of the 512 ``wr_data`` bits without a buffer
(61 on the frozen netlist of run 015, where each of them reached only a
register). On this netlist one of them reached an AO32 directly. The
placement stage now gives every input that still reaches a cell other
than its own buffer a buffer of its own (43 on this netlist), in both
levels (``flow/common/port_buffers.tcl``).

Figures
-------

22,311 cells after synthesis (22,093 in run 015) and 29,607 placed, 4,383
um2 of cell area at 55.3% utilisation, 5,789 registers, static drop 0.345%,
45.2 mW, no router violation and 24,004 stock DRC markers with no other.
Mutants 28 of 30 (18 of 20 in control logic), coverage 99.7% of lines and
99.2% of branches. The bench's hit latency is 11 cycles, from the top's
new repeater registers.

Own checks (``make slice-own-checks scan-shift-slice scan-shift-broken
slice-layer-rc``):

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         2.1% (634 of 29,607 cells)                  pass
stage margin, placement            +69.0 ps, 4.8 ps above sign-off             fail
stage margin, tree                 +30.1 ps, 34.2 ps below sign-off            pass
stage margin, global route         +16.3 ps, 48.0 ps below sign-off            pass
register skew, port offset         32.0 / 22.3 ps (tree), 35.3 / 23.4 ps       pass
                                   (global route), 30.1 / 20.3 ps (final)
clock insertion, final vs          202.3 ps against 201.3 ps at SS             pass
sign-off
scan shift                         16 chains, every one intact                 pass
scan shift on a cut chain          the cut chain caught                        pass
layer RC, per layer                -35.4% (M5) to +70.2% (M6), +0.2% total     fail
layer RC, nets over 20 um          69.5% within 15% (target 90%)               fail
=================================  ==========================================  ======

The placement stage margin is 4.8 ps above the sign-off figure. A trial
with 90 ps of ideal-clock uncertainty at placement (30 in the
constraints, 40 for the tree's skew bound and 20 for the estimate) placed
at +60.9 ps, but its tree came out with 53.7 ps of skew and 41.5 ps of
port offset, so it was not kept.
