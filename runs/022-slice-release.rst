022 Slice of release 1.0
========================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 3e8aba1, with an empty ``build/``, laid the slice out from
its RTL and ran the sign-off command and the project's checks on it. The
slice's RTL and flow are those of run 021, and the layout came out the
same: 22,578 cells synthesized, 30,249 placed, setup +78.7 ps at SS and
hold +8.2 ps at FF, with the same wire length (382,457 um). Only the slice's
bench changed: it now runs the top's two newest cases as well
(``evict_cross`` and ``flush_pending``).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (0.364%)
   PASS  drc          3 of 3 items passed      (54 of 266 windows)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed      (28 of 30, 18 of 20)
   PASS  coverage     3 of 3 items passed      (99.7% lines, 99.2% branches)
   SIGNOFF PASS qpc_slice: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The own checks pass: SLVT 3.2%, stage margins 16.1, 29.6 and 26.3 ps below
the sign-off figure after placement, the tree and global route, skew
36.2 ps and port offset 25.0 ps at SS after routing, and insertion within
0.7 ps of sign-off. Scan shift passes on all 16 chains (361 or 362 flops, 1,522 cycles),
and the copy with one scan input left open fails on that chain. The layer RC check fails as before: +0.0% in
total, but -34.9% (M5) to +55.4% (M3) per layer and 72.1% of the 5,822
nets over 20 um within 15%.

The slice's sign-off ran beside the top's layout (run 118) and took
18.5 minutes; the slice's layout and views took 13.4 minutes.
