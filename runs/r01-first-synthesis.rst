r01: first synthesis
====================

The first synthesis of the whole RTL, flat, at the SS corner with the clock of
678 ps, gave 65,896 cells, of which 19,134 are flops and 40 are macros. The
standard cells cover 10,626 um2 and the macros 49,534 um2. SLVT is 2.7% of
the cells.

Synthesis times paths with ideal clocks and fan-out wires before any repair.
On that basis the worst slack was -147.5 ps and the total negative slack
-13,906 ps. Its own layout estimate said the clock was met with 1 ps to spare.
Every failing endpoint was a lane's member index register (H7)::

    Startpoint g_lane[2].u_lane.entry_h6[22]   (group entry size bit, H6)
    Endpoint   g_lane[2].u_lane.member_index[8] (H7)
      INVx1 fanout 18, BUFx2, AO33x2 fanout 17 ...  300 ps
      FAx1 chain and carry ...                      788 ps arrival
      required 640 ps, slack -147.5 ps

The stage carried the 32-bit hash and the size twice, once masked by each
hash half, so each partial product was an AND-OR of two hash bits and the
adder summed sixteen rows written as a serial chain. The first 300 ps went to
the fan-out of the size bits and the masking before the first full adder.

Two decisions came from this run. The scan chain count is 21, the flop count
over 950 rounded up, so the top parameter and the specification changed from
the plan's estimate of 16. And the member index stage was rewritten: the CRC
stage now selects the hash half and registers 16 bits at H6, and the member
index is one 16 by 13 multiply with the base added in the same expression, so
the tool plans a single adder tree (r02).
