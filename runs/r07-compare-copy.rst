r07: destination copy for the compares, eight CRC partial words
===============================================================

Three RTL changes: the block compares take their own H0 copy of the
destination's upper half, CRC stage 1 reduces 64-bit segments into eight
partial words instead of fifteen (896 fewer flops, and one XOR level less at
H6), and the constant top Booth sign lost its flop. Synthesis was also given a
lower price on SLVT. It gave 78,883 cells, 22,675 flops and 2.2% SLVT.

Placement with the same setup repair as r06 came out slightly worse, at
-67.1 ps and -3.36 ns. The member index improved from -48.8 to -27.5 ps, but
the block compares went from -48.1 to -63.1 ps: the compare copy still fans
out to sixteen compares through 380 ps of INVx1 and BUFx2 repeaters, which
the repair did not upsize. Its log said why::

    [INFO RSZ-9933] Room was not short (9354 um^2 free, 60.6 % of the cells):
    further steps gained less than they cost. At this slack 1 % of the period
    is worth 1.2 % of area.

So the repair priced area far above period for a block whose free area is
sized for 62% utilization anyway. r08 changes that price.
