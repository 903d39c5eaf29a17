r03: first placement
====================

The first run of the flow through placement took the netlist of r02 (66,282
cells) onto an outline computed from the macro rows and the cell area::

    cell area 10693.3 um2, scan swap +1406.7, tree and repair +10%: planned 13310.0 um2
    free area needed at 62%: 21467.7 um2
    die 251.100 x 378.000 um (94915.8 um2); west band 30.456 um
    notch 100.440 x 170.100 um from (150.660, 207.900), 40.0% x 45.0%

The placement stage ran timing-driven global placement, design repair and
legalization, but no setup repair. Worst slack was -706.7 ps and the total
negative slack -41.6 ns. The failing endpoints fell into four groups:

==================================================  =========  ==========
endpoints                                           worst      count
==================================================  =========  ==========
lane block match at H1 (``block_length_h1``)        -706.7 ps  12
group macro pins (one ``ce_in``, ``addr_in``)       -439.1 ps  16
bank group data at H11 (return, hold, read)         -393.4 ps  171
lane member index at H7                             -208.3 ps  52
==================================================  =========  ==========

The block match path spent 880 ps in buffers between a destination bit at H0
and the compares, because the compares sat next to the one set of 1,024
locator prefix flops in the register file while the four lanes' H0 registers
stood along 378 um of the west band. In the bank group, one select flop per
macro drove 160 data gates spread along the macro's 84 um pin edge, and its
buffer tree alone took 540 to 700 ps.

The fixes went into the RTL before the next run: a copy of the configuration
registers in every lane (r04), and per-macro select flops in the bank group
and group copy (r06).
