015 Slice on the frozen RTL, first whole sign-off pass
=====================================================

``make THREADS=8 slice-views`` laid out the frozen RTL of commit 6964e69
with the flow of commit cefc023, from synthesis to GDS and the abstract,
and ``make slice-signoff`` ran the sign-off command whole on it. It gave
SIGNOFF PASS, the first at either level, with 28 checks passed and
frozen, antenna, rebuilt, levels, goals and faults not applicable. The
whole run took 23 minutes on 8 jobs.

=====================================  ==========  ==========  ==========  ==========
Stage                                  placed      tree        gl. route   sign-off
=====================================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)                   +59.4       +32.8       +30.2       +67.2
hold WNS at FF (ps)                    --          +10.0       +10.0       +9.3
register skew at SS (ps)               --          28.2        27.2        25.5
=====================================  ==========  ==========  ==========  ==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 144 s
   PASS  ir           2 of 2 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1113 s
   PASS  mutants      2 of 2 items passed, 1209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Other figures of the run: 22,093 cells after synthesis and 29,313 placed,
4,321 um2 of cell area at 55.0% utilisation, static drop 0.345% (2.42 mV),
45.2 mW, no router violation and 23,959 stock DRC markers with no other.

Own checks on this layout (``make slice-own-checks scan-shift-slice
scan-shift-broken slice-layer-rc``):

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
SLVT share                         6.0% (1,759 of 29,313 cells)                pass
stage margin, placement            +59.4 ps, 7.7 ps below sign-off             pass
stage margin, tree                 +32.8 ps, 34.4 ps below sign-off            pass
stage margin, global route         +30.2 ps, 37.0 ps below sign-off            pass
register skew, port offset         28.2 / 18.9 ps (tree), 27.2 / 17.7 ps       pass
                                   (global route), 26.2 / 16.6 ps (final)
clock insertion, final vs          222.0 ps against 220.5 ps at SS             pass
sign-off
scan shift                         16 chains of 356 or 357 flops               pass
scan shift on a cut chain          chain 5 caught                              pass
layer RC, per layer                -33.5% (M5) to +77.2% (M6), +1.2% total     fail
layer RC, nets over 20 um          68.7% within 15% (target 90%)               fail
=================================  ==========================================  ======

The placement stage margin and the skew after global route, open since
run 012, now pass: the frozen netlist places 13 ps worse than run 012's
and signs off 4.5 ps better. Layer RC correlation still fails as in run
013.
