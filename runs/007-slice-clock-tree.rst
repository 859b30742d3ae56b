007 Slice clock tree and the SRAM clocks
========================================

The first clock tree of ``qpc_slice``, built on the placed slice of run 006
(23,203 cells after synthesis, 5,918 registers, 46 clock gates, ten SRAMs).
The tree builder got ``BUFx12f`` at the root and ``BUFx8`` and ``BUFx4``
below it, a bound of 40 ps of skew and 50 ps of clock slew at the register
pins, with clock wires estimated as M5. It made 510 buffers in six levels,
with 30.4 ps of skew by its own count and 64.9 ps by the timer over both
edges and the derates.

The SRAM clock pins were taken off the clock before the tree and hung on it
afterwards. How they were hung decided most of the hold repair, so we tried
three ways in turn:

* **A, the nearest leaf net.** Each SRAM pin joined the ungated leaf net
  with a pin nearest to it. In the left channel the nearest ungated leaf
  was up to 62 um away, because the registers there sit behind clock gates,
  and one leaf took four SRAMs of 25 fF each. Its edge slowed to 230 ps,
  the registers on it arrived 100 ps late at SS, and hold repair added
  about 4,900 buffers.
* **B, a buffer beside each SRAM, sibling of the nearest leaf buffer.** The
  leaf loads went back to normal. The SRAMs now saw the clock 10 to 26 ps
  after the mean of the registers at SS, so their inputs (50 ps of hold)
  still took about 400 of the hold misses.
* **C, a buffer beside each SRAM, one level up.** The ``BUFx8`` is driven
  by the net above the nearest leaf buffer, so the SRAM sees the clock one
  leaf delay early. This is the flow now.

======================================  =========  =========  =========
Figure after the tree stage             A          B          C
======================================  =========  =========  =========
register skew at SS (ps)                117        31         40
SRAM arrival against the mean, SS (ps)  +21..+102  +11..+26   -42..-9
SRAM arrival against the mean, FF (ps)  +6..+68    0..+13     -26..-2
worst clock slew at a register (ps)     230        32         32
hold buffers inserted                   4,898      3,633      2,265
setup WNS at SS (ps)                    +3.8       +6.5       +30.2
hold WNS at FF (ps)                     +10.0      +10.0      +10.0
cell area (um2)                         --         4,545      4,417
======================================  =========  =========  =========

With C the worst setup path gains 24 ps, because the paths out of the SRAMs
(218 ps clock to output at TT) start earlier, and about 1,370 fewer hold
buffers are needed. Hold at the SRAM inputs still has its 50 ps to cover,
but the early edge takes most of it. The port registers, which in the
functional mode are all the registers since ``scan_en`` is a free input,
lie within 27 ps of the mean at SS and 17 ps at FF, against the sign-off bar
of 50 ps.

Most of the hold buffers that remain are on the scan chains. By the end of
global routing 3,871 delay cells were in the slice, and 1,884 of them drive
a scan input directly: a chain links neighbours by place, and neighbours
often hang on different leaves, up to 29 ps apart at FF, while a scan path
has no logic between QN and SI. Ordering each chain by clock leaf could
save most of these.

Not tried: a chain order that follows the clock leaves, and a smaller hold
margin than 10 ps.
