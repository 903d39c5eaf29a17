r04: register copies per lane and a carry-save member index
===========================================================

Synthesis gave 80,055 cells and 22,787 flops, since every lane now holds its
own copy of the seed and the locator registers (3,300 more flops) and the
member index leaves H7 as a 29-bit sum and carry. The standard cells grew to
12,666 um2, so the outline grew with them::

    die 263.844 x 378.000 um (99733.0 um2); west band 43.200 um
    planned utilization of the free area: 62.1%

Placement without setup repair gave a worst slack of -465.0 ps and a total
of -49.7 ns.

==========================================  =========  =========
endpoints                                   r03        r04
==========================================  =========  =========
lane block match at H1                      -706.7 ps  -131.5 ps
lane member index at H7                     -208.3 ps  -130.8 ps
bank group configuration read data          -290.4 ps  -465.2 ps
configuration engine read word              (met)      -125.0 ps
==========================================  =========  =========

The block match now fails on the compare and the lowest-match priority in
one stage. The member index path still spends 220 ps of buffers between the
H6 hash flop and the partial products before six full-adder levels. The
configuration engine's read word select, one flop per copy, drove 96
multiplexer inputs across the spine. Those three went into the RTL for r05.
