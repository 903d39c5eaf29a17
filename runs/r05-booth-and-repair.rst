r05: Booth member index, block priority at H2, setup repair at placement
========================================================================

The RTL for this run recodes the group size as radix-4 Booth digits at H6,
so the member index sums nine rows in four compressor levels instead of
seventeen in six; the lowest-match priority moved to H2 with the block
lengths sampled at H1; and the configuration engine selects the returned
word with one flop per 16 bits of each copy. The bank group was still the
version of r03. Synthesis gave 79,863 cells and 23,023 flops.

Placement without setup repair gave -497.9 ps. The placement stage then got
a setup repair (sizing, buffering and logic restructuring, SLVT allowed) after
legalization, and the same design reached:

===============================  ============  ============
figure                           no repair     setup repair
===============================  ============  ============
worst slack                      -497.9 ps     -115.2 ps
total negative slack             -48.1 ns      -13.0 ns
cells on the free area           59.9%         59.4%
SLVT share                       0.2%          0.2%
===============================  ============  ============

After repair the worst endpoints were the bank group's configuration read
data (-115 ps) and return entry (-77 ps), which the restructured bank group
of r06 addresses, and the lane's member index sum and carry (-85 ps), CRC
stage 2 (-59 ps) and block compares at H1 (-57 ps). The member index path
now spends 350 ps on the wire from the H6 hash flop to the Booth selects,
more than in the logic, because each lane's cells spread beyond the west
band into the spine.
