r16: clock tree, scan order and hold repair reworked; trials behind it
=======================================================================

Run r15 carried 27,770 hold buffers (2,238 um2, 12% of the cell area). The
own script ``scripts/hold_buffers.tcl`` sorts them by the kind of path they
sit on, and on r15's final layout it gave:

==============================  ========
path                            buffers
==============================  ========
input to register               12,350
register to scan input           7,814
register to register             7,337
register to SRAM                   191
other                               78
==============================  ========

Three causes were read from the paths.

Inputs. An input's hold check launches at the reference register that the
port budgets count from and captures at the port register, with no credit for
the clock path that the two share. A header input at H0 of lane 2 on r15's
placement (tree built, no hold repair, SS, placement parasitics)::

   313.51   reference clock arrival (early), input delay 0
   315.18   data arrival at bytes_h0[363]/D
   384.75   capture clock arrival (late), through the h0 gate's branch
     8.00   uncertainty, 0.00 clock reconvergence pessimism, 6.12 hold time
   -83.68   slack

Half of this is the 5% derate on both sides of about 370 ps of insertion,
the rest the h0 gate's branch arriving after the mean. Before any repair 2,456
of the 2,722 ends that missed hold at SS were header inputs.

Scan inputs. The chains were stitched by location before the tree existed, so
a step between two flops crossed from one leaf net to another 9,547 times. At
the fast corner a direct QN to SI step meets hold only on a shared leaf.

Registers. After the tree the tree builder reports 18.4 ps of skew, but the
setup repair that follows moves clock arrivals: the registers behind the small
clock gates (stages H5 to H7, the result registers and the bank groups' gates)
came 30 to 70 ps after the rest, and the same repair then inserted about 2,900
hold buffers for what it had moved.

Trials, each on r15's or r14's placement
----------------------------------------

==============================================  =====================================================
trial                                           result
==============================================  =====================================================
tap every clock gate by its registers' arrival  taps on the upper nets slowed the whole tree: the
(four rounds)                                   ungated mean went from 372 to 415 ps and the largest
                                                gap from 24 to 53 ps; kept for the four input gates
                                                only, where three rounds meet 5 ps
tree without skew limit (-max_skew 0)           registers 381 to 459 ps after the setup repair
setup repair without its last steps             registers 369 to 447 ps, setup -35.6 ps
setup repair without cell moves                 registers 368 to 449 ps, setup -105.2 ps
the tool's own tree repair                      skew 142.4 to 141.0 ps, no change
chains in leaf order                            leaf changes along the chains 9,547 to 1,485; scan
                                                input ends missing hold at SS 71, from about 2,500
==============================================  =====================================================

So the flow changed as follows. The four gates of the header input registers
take their clock from the tap that brings their registers 15 ps ahead of the
ungated registers' mean. Each chain is put in leaf order after the tree. The
clock tree stage repairs setup only, the hold repair at the slow corner waits
for the global routes and the one at the fast corner for the extracted routed
design, and both may use the kit's hold delay cells (HB1xp67 to HB4xp67), which
the platform's pattern bars from every other repair. Each channel island keeps
a place for its clock buffer while the logic is placed. One more M5 strap pair
stands 3 um in from the west edge for the IR drop. The global route keeps back
less on M2, M4 and M6 (see below). The scan enable's slew repair at the end
also split long nets (at most 40 um of wire).

Result
------

r16 routed with 0 router violations and 24 gcell edges over capacity at global
route. Hold buffers after the fast corner's repair: 19,696 (1,258.7 um2), of
which 6,159 on inputs, 1,070 on scan inputs and 11,974 between registers. The
run then failed in the setup stage: splitting every net over 40 um changed
32,616 cells and the incremental global route stopped on congestion
(GRT-0232). The scan enable's long nets came instead from the enable tree
being built on the first placement; later runs build it on the timing-driven
one and drop the wire limit.

The fast corner's repair was the largest single source: 8,419 buffers where
264 ends missed hold (worst -19.4 ps). Trials on r16's routed database at the
fast corner:

=============================================  =====================  =======
repair                                         ends repaired          buffers
=============================================  =====================  =======
the tool's default, margin 0                   264                    7,092
the tool's default, margin 2 ps                582                    7,301
the tool's routed repair, margin 0             257                    7,041
the tool, ends that miss only, margin 2 ps     582                    470
OpenROAD's repair, margin 0 (DEF)              222                    86
=============================================  =====================  =======

By default the tool also pads ends that meet hold narrowly. Every hold repair of
the flow now pads only the ends that miss the margin.

Global route overflow
---------------------

The overflowing gcells of r14 to r16 lie where the west band meets the macro
columns, at the gaps between stacked macros (y about 85, 253 and 295 um), on M2
and M4. The nets there are SRAM read data going to read multiplexer cells that
legalization had put into the band at those heights, since the channel islands
were full: for example BG1's far-tier read data at x 128 um into an AO222 at
x 52.9 um. Trials of the first global route on r14's and r16's trees:

==========================================================  ======  ======
adjustment                                                   r14     r16
==========================================================  ======  ======
M2 0.4, M3 0.3, M4 0.15, M5 0.2, M6 0.05, M7 0.2 (before)    40      n/r
the same, gaps between stacked macros closed on M2 to M5     40      n/r
the same, 150 rounds instead of 50                           40      n/r
M2 0.3, M4 0.1, M6 0.0                                       19      15
M2 0.3, M4 0.1, M6 0.0, gaps closed                          n/r     15
==========================================================  ======  ======

The lower adjustments are kept; the overflow left has the same cause, which
these runs did not remove (see r17 and later).

Crossbar held below the notch's corner
--------------------------------------

The crossbar's 714 registers were held by a region below the notch's inner
corner, in two sizes, and judged at global route (the bank group table on the
global route stage's database, placement-estimated parasitics, SS):

====================  ===================  ===================  ===================
                      no region (r16)      26 x 18 um           44 x 30 um
====================  ===================  ===================  ===================
crossbar centroid     (230.1, 195.1)       (164.5, 199.8)       (168.9, 193.7)
BG0 distance, slack   273.8 um, -17.3 ps   212.9 um, +20.7 ps   211.1 um, -7.6 ps
BG1 distance, slack   201.0 um, -140.2 ps  140.3 um, -63.6 ps   138.3 um, -58.0 ps
BG2 distance, slack   142.8 um, +15.2 ps   213.2 um, +34.2 ps   202.6 um, +66.0 ps
BG3 distance, slack   228.0 um, -21.7 ps   157.6 um, -0.2 ps    168.2 um, -10.2 ps
overflowing edges     24                   142                  200
setup after repair    +12.3 ps             +20.0 ps             -24.6 ps
====================  ===================  ===================  ===================

The region shortens the farthest bank group's wires by 60 um and helps every
group's slack, but the crossbar, the bank group wiring and the region's other
cells then crowd the spine at the notch corner (M2 overflow 155 there with the
smaller region), which stopped both runs at global route. The crossbar is left
where placement puts it.
