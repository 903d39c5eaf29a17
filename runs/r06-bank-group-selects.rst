r06: per-macro selects in the bank group and group copy
=======================================================

The bank group and the group table copy now keep a select flop for every 32
data bits of every macro, choose the entry at each macro before the macro
select, and hold the bypass and hold flags per entry. Synthesis gave 81,583
cells and 23,319 flops; the outline was 266.0 x 378.0 um with a west band of
45.4 um.

====================================  ============  ============
figure (placement with setup repair)  r05           r06
====================================  ============  ============
worst slack                           -115.2 ps     -57.2 ps
total negative slack                  -13.0 ns      -2.57 ns
bank group read data at H11           -115.5 ps     -43.4 ps
bank group return entry at H11        -77.4 ps      -57.3 ps
lane member index sum at H7           -85.4 ps      -48.8 ps
lane block compares at H1             -57.4 ps      -48.1 ps
CRC stage 2 at H6                     -58.8 ps      -39.5 ps
====================================  ============  ============

The select buffer trees are gone from the bank group paths. What is left of
them is the SRAM read (240 ps) and the OR across macros to a register in the
spine, up to 170 um away for the far tier of BG3. In the lanes, the block
compares still lost 330 ps to buffering between the H0 destination flops at
the pins and the sixteen compares, and the member index lost 220 ps between
the hash flop and the Booth selects, so each of these got a register of its
own beside its logic for r07.
