r14: band sized for the measured growth
=======================================

The floorplan allowance for tree, repair and hold buffers went from 10% to
the 26% that r13 measured, so the band widened to 54.3 um and the die to
276.0 x 381.2 um (105,220 um2, notch 110.4 x 171.5 um). Scan enable leaves
hold at most 20 loads, and the port buffers are dont_touch.

==================================  ============  ============
stage (slow corner unless noted)    setup WNS     hold WNS
==================================  ============  ============
placement, ideal clocks             -147.8 ps     n/a
clock tree, placement estimates     2.5 ps        11.4 ps
global route (53 edges, 4 tracks)   22.5 ps       14.5 ps
detailed route, fast corner         n/a           -10.3 ps
final, extracted                    29.1 ps       19.5 ps
==================================  ============  ============

Detailed route and both repair routes ended with 0 violations. Hold buffers:
12,416 after the tree, 9,138 at global route, 6,135 at the fast corner. Own
check-cells: 117,228 cells, 18,108 um2, 62.3% of the free area (target 62%),
SLVT 6.8%. Every own check passed on this layout.

Sign-off run 3 (whole, on this layout) was ended by the machine's memory
limit after 65 minutes, while the constraint audits ran beside a second run.
What it had judged by then::

    PASS  size, design, placement, bench, structure, coverage, grid, crossings, equiv,
          mutants, gatesim, macros, lvs, parasitics, slack (36 of 36), corners, rtl,
          power, routing, drc
    N/A   antenna (the kit has no antenna rules)
    OPEN  electrical   fail slew/func/SS: 33 pins over; worst g_bank[0].u_bank_group.return_entry[9]/SE 0.4111 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 3.6364 % (at most 3), 25.5 mV at clkbuf_3_0__f__027355_ (0.702, 133.65)
                       fail drop/VSS: 3.847 % (at most 3), 26.9 mV at hold71234 (0.243, 9.18)

Clocks, sdc, constrained, exceptions and record were not reached.
