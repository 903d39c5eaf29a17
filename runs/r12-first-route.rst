r12: first detailed route and the first whole sign-off run
==========================================================

The floorplan of r11 with a 2 um clear strip in the band beside the north
block (die 266.4 x 378.0 um), south-edge pins on M3, and islands kept 0.3 um
clear of the macros. Placed slack with ideal clocks was -133.4 ps, after the
tree -13.2 ps, and after repair at global route -7.8 ps setup and +6.1 ps
hold, with 24 gcell edges over capacity by at most 2 tracks.

Detailed route took 80 s on 8 threads and left 32 violations after 13 rounds
(14,135 in the first). All 32 are M4 spacing faults and shorts at the
corners where two macros of a column abut, next to the islands::

    Metal Spacing M4 63.4880 85.0080 net:_026388_ inst:g_bank\[0\].u_bank_group.g_macro\[2\]...
    Short M4 136.3570 85.0560 net:_025108_ inst:g_bank\[1\].u_bank_group.g_macro\[0\]...

A pin near the top of the lower macro and the lowest pin of the upper one
(rd_out[0], 0.048 um above its edge) lie too close for the router to reach
both. A first trial of the same route, with the south-edge pins on M5 and M7
and islands against the macros, had 203 violations, most of them the pins
beside M7 straps and the island rows' rails against the macro obstructions.

Extraction after the route, slow corner: setup +30.0 ps, hold +4.1 ps. The
hold repair stage (then at the slow corner, margin 5 ps) changed 3,354 cells.
The final stage placed filler of the three flavors; decap is left out, since
its metal would meet routed wires.

The first whole sign-off run on this layout (excerpt)::

    PASS  placement, grid, antenna, macros, corners (their pending rows were stale)
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.005241 ns, hdr_bytes[1132] to g_lane[2].u_lane.bytes_h0[364]; 302 of 50398 endpoints miss
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 20789 pins over; worst g_bank[3]...read_data[25]/SE 1.131 ns (at most 0.32)
            fail port_buffers: hdr_valid[3]
    OPEN  lvs          fail shorts: VSS to _023316_ to _024980_
    OPEN  rtl, equiv, structure, crossings, gatesim (final), power, ir, parasitics:
            the netlist could not be read: the SRAM clock buffers and their nets had the same names

Setup passed in both modes at every corner. The fixes that followed, all in
the next run: nets of the SRAM clock branches get names of their own; the
scan enable's leaves take 5 um tiles (about 23 loads each, against 102); an
input that reaches more than a register's data pin gets a buffer; macros of a
column stand 0.96 um apart (half of that between the two group macros of a
tier); the last hold repair runs in a session with the fast views alone.

A session with both corners loaded, tried on the way, found 14,599 hold
misses after the tree and put in 18,652 hold buffers. Sign-off, which times
one corner a session, found 302 on a layout repaired at the slow corner
alone: with both loaded, the clock gates' branches took the slow latency at
the fast corner too, as the tool notes of the sign-off command warn. That run
was stopped; it also overflowed global routing (114 gcell edges, 6 tracks).
