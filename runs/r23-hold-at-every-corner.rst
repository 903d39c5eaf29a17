r23 and r24: hold read as sign-off reads it, repaired at every corner
=====================================================================

Release 1.0 (r21) passed sign-off with +0.26 ps of hold at FF and +1.6 ps at
SS, where the flow's own reports read +5 ps at FF after its repair and +6.1 ps
at SS. A block's hold inside flat chip timing reads 4 to 6 ps worse than the
block alone, so the aim of this pass is at least 5 ps at every corner in both
modes, and the flow's figure within 1 ps of sign-off's.

The gap between the flow and sign-off
-------------------------------------

Sign-off's worst hold path at FF on r21 runs from
``g_lane[0].u_lane.inner_source_h3[83]`` to ``key_h4[251]``. The same path was
timed in OpenSTA with the same netlist, libraries and ``func.sdc``, once on the
flow's SPEF and once on sign-off's::

   flow's SPEF       5.1761   slack (MET)     worst hold of the design  +4.99 ps
   sign-off's SPEF   0.2570   slack (MET)     worst hold of the design  +0.26 ps

So the parasitics alone make the 4.7 ps. On the clock net ``clknet_2_0_0_clk``
the router's extractor gives 22.7 fF and the open extractor that sign-off runs
gives 25.0 fF, with the same wire resistance. Setting the kit's via resistances
on the cut layers before the router's extraction (commit 89b23e8) changed
nothing: its SPEF of r21's routed design came out byte for byte the same, and
that commit's reading was wrong. Neither its coupling reach nor its context
depth moved the capacitance. The flow now extracts every routed stage with the
open extractor, the kit's rules and the kit's via resistances
(``flow/extract.tcl``, 2 min 17 s on r21). Its SPEF of r21 equals sign-off's
line for line. The driving cell and the macro derates are the same in both
sessions and were not the cause.

Repairs on the right parasitics
-------------------------------

On r21's routed design (r21's tree), with the open extractor:

=====================================  ==============  ==============  ==============
routed repairs                         SS setup/hold   TT setup/hold   FF setup/hold
=====================================  ==============  ==============  ==============
FF hold 6 ps, then SS setup and hold   +15.3 / +5.5    +98.1 / +4.5    +117.9 / +5.9
SS, then FF, then TT hold, 6 ps        +13.6 / +5.6    +97.2 / +6.0    +116.9 / +5.9
=====================================  ==============  ==============  ==============

TT needs a repair of its own: its worst ends were header inputs into lane 1's
H0 registers, 1 ps thinner than at SS and FF. Sign-off's slack check on the
second of these read hold +5.53 ps at SS and +5.96 ps at FF in functional mode,
against the flow's +5.6 and +5.9 ps, and setup +14.2 ps against +13.6 ps.

Shift mode now times ``scan_en`` as a tester input. That check also read one
shift hold miss, ``scan_en`` to ``g_lane[0].u_lane.shifted_h3[69]$_DFF_P_/SE``,
by 34.5 ps at SS (1 of 71,667 ends): the repairs had run with ``scan_en`` held
at 0. The hold repairs now lift its case analysis, since the functional test
budget gives ``scan_en`` the same early edge as shift mode.

The clock tree
--------------

On r21 (``make clock-tree-report``'s script, ``scripts/clock_tree_report.tcl``,
on r21's tree and the open extractor's parasitics) adjacent stages of a lane
parted on average 197 ps above their registers, and as much as 310 ps for
``h4`` and ``h5`` of lane 2, which part at ``clkbuf_2_0_0_clk`` 159 ps from the
pin. The trials below ran from r21's placement, through the whole flow with
the repairs above (x2 and x3 with the router's extraction, the rest with the
open extractor):

====  =====================================================  ===========  =========  ===========  =======
run   tree                                                   insertion    SS setup   FF hold      hold
                                                             (SS, mean)   (ps)       (ps)         buffers
====  =====================================================  ===========  =========  ===========  =======
x1c   r21's                                                  445.5 ps     +13.6      +5.9         9,809
x2    clock wires on M5 to M7, BUFx24 root, clusters of 40   429.2 ps     +21.7      -5.2         11,705
x3    as x2, built without timing                            418.7 ps     +45.7      +5.5         8,778
x4    one branch buffer for each lane's 15 clock gates       425.5 ps     +34.7      +3.1         8,043
x5    x3 with lane branches                                  462.7 ps     +29.2      +5.2         10,465
x6    as x3, scan_en repaired                                434.5 ps     +52.0      +5.3         9,503
x7    x5, scan_en repaired                                   463.8 ps       +46.2      +5.5         10,841
x8    x4, scan_en repaired                                   427.0 ps     +38.3      +5.5         8,267
x9    x6 with clusters of 64 over 60 um                      n/r          +27.5      +6.0         10,700
x10   x8 with clusters of 64 over 60 um                      n/r          +10.8      +6.0         8,987
====  =====================================================  ===========  =========  ===========  =======

