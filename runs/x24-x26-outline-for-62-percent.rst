Trials x24 to x26: the outline derived again for 62%
====================================================

Run r25 (release 1.2) uses 63.4% of the free area, against the specification's
62% within half a point. The floorplan sizes the outline from the synthesised
cell area, the scan swap and an allowance for the tree, repairs and hold
buffers. That allowance is 14%, from r23 and r24, while r25's tree of SLVT
gates took 16.5% (16,547.0 um2 of cells against 14,201.2 um2 for the scan
netlist). Three trials derived the outline again, each in a clone of e08e0ab
with ``make layout`` and one or two settings changed. None was committed.

=====  ===================================  =================================
trial  settings                             where the area goes
=====  ===================================  =================================
x24    allowance 16.5%                      west band 1.5 um wider
x25    allowance 16.5%, spine at least      die 2.4 um taller (spine and
       40.7 um (38.0)                       notch), band 0.1 um wider
x26    allowance 15%, spine at least        die 0.8 um taller, band 0.16 um
       39.1 um (38.0)                       wider
=====  ===================================  =================================

The floorplan takes the extra free area in the west band unless the spine's
minimum height makes the die taller first. The notch stays 40% by 45% in
every trial::

   r25   die 267.894 x 381.240 um (102131.9 um2); west band 47.250 um; free area 26107.5 um2
   x24   die 269.406 x 381.240 um (102708.3 um2); west band 48.762 um; free area 26682.9 um2
   x25   die 268.002 x 383.670 um (102824.3 um2); west band 47.358 um; free area 26683.8 um2
   x26   die 268.056 x 382.050 um (102410.8 um2); west band 47.412 um; free area 26328.2 um2

Results
-------

x24 stopped at global route, over the flow's own limit::

   global route: 38 gcell edges over capacity, by at most 5 tracks
   [INFO GRT-9011] Tightest area (50.2, 279.3) (52.4, 281.6) um: 123% of what detailed routing can fill; 5.6% of the die is above 100%.
   Error: 8_grt.tcl, 57 global route leaves 38 gcell edges over capacity

x25 and x26 ran to the final stage. Figures from each build's own reports
(``make hold-buffers``, ``make clock-tree-report``); slack at SS unless named:

===============================  ============  ===========  ============  ============
figure                           r25           x24          x25           x26
===============================  ============  ===========  ============  ============
setup after placement            +26.5 ps      +0.3 ps      +15.3 ps      +12.8 ps
setup after the tree             -58.5 ps      -88.5 ps     -42.8 ps      -100.5 ps
setup at global route            +46.2 ps      -7.7 ps      -7.0 ps       +3.4 ps
global route overflow            16 edges, 2   38 edges, 5  15 edges, 2   30 edges, 3
final setup                      +69.6 ps      not run      +29.9 ps      +18.2 ps
final hold SS / TT / FF          +17.5 / +13.3 not run      +22.2 / +13.2 +19.2 / +12.3
                                 / +7.3 ps                  / +7.7 ps     / +5.0 ps
cells, area                      101,092,      not run      98,329,       100,216,
                                 16,547.0 um2               16,242.2 um2  16,360.0 um2
growth over the scan netlist     16.5%         not run      14.4%         15.2%
utilization of the free area     63.4%         not run      60.9%         62.1%
hold buffers                     11,053        not run      8,802         11,060
register insertion, mean         354.3 ps      not run      359.0 ps      364.9 ps
register spread                  51.2 ps       not run      57.5 ps       55.6 ps
SRAM clock pins from the mean    -78.2 to      not run      -117.4 to     -81.1 to
                                 -7.0 ps                    -17.9 ps      -7.3 ps
===============================  ============  ===========  ============  ============

x26 meets 62% within half a point at the end of the flow. x25 overshot: with
more room, the repairs took fewer cells (hold buffers 8,802, of which 2,954
register to register, against 4,440 in r25), so it ended at 60.9%, and one of its
SRAM clock pins sits 117.4 ps ahead of the register mean, where the tree aims
at 40 and 60 ps (in trial x23 a pin over 100 ps ahead failed sign-off's clock
check). x26 keeps r25's tree figures within a few
picoseconds, but its FF hold of +5.0 ps leaves no margin over the
specification's 5 ps, and its global route overflow (30 edges by up to 3
tracks) is above r25's.

Cause
-----

The cell area after the repairs does not follow the outline in one
direction: the wider band of x24 lost setup at every stage and overflowed, and
the taller spine of x25 took fewer hold buffers, while x26, between them,
took as many as r25. The tightest gcells of every
trial lie where the west band meets the macro columns (x near 50 um), as in
r16's record. We did not trace which nets make the difference between the
trials.

Sign-off's slack check on x26
-----------------------------

``signoff run signoff/maardu_ecmp.toml --only slack -j 8`` on x26's build
passed, 36 of 36 items::

   setup/func/SS   0.030176 ns, g_bank[3].u_bank_group.g_macro[2].u_sram.u_macro/rd_out[53] to g_bank[3].u_bank_group...
   hold/func/SS    0.019194 ns, g_lane[1].u_lane.entry_h3[26]$_DFF_P_/QN to g_lane[3].u_registers.locator_prefix[...
   hold/func/TT    0.012376 ns, u_config.member_read_start[3]$_SDFF_PP0_/QN to g_bank[3].u_bank_group.pending_data...
   hold/func/FF    0.006342 ns, hdr_group[6] to g_lane[0].u_lane.group_h0[6]$_DFF_P_/D

Sign-off reads setup 12.0 ps better than the flow (+30.2 against +18.2 ps)
and FF hold 1.3 ps better (+6.3 against +5.0 ps), on an input path, so the
flow's figures are not within 1 ps of sign-off's on this layout as they are on
r25. SS and TT hold agree within 0.1 ps. We did not find out why; the flow's
reference register for the port budgets is the first place to look.

Not run
-------

Sign-off on x24 and x25, and every sign-off check but slack on x26. None of the trials is
released: a new outline needs ``make signoff`` and a release run, which the
session had no time for, and would move the pins and the integration notes.
