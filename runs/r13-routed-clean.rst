r13: a clean route, hold at the fast corner, and the second whole sign-off run
==============================================================================

Flow of commit 236cc01 on RTL a97ba11: macros of a column 0.96 um apart, the
first M5 straps a pitch in from the west edge, scan enable leaves on 5 um
tiles, port buffers, and hold repair in a session of the fast views alone
followed by setup repair at the slow corner. Die 265.8 x 381.2 um.

One route of this floorplan before the strap change ended with 731 router
faults, every one of them within 1 um of the west edge: a set of M5 straps
fell at x = 0.17 um, and the M4 pads of its vias met the header pins there.

==================================  ============  ============
stage (slow corner unless noted)    setup WNS     hold WNS
==================================  ============  ============
placement, ideal clocks             -143.9 ps     n/a
clock tree, placement estimates     -19.7 ps      10.8 ps
global route (50 edges, 3 tracks)   26.7 ps       16.2 ps
detailed route, fast corner         n/a           -10.3 ps (1,588 misses)
after hold repair, slow corner      -21.8 ps      18.1 ps
after setup repair, slow corner     10.9 ps       18.1 ps
==================================  ============  ============

Detailed route left 0 violations, and so did the two repair stages' routes.
The hold repair added 7,131 buffers and rerouted 13,992 nets; the setup
repair changed 14 cells. The worst setup path after the hold repair was lane
0's member carry into the crossbar's request register.

The second whole sign-off run (build/signoff-run2), excerpt::

    PASS  slack, gatesim, rtl, equiv, structure, crossings, routing, drc, lvs, power, ...
            (each reported as FAIL only because its pending row was stale)
    OPEN  electrical   fail slew/func/SS: 73 pins over; worst g_lane[3].u_group_copy.lookup_entry[8]/SE 0.4861 ns (at most 0.32)
                       fail port_buffers: hdr_valid[1], hdr_valid[3]
    OPEN  ir           fail drop/VDD: 3.7047 % (at most 3), 25.9 mV at clkbuf_leaf_6__027297_ (0.594, 224.91)
                       fail drop/VSS: 3.6877 % (at most 3), 25.8 mV at hold70331 (0.243, 8.1)

Setup and hold passed in both modes at every corner. The rtl check proved
all but 900 of 73,360 compare points (the CRC partial words) and held those
over 20,000 random cycles.

The project's own checks on this layout: scan shift through all 24 chains
(940 to 945 flops) passed, the reset run from unknowns passed on the RTL and
both netlists, the clock check passed (SRAMs 43 to 75 ps ahead of the
registers they exchange data with, at most 40 ps behind their latest one),
and check-cells failed: 71.1% utilization against 62%, with 118,440 cells
and 18,015 um2. Tree, repair and hold buffers were 25.8% of the scan
netlist's cell area, where the floorplan allowed 10%; nearly all of them are
hold buffers on the paths from the inputs, whose minimum delay of 0 counts
from the mean clock arrival (12,416 at the tree, 9,138 at global route and
6,135 at the fast corner in r14). The next run sizes the band for 26%.
