r17 to r21: hold repair on missed ends, enable tree on the final placement, RTL without constant flops
=======================================================================================================

r17 is r16's flow with three changes: every hold repair pads only the ends that
miss the margin, the scan enable tree is built on the timing-driven placement
(its leaves had kept the first placement's clusters, which is what left four
enable pins 88 um apart on one small buffer in r15), and the setup stage no
longer splits every net over 40 um. r17 used the frozen netlist of r15.

r18 is r17's flow on the RTL without constant flops (50 flops that only ever
held zero, and 456 more that synthesis then dropped; 78,953 cells, 22,169 flops,
12,585 um2). r19 is r18 with the outline sized for the growth that r17 measured.
r20 mends the scan chain order (below) and r21 taps the input registers' gates
to the mean instead of 15 ps ahead of it; r21 is the layout that ``make layout``
builds.

Hold buffers by stage and by path (final layouts, own script hold_buffers.tcl):

=====================  ========  ========  ========  ========  ========  ========
                       r15       r17       r18       r19       r20       r21
=====================  ========  ========  ========  ========  ========  ========
after the tree         12,416    2,857     43        44        n/r       13
at global route, SS    9,138     3,444     3,473     4,167     4,018     5,349
routed, FF             6,135     4,380     6,797     5,485     6,104     3,246
in the final layout    27,770    10,695    10,337    9,697     10,224    8,604
area (um2)             2,237.7   773.7     761.4     661.8     692.1     635.1
input to register      12,350    4,867     4,606     4,002     4,339     4,829
to scan inputs         7,814     504       508       360       403       381
register to register   7,337     5,266     5,190     5,273     5,405     3,323
register to SRAM       191       31        20        30        n/r       71
=====================  ========  ========  ========  ========  ========  ========

In r15 the tree stage's count includes its explicit hold repair; from r17 on it
is what the setup repair inserted for hold on its own. The standard cell area fell from 18,110 um2 (r15) to 16,386 um2 (r17), which
left r17 at 56.4% of the free area, under the 59% that the own cell check
allows. Tree, repair and hold buffers took 14.4% of the scan netlist's area in
r17 (16,386 against 14,319 um2), so the floorplan script now sizes the band for
15% instead of 26%. The outline of r19 is 268.272 x 381.240 um (102,276 um2),
with a west band of 47.628 um and the notch 107.298 x 171.450 um from
(160.974, 209.790).

=====================  ==========  ==========  ==========  ==========  ==========
                       r17         r18         r19         r20         r21
=====================  ==========  ==========  ==========  ==========  ==========
setup, SS, extracted   +36.0 ps    +29.1 ps    +33.3 ps    +27.2 ps    +16.2 ps
hold, SS, extracted    +3.1 ps     +13.9 ps    +6.5 ps     +4.3 ps     +6.1 ps
overflow, global       16 edges    19 edges    26 edges    20 edges    19 edges
router violations      0           0           0           0           0
cells (no fill, taps)  99,029      100,541     98,981      97,457      95,951
cell area (um2)        16,385.8    16,198.0    16,027.5    15,955.9    15,909.7
utilization            56.4%       56.2%       60.9%       60.7%       60.5%
SLVT                   6.4%        6.4%        7.0%        7.7%        7.7%
=====================  ==========  ==========  ==========  ==========  ==========

The scan enable's slews were read by sign-off on r18 (electrical, every mode
and corner): every pin within its limits, where r15 had four enable pins at
441 ps.

r19 failed the equivalence proof of the final netlist (NOT-EQUIVALENT at the
group copies' SRAM enables), and sign-off's workload run on it missed member
lookups. Proving the netlist after each step of the tree stage put the fault in
the chain reordering: where repair had placed inverter pairs between a chain's
last flop and its scan_out buffer, the reordering moved the first inverter's
input to the new last flop, and that inverter also drove functional loads. In
r20 scan_out gets a buffer of its own for the new end, and the old repeaters
are only cut off the port. r20 and r21 prove equal to the RTL (own equivalence proof), and
the shift simulation passes through every chain of r20 (24 chains of 917 to
924 flops).

The tree of r19 is read by the own clock check at SS on the extracted layout:
all registers 360.2 to 429.4 ps (mean 399.9), the header and configuration
input registers 360.2 to 420.7 ps (mean 371.2), the output registers 390.1 to
425.8 ps (mean 419.5). The input registers' gates, tapped 15 ps ahead at the
tree on placement estimates, ended 20 to 40 ps ahead after routing, past the
window of 33.9 ps, because the repairs after the tree delay the ungated
registers more. r21 taps them to the mean; at SS its input registers read 381.4
to 421.4 ps and its output registers 395.2 to 422.5 ps against a mean of 404.2
ps (all registers 381.4 to 428.6 ps), within the window.