Upper layers and larger buffers did not cut insertion on this design. The
lane branch (x8) made adjacent stages share more of the tree, 178 ps above
their registers on average with 270 ps at most, and took the
register-to-register hold buffers from 4,193 (x1c) to 2,180. It was taken
into the flow (commit ed3e468) and tried on the inset floorplan of r22.

r23 and r24
-----------

r23 is the whole flow on the inset floorplan with 14% allowed for growth, the
lane branches and a 7 ps hold margin. The lane branch put each lane's H7
registers 44 ps after the crossbar's request registers at SS, and the FF hold
repair put an HB2 cell (41.6 ps) on the D pin of such a register, where setup
at SS had no room for it::

   g_lane[0].u_lane.member_sum[10]$_DFF_P_/CLK     470.50 (SS, late)
   ... adder chain ...
   hold69425/Y (HB2xp67_ASAP7_75t_L)        48.21  1070.66
   hold74200/Y (HB2xp67_ASAP7_75t_L)        41.63  1112.29
   u_crossbar.request_member[11]$_DFF_P_/D          1112.35
   slack (VIOLATED)                                  -28.06

The r24 trials ran from r23's placement with an 8 ps hold margin:

=====  ===========================================  ==============  ==============  ==============  =======
run    tree and repair order                        SS setup/hold   TT setup/hold   FF setup/hold   hold
                                                                                                    buffers
=====  ===========================================  ==============  ==============  ==============  =======
r23    lane branches, SS, FF, TT; 7 ps              -28.1 / +19.9   +116.9 / +12.0  +163.3 / +4.4   n/r
r24a   tree builder's own, SS, FF, TT               +11.9 / +20.1   +135.4 / +13.2  +174.0 / +6.1   11,506
r24b   lane branches, SS, FF, TT                    -55.6 / +20.2   +116.9 / +13.3  +163.1 / +6.5   11,778
r24c   lane branches, FF, TT, then SS               +13.7 / +20.2   +116.9 / +10.9  +163.5 / -0.2   11,726
r24d   branches for H0 to H6 and the CRC gates      +49.2 / +22.4   +134.1 / +14.1  +172.3 / +4.3   11,590
=====  ===========================================  ==============  ==============  ==============  =======

r24a is the only one that closes, and it is released as r24: the clock gates
hang where the tree builder puts them, as in r21. Sign-off's slack check on
r24a read setup +16.6 ps at SS and hold +20.0, +13.1 and +6.2 ps at SS, TT and
FF, the same in shift mode, against the flow's +20.1, +13.2 and +6.1 ps. r24d
shows that the branches without H7 would pay in setup, but its FF hold ended
3.7 ps under the margin and there was no time for another round.

Before and after
----------------

=================================  ==========================  ==========================
figure                             r21                         r24
=================================  ==========================  ==========================
hold, sign-off, SS / TT / FF       +1.6 / +7.3 / +0.26 ps      +20.0 / +13.1 / +6.2 ps
hold, flow at the end              +6.1 ps (SS only)           +20.1 / +13.2 / +6.1 ps
setup, sign-off, SS                +19.1 ps                    +16.6 ps
hold buffers                       8,604, 635.1 um2            11,518, 800.6 um2
  input to register                4,826                       6,484
  register to register             3,323                       4,252
  register to scan input           348                         547
  to SRAM, and mixed               107                         235
clock tree buffers                 1,289                       1,299
insertion at SS (mean, late)       445.5 ps                    419.3 ps
sink spread at SS                  109.4 ps                    128.9 ps
adjacent stages part, above regs   197 ps mean, 310 ps most    201 ps mean, 301 ps most
cell area, no taps or fillers      15,909.7 um2                16,095.4 um2
utilization of the free area       60.5%                       61.7%
=================================  ==========================  ==========================

The r21 tree figures are read on its layout with the open extractor's
parasitics (x1c), the r24 ones on r24. More hold buffers are the price of 8 ps
aimed at three corners instead of 5 ps at one on the router's parasitics.

Not done: a tree whose lane gates share a branch without moving H7 against the
crossbar, and a second FF pass for the ends whose new hold buffers read 2 to 4
ps less once routed and extracted.
