r02: member index stage rewritten
=================================

Synthesis of the RTL after the member index change of r01 gave 66,282 cells,
19,296 flops, 10,693 um2 of standard cells and 2.9% SLVT. The flop count grew
by 162 against r01 because the configuration engine now registers the read
data that comes back from the table copies, while the lane lost 30 flops per
lane at H6.

=====================  ===========  ===========
figure (ideal clocks)  r01          r02
=====================  ===========  ===========
worst slack            -147.5 ps    -84.6 ps
total negative slack   -13,906 ps   -5,101 ps
=====================  ===========  ===========

The failing endpoints are now the member index registers of three lanes
(down to -84.6 ps) and one lane's port select register at H3 (-55.6 ps).
Synthesis's own layout estimate says the clock is met with 2 ps to spare.
These are synthesis figures only, before placement, repair and scan; the
placed run judges them.
