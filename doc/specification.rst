Maardu-ECMP specification
=========================

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Each of its lanes takes one packet
header per clock, parses the compressed-SID destination, builds a 444-bit flow
key, hashes it with a seeded CRC-32, reads the lane's own copy of the group
table and then one copy of the member table through a rotating crossbar. Every
lane returns one result per clock, so four lanes give 5.9 billion lookups per
second at 1.475 GHz.

The block is one flat level, ``maardu_ecmp``, built in ASAP7 for a clock of
678 ps. The number of lanes is the top parameter ``LANES`` (4; 2 and 3 are also
accepted). Everything below is written for four lanes. With fewer lanes the
member table keeps one copy per lane, the group table one copy per lane, and
the crossbar rotates modulo ``LANES``.

The ports, their timing and the outcome of requests that meet on one resource
are given in the interface specification. This document gives the function.

Lane pipeline
-------------

A header is captured in the lane's input register at an edge that we call H0.
The stages below count clock edges from H0. Results leave from the result
register at H13, so the latency from the input pins to the result pins is 13
cycles, and every lane accepts a header in every cycle.

======  ==================  =========================================================
edge    stage               work done before this edge, registered at it
======  ==================  =========================================================
H0      input               all header fields, beside the west pins
H1      block match         16 masked compares, with the block lengths sampled; outer
                            Next Header and SRH decode; the group table captures the
                            group word address
H2      shift and offsets   lowest matching block, active micro-SID, shifted
                            destination, inner offset; group entry registered
H3      inner select        inner source, destination and protocol
H4      key                 L4 ports, 444-bit key
H5      CRC stage 1         partial XOR trees of the key; seed term
H6      CRC stage 2         32-bit hash; the half that the group entry selects; the
                            size recoded as radix-4 Booth digits
H7      member index        ``base + ((hash16 * size) >> 16)`` as a sum and a carry
H8      member request      sum and carry added; lane request register at the crossbar
H9      bank group address  request routed to the bank group that serves the lane
H10     SRAM                the member macro captures its address
H11     bank group data     entry select, macro select, write bypass
H12     lane return         return multiplexer, data back in the lane
H13     result              result register beside the east pins
======  ==================  =========================================================

Two latency bounds are part of the specification: the header input register
(H0) to the key register (H4) is 4 cycles, within the bound of 5, and the lane
request register (H8) to the data registered back in the lane (H12) is 4 cycles
for every bank group, the farthest included, which is the bound.

Header fields
-------------

Each lane receives the outer IPv6 destination ``dst`` (128 bits), the outer flow
label (20 bits), the outer Next Header (8 bits), the 48 bytes that follow the
outer IPv6 header and a 10-bit group index from route lookup. Byte ``i`` of the
48 bytes (``i`` from 0 to 47) is in bits ``[383-8i -: 8]`` of the lane's
``hdr_bytes`` field, so byte 0 is in bits [383:376]. Multi-byte fields are in
network order: the lower byte number is the more significant byte. We write
``B(i)`` for byte ``i``.

Locator blocks
--------------

Sixteen locator blocks are configured. Block ``b`` has a 64-bit prefix, an
enable and a length code ``c`` (0 to 3), which gives ``k = c + 1`` units of 16
bits (16, 32, 48 or 64 bits). Block ``b`` matches when it is enabled and the
top ``16k`` bits of ``dst`` equal the top ``16k`` bits of its prefix. When
several blocks match, the lowest block number wins.

With a block of ``k`` units matched, the active micro-SID is
``dst[127-16k -: 16]``, the 16 bits that follow the block. The destination
leaves as the block, then the bits after the active micro-SID shifted up by 16,
then 16 zero bits::

    shifted = { dst[127 : 128-16k], dst[111-16k : 0], 16'h0000 }

For example, with a /32 block (``k = 2``) and ``dst =
2001:0db8:0100:0200:0300:0000:0000:0000``, the active micro-SID is ``0100``
and the destination leaves as ``2001:0db8:0200:0300:0000:0000:0000:0000``.
With no match, the destination is unchanged. The active micro-SID is consumed
by this node and does not enter the key, so packets of one flow hash alike at
every node whatever they consumed upstream.

Inner header location
---------------------

The outer Next Header ``NH`` selects where the inner header is:

==========================  ==================================================
outer Next Header           inner header
==========================  ==================================================
41                          IPv6 at offset 0
4                           IPv4 at offset 0
43, with ``B(2) = 4``       Segment Routing Header at offset 0; the inner header
                            follows it at offset ``L = (B(1) + 1) * 8``; its type
                            is given by the SRH Next Header ``B(0)`` (table below)
6, 17 or 132                no inner IP header; the transport header is at
                            offset 0 and the protocol is ``NH``
anything else               none
==========================  ==================================================

After an SRH, ``B(0)`` selects the inner header at offset ``L`` in the same way:
41 is IPv6, 4 is IPv4, 6, 17 or 132 is a transport header with that protocol,
and anything else leaves no inner header. Outer Next Header 43 with a routing
type other than 4 leaves no inner header. Version fields are not checked.

Inner fields are taken from the 48 bytes. A field is used only if it lies
entirely within bytes 0 to 47, and an absent field is zero. With the inner
header at offset ``O``:

===========  =========================  =========================================
inner        field                      bytes
===========  =========================  =========================================
IPv6         protocol                   ``B(O+6)``
IPv6         source                     ``B(O+8)`` to ``B(O+23)``
IPv6         destination                ``B(O+24)`` to ``B(O+39)``
IPv6         transport offset           ``O + 40``
IPv4         header length (IHL)        ``B(O)[3:0]``, in units of 4 bytes
IPv4         fragment                   ``B(O+6)[5]`` (MF) set, or the 13-bit
                                        fragment offset ``{B(O+6)[4:0], B(O+7)}``
                                        not zero
IPv4         protocol                   ``B(O+9)``
IPv4         source                     ``B(O+12)`` to ``B(O+15)``
IPv4         destination                ``B(O+16)`` to ``B(O+19)``
IPv4         transport offset           ``O + 4 * IHL``
transport    source port                ``B(T)``, ``B(T+1)``
transport    destination port           ``B(T+2)``, ``B(T+3)``
===========  =========================  =========================================

IPv4 addresses enter the key in IPv4-mapped form (80 zero bits, 16 one bits,
then the 32-bit address, for example ``::ffff:10.0.0.1``). An absent IPv4
address enters the key as 128 zero bits, without the mapped form. Ports are taken only
when the protocol is 6 (TCP), 17 (UDP) or 132 (SCTP), the protocol field itself
is present, the transport header directly follows the inner IP header (the IPv6
Next Header or IPv4 protocol is that transport), and both port fields lie within
the 48 bytes. An IPv4 header with IHL below 5, or a fragment, gives no ports.
When the fragment bytes ``B(O+6)`` and ``B(O+7)`` lie beyond byte 47, the
transport offset does too, so ports are absent anyway.

The offset ``L`` after an SRH is a multiple of 8 from 8 up to 2048. When
``L`` is 48 or more, every field of an inner IP header and every port is
absent. A transport protocol named by the SRH Next Header (6, 17 or 132) still
enters the key as the protocol, as the outer Next Header does, because it is
read from byte 0. Where the inner header is "none", the protocol, addresses and
ports are all zero.

Key and hash
------------

The key is 444 bits, most significant first:

====================  =====  ==========
field                 bits   key bits
====================  =====  ==========
shifted destination   128    [443:316]
flow label            20     [315:296]
inner source          128    [295:168]
inner destination     128    [167:40]
protocol              8      [39:32]
source port           16     [31:16]
destination port      16     [15:0]
====================  =====  ==========

The hash is the CRC-32 with the IEEE 802.3 polynomial ``0x04C11DB7``,
unreflected, over the key from bit 443 down to bit 0, starting from the seed
register, with no final inversion. In C terms, for each key bit ``k``::

    feedback = (crc >> 31) ^ k;
    crc = (crc << 1) ^ (feedback ? 0x04C11DB7 : 0);

Because the CRC is linear, the hardware adds the seed's contribution as a
separate 32-bit term, computed from the seed register at one stage (see
Register sampling).

Group table
-----------

The group table has 1,024 entries of 32 bits. Each lane has its own copy, held
in two ``fakeram_256x64`` macros, so the table uses eight macros. A 64-bit macro
word holds two entries.

==============  ========  =======================================================
entry field     bits      meaning
==============  ========  =======================================================
base            [12:0]    first member index of the group
size            [25:13]   number of members (0 to 8,191)
hash half       [26]      0 uses ``hash[15:0]``, 1 uses ``hash[31:16]``
reserved        [31:27]   ignored, read back as written
==============  ========  =======================================================

Group index bit [0] selects the entry within the word (0 is bits [31:0], 1 is
bits [63:32]), bit [1] selects the macro and bits [9:2] the row. The group word
address used by configuration is the group index bits [9:1]. The macro number
comes from a low bit so that the groups of a small configuration spread over
both macros.

Member table and member index
-----------------------------

The member table has 8,192 entries of 32 bits, kept as one identical copy per
lane. Each copy is a bank group of eight ``fakeram_256x128`` macros (BG0 to BG3,
32 macros in all). A 128-bit macro word holds four entries, entry ``j`` in bits
``[32j+31 : 32j]``.

==============  ========  ==============================
entry field     bits      meaning
==============  ========  ==============================
next hop        [15:0]    ``res_next_hop``
port            [24:16]   ``res_port``
reserved        [31:25]   ignored, read back as written
==============  ========  ==============================

Member index bits [1:0] select the entry in the word, bits [4:2] the macro and
bits [12:5] the row. The member word address used by configuration is the
member index bits [12:2]. Consecutive words lie in consecutive macros, so the
members of one group spread over all eight macros of a copy.

The member index of a lookup is::

    hash16 = hash_half ? hash[31:16] : hash[15:0]
    member = (base + ((hash16 * size) >> 16)) mod 8192

The product is 29 bits wide and its top 13 bits are added to the base. A size
of 0 gives ``member = base``. A group that runs past index 8,191 wraps to 0.
The result carries ``res_hash = hash16``, ``res_member = member`` and the next
hop and port of that member entry.

Crossbar
--------

A rotation counter ``r`` counts modulo ``LANES`` and advances in every cycle. In
the cycle after the edge at which the counter holds ``r``, lane ``l``'s request
register is paired with bank group ``(l + r) mod LANES``, so each bank group
serves exactly one lane per cycle and no two lanes meet. The bank group registers
the request with the lane number as a tag (H9), reads its macro (H10), selects
the 32-bit entry next to its read multiplexers (H11), and each lane's return
multiplexer picks the bank group whose tag names it (H12). Since every copy
holds the same entries, the pairing does not change results.

Table writes, bypass and drain
------------------------------

Every copy of a table (each bank group, and each lane's pair of group macros)
has a pending-write register that holds one word, its word address and a valid
bit. A configuration write loads the pending registers of all copies at the
same edge. From the next cycle on, every lookup of that word in any copy takes
the new data from the pending register (an address compare ahead of the SRAM
edge, and a bypass multiplexer at the data register), so a write becomes
visible to all lanes at one edge.

Each copy then writes its macro in the first cycle in which its own lookup does
not need that macro: the lookup is invalid, reads the other macros, is served
by the bypass (it reads exactly the pending word) or is served by the word hold
described below. The pending register is cleared at that edge. A write is
complete when every copy has drained. A group write is complete only when every
copy has drained and at least 10 cycles have passed since its pending registers
were loaded. That is needed because a header that read the old group entry
still reaches the member table up to nine cycles later, and a following member
write must not become visible to it (for example, a group moved off members 0
to 3, which are then rewritten for another group).

Each copy also keeps a word hold: the address and data of the last word that a
lookup read from its macros. A lookup of that same word is served from the
hold, and the macro is left free for a drain or a configuration read. The hold
is cleared at every pending load and every drain of its copy, and the clear
wins over a fill at the same edge. A hold fill for the pending word is dropped, and a pending word always takes priority over the
hold. A lookup of the word that the lookup one cycle ahead reads from the macro
also counts as a hold hit, since that word lands in the hold at its own macro
edge. So a write under traffic that repeats one word of the same macro drains
two cycles after its load. With the hold, traffic in which every lane repeats
the same one word never blocks a write or a read, and a drain is held back only
by traffic that reads different words of the pending word's macro in every
cycle. Traffic in which the lanes repeat different words of one macro is such
traffic: the rotation gives each bank group a different one of those words in
every cycle, so no lookup hits the hold, and that macro's writes are held back,
and its reads end BUSY, for as long as the traffic lasts. With four lanes, one
flow per lane whose members lie in four rows of one member macro is enough;
with two lanes, two such flows on random members share a member macro once in
eight. A write that is held back stays
visible through the bypass, and the configuration channel waits for it.

The kit's macro models give unknown read data after a cycle in which the chip
enable was low, so read data is used only in the cycle after an enabled read.
The project's simulation model of each macro replaces a word on a write, where
the kit's model ORs it into the old word. Chip enables are held off while the
block is in reset and while ``scan_en`` is high, so scan shift never writes a
table. The tables are not cleared by reset and keep their contents.

Configuration reads
-------------------

A read of member copy ``c`` waits for a cycle in which bank group ``c``'s lookup
does not need the macro that holds the word, reads it through a second entry
and macro select into a configuration read register, and returns that entry. A
read of group copy ``c`` does the same with lane ``c``'s macro pair. With ``C`` the
edge that accepts the read's beat, the read takes the first macro edge from
``C + 3`` to ``C + 64`` at which its copy's lookup leaves the macro free, and
offers its OK response header after the third edge after that macro edge. If
there is no such edge, it offers its BUSY response header after edge ``C + 67``.
So a single free macro edge at ``C + 64`` gives OK, and one at ``C + 65`` gives
BUSY. Traffic in which the lanes repeat different words of one macro leaves that
macro no free edge (section Table writes, bypass and drain), and every read of
it ends BUSY while that traffic lasts; a read repeated after it finds its slot.

Configuration
-------------

Configuration arrives as packets of 64-bit beats on ``cfg_in``, with
``cfg_in_last`` on the final beat. The first beat of a packet is its header:

==========  =====================================================
bits        field
==========  =====================================================
[63:48]     check field, always ``0xEC5A``
[47:44]     opcode
[43:40]     copy number (reads of a table only)
[39:32]     tag, returned in the response
[31:16]     reserved, ignored
[15:0]      address
==========  =====================================================

======  ==============  =====  =========================================================
code    opcode          beats  address and data
======  ==============  =====  =========================================================
1       register write  2      register address [7:0]; data beat holds the value
2       register read   1      register address [7:0]
3       group write     2      group word address [8:0]; data beat holds entry
                               ``2w`` in [31:0] and ``2w+1`` in [63:32]
4       group read      1      group word address [8:0] of copy ``copy``
5       member write    3      member word address [10:0]; the first data beat holds
                               entries 0 and 1 of the word, the second entries 2 and 3
                               (entry ``2n`` in [31:0], ``2n+1`` in [63:32])
6       member read     1      member index [12:0] of copy ``copy``
======  ==============  =====  =========================================================

Address bits above the widths given are ignored, so every table address is
valid. The copy number of a read must be below ``LANES``, and it is ignored by
the other opcodes, since writes go to every copy.

Packets execute one at a time in the order they arrive. The next packet is
accepted only after a write is complete or a read's response has been sent, so
a read after a write returns the new data.

Responses
~~~~~~~~~

Every read gets a response, and so does every packet that fails. A successful
write gets none. A response is a header beat and, for a successful read, one
data beat:

==========  ===========================================================
bits        field
==========  ===========================================================
[63:48]     check field ``0xEC5A``
[47:44]     opcode, as received
[43:40]     status
[39:32]     tag, as received
[31:16]     zero
[15:0]      address, as received
==========  ===========================================================

=======  ===========  ==================================================================
status   name         cause
=======  ===========  ==================================================================
0        OK           a read that completed; a data beat follows
1        CHECK        the header beat's check field is not ``0xEC5A``
2        OPCODE       the opcode is not one of 1 to 6
3        COPY         a group or member read names a copy of ``LANES`` or more
4        ADDRESS      a register read or write names an address not in the register map
5        LENGTH       the packet has fewer or more beats than its opcode needs
6        BUSY         a read found no free macro cycle within 64 cycles
=======  ===========  ==================================================================

The first cause in this order is reported. The data beat of a register read
holds the register's value, zero-extended; of a group read the 64-bit word; of a
member read the entry in [31:0] with [63:32] zero. ``cfg_out_last`` is set on
the last beat of every response. A packet with an error is dropped up to its
``last`` beat and its response is sent after that beat. The check field makes a
stray data beat fail as a header, for example after a reset that cut a packet,
instead of being executed. A data beat whose top 16 bits equal ``0xEC5A`` is
not caught that way.

Register map
~~~~~~~~~~~~

=============  =============  =======  ====================================================
address        name           width    contents
=============  =============  =======  ====================================================
0x00           SEED           32       CRC-32 start value
0x20 + 2b      LOC_PREFIX b   64       prefix of locator block ``b`` (0 to 15)
0x21 + 2b      LOC_CONTROL b  3        [0] enable, [2:1] length code (16, 32, 48, 64 bits)
=============  =============  =======  ====================================================

Writes to a register ignore data bits above its width, and reads return them as
zero. Every other address is an ADDRESS error. All registers reset to zero, so
after reset no locator block is enabled and the seed is zero.

Each lane keeps its own copy of the registers, and every write reaches all
copies at the same edge. A read returns lane 0's copy, so a copy that differed
from the others would show only in that lane's results.

Register sampling
~~~~~~~~~~~~~~~~~

A register write whose data beat is accepted at edge ``C`` changes the register
at edge ``C + 2``. Each header samples the locator blocks once, for its block
match (the compare registered at H1 uses the registers as they stand after H0),
and carries the matched length with it. It samples the seed once, for the seed
term registered at H5. So a header accepted at edge ``T`` (its H0) uses:

- the new locator block values if ``T >= C + 2``, else the old ones;
- the new seed if ``T + 4 >= C + 2``, that is ``T >= C - 2``, else the old one.

A table write whose last beat is accepted at edge ``C`` loads the pending
registers at edge ``C + 2``. The group macros capture a lookup's address at H1
and the member macros at H10, so a header accepted at edge ``T`` sees:

- a new group entry if ``T + 1 >= C + 3``, that is ``T >= C + 2``;
- a new member entry if ``T + 10 >= C + 3``, that is ``T >= C - 7``.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. It is registered at its pin
and spread through a two-level register tree, so the logic enters and leaves
reset three edges after the edge that samples the pin. In edges:

- If the edge ``E`` is the first to sample ``rst_n`` low, ``cfg_in_ready`` is low
  from edge ``E + 2``, a header sampled at ``E + 2`` is still accepted, and from
  edge ``E + 3`` the logic is in reset: headers are ignored and ``res_valid``
  and ``cfg_out_valid`` are low.
- If the edge ``E`` is the first to sample ``rst_n`` high again, the first
  accepting cycle ends at edge ``E + 3``: ``cfg_in_ready`` is high from edge
  ``E + 2``, and a header or configuration beat presented in the cycle that ends
  at ``E + 3`` is accepted. A header at edge ``E + 2`` is ignored.

Results of headers already in the pipeline leave in the three cycles before
reset takes hold. The minimum reset is 8 cycles at the pin, which clears every
stage of the 13-stage pipeline because all valid bits are cleared together.
Any high time between two resets is allowed.

Reset clears the valid bit of every pipeline stage, the rotation counter, the
configuration engine (a packet in progress is lost, a response in progress is
cut and loses its ``last``), the pending-write and word hold registers, the
configuration read state and every configuration register. It does not clear
the datapath registers or the tables. A write whose pending registers were
loaded but had not drained in every copy may leave the copies unequal until the
word is written again. The configuration master must be reset with ``rst_n``.

Scan and clock gating
---------------------

The block is full scan with clock gating. Every flip-flop is replaced by a scan
flip-flop after synthesis and stitched into ``N`` chains of at most 1,000 flops.
``N`` is 24, the flop count over 950, rounded up. The first synthesis had
19,134 flops (21 chains); the per-lane register copies and the other timing
changes of runs r03 to r07 brought it to 22,675, so the count was fixed again
at 24 before any chain was stitched. Later, 50 flops that only ever held zero
were taken out of the RTL, and synthesis then dropped 456 flops whose values
reached only logic behind those zeros. The 22,169 flops that remain still need
24 chains. The ports ``scan_en``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``
stand in the RTL, with the outputs tied low until the chains are stitched.
Shift runs at 100 MHz.

Each lane's wide stage registers (H0 to H7) are clocked through integrated clock
gates enabled by the previous stage's valid bit, and the result register by the
return valid. The gates' test enable is ``scan_en``. A register behind a gate
holds its value while the stage is empty, so the result fields other than
``res_valid`` hold the last result while ``res_valid`` is low. The configuration
response data hold likewise while ``cfg_out_valid`` is low.

Floorplan
---------

The macros cover about 50,600 um2, two thirds of the outline, so their rows, not
the logic, set the outline. A pair is two macros face to face around a 3 um pin
channel, 36.4 um wide. The south block holds BG0, BG1 and BG2 west to east in
six pairs on two tiers with a 1 um ring (about 221 x 170 um). The north block
holds the group table pair (west) and BG3 (east), three pairs on two tiers
(about 111 x 170 um), against the notch's west edge. The outline is a rectangle
whose north-east corner is notched, 40% of the width by 45% of the height, for
the neighbouring block's SRAM stack. The north block must fit in 45% of the
height, so the height is at least about 378 um, and with a west band of about
36 um the width is about 257 um.

Between the blocks a spine about 38 um high runs from the west band to the east
edge. It holds the crossbar below the notch's inner corner, the bank group
registers and read multiplexers at the channel mouths, the lane request and
return registers, the configuration engine at its west end, and the result
registers at its east end. The west band holds the header input registers and
each lane's parse, key and CRC logic, lane 0 in the south. Macros stand upright
with their pins on M4 facing their pair's channel (R0 and MY in the south block,
MX and R180 in the north block), so the clock pins of the near tier face the
spine and those of the far tier face the tier boundary, where each channel has a
small placement island for a clock buffer and repeaters. The group table pair is
the exception: its west macros (MX) face the west band, where the lanes that read
them sit. With their pins in the channel, every wire from the lanes crossed the
macro on M6, the only horizontal layer above it, and global routing overflowed
there (run r11). The north block's keep-out runs on to the notch, so no cell
sits in the strip of a few microns between them (run r10). Nothing is placed or
routed in the notch.

Header pins enter along the west edge in lane order, lane 0 at the south end.
Results leave on the east edge below the notch, lane 0 at the south end, with
the clock pin mid-spine between lane 1's and lane 2's results. Configuration,
reset and scan pins sit on the south edge. Signals use M1 to M7, since M8 and
M9 belong to the chip grid.

Every shape of the block lies inside its outline, so that a neighbour can abut
any edge. Pins lie on the boundary, and the rows stand in from every edge, the
notch's two included. The kit's cells draw their front-end layers 22 nm past a
row's top and bottom edges, the M1 and M2 rails reach 9 nm past (half their
width), and the vias from the rails up to the M5 straps up to 23 nm (the GDS
of run r21). The margin is therefore 23 nm, rounded up to the site and row
grid: one site (0.054 um) from the west, east and notch west edges, and one
row (0.270 um) from the south, north and notch south edges. The power straps
and their vias end inside the same margin. Only the M7 straps, which are the
block's supply pins, run on to the south and north edges.

The die is computed by the floorplan script from the macro rows and the
measured cell area, so that the cells fill 62% of the area left by the
macros, halos, channels, rings, notch and edge margin. At the end of the flow,
with the clock tree, the repairs and the hold buffers in, the standard cells
(taps, fill and decaps left out) fill 62% of the rows' area within half a
point: 61.5% to 62.5%. The plan's estimate was
about 23,100 um2 of free area for 14,300 um2 of cells. The run records give the
measured outline.

Clocking and power
------------------

There is one clock, ``clk``, at 678 ps in the functional mode and 10 ns in scan
shift, with no asynchronous inputs. It enters on the east edge at the spine, where the
register tree has its root. The SRAM clock pins are taken off the clock net while
the register tree is built, since the tree builder would otherwise give them a
branch of their own far ahead of the registers. Each channel then gets a buffer
at its mouth for the near tier and one in its island, fed from the mouth, for the
far tier, and the group table's band-facing macros get one buffer in the band for
each tier. Each of these branches taps the register tree at the point from which
its SRAMs arrive 40 ps (near tier) or 60 ps (far tier) ahead of the mean register
arrival, never behind. The advance shortens the SRAM read paths, which bind, and
eases the SRAMs' 50 ps input hold, while the paths into the macros had 97 ps or
more to spare at placement (run r11). Each island keeps a place free for its
clock buffer while the logic is placed.

The header's input registers sit behind one clock gate in each lane, and the
result registers behind another. The tree builder hung those gates late. Each
of the eight gates takes its clock through a buffer of its own from the tap
that brings its registers to the mean arrival of the ungated registers, and a
port register that the tree still leaves more than 15 ps from the mean moves to
a leaf of its own gate's subtree nearer the mean. The repairs after the tree delay the ungated
registers a little more, so the header and configuration input registers end
9 ps ahead of the mean on average, from 23 ps ahead to 17 ps behind (run r21).
Ahead is the safe side for hold: an input's hold check counts
from the mean arrival, without credit for the clock path that the two registers
share, so each input needs about 50 ps of hold delay at SS with its register at
the mean. A target 15 ps ahead at the tree put them 20 to 40 ps ahead after
routing (run r19), past the window of 5% of the period (33.9 ps) that the port
registers must keep at every corner.

The register tree is built by the tree builder from the east root with SLVT
buffers (BUFx16f and BUFx12f), at most 32 registers a leaf within 30 um, and
the 76 clock gates take the SLVT ICGx1 before it is built. The tree is 9 to 12
levels deep, because the builder hangs each gate well up the tree and balances
the three to five levels below a large gate (up to 769 registers) against the
ungated registers. With LVT buffers the registers sat 419 ps after the port at
SS (run r24), with SLVT about 355 ps (run r25a). The lower insertion also lowers
the derates that every input pays on hold, since an input's hold check gets no
credit for the clock path it shares with its register. Gates copied beside
groups of 32 registers did not make the tree shallower: the builder reached the
copies as early as the gates and padded below them (run x13). With LVT gates
under the SLVT buffers the gated subtrees came out uneven, and result
registers ended up to 49 ps behind the mean (runs r25b and r25c).

The SRAM branches are tapped in rounds. Each round times every branch's pins
where they stand and moves a branch that misses its target by more than 8 ps
to the tap that makes up the miss. Picked in one step, from the branch's delay
on a first tap, the wire from the chosen tap went uncounted, and the group
table's clock ended up to 124 ps ahead of its registers (runs r25c, x17 and
x20). Each band-facing group table macro has a clock buffer of its own, since
one buffer for each tier left the four pins 83 ps apart.

Once the tree is built, each scan chain is put in the order of its clock leaves,
keeping its flops, so that a shift step crosses from one leaf to another only
where the chain moves on (about 1,500 such steps in all, against about 10,000
when stitched by location alone, run r21).

``scan_en`` reaches its 22,245 SE pins (the scan flops' and the clock gates')
through a tree of its own: a leaf buffer for at most 16 pins in a 10 um tile, a
branch buffer for at most 16 leaves in a 60 um tile, a trunk buffer for at most 8
branches in a 160 um tile, and a root beside the port. It is built on the
timing-driven placement, which must leave the port's net alone: there it strung
inverter pairs along ``scan_en`` before the tree was built, the tree found two
loads, and the repairs drove the pins through chains of up to 61 cells, 3.9 ns
at SS (run r24). The tree below the trunks is held from every repair. The root's
net spans the die, so the first repair on the routed design buffers it on the
extracted wires and then holds it too. The repairs therefore cannot string a
chain along the enable. Every SE pin sits behind four levels of the tree and
the few buffers that the routed repair puts above the trunks, and the farthest
is reached well inside 1.5 ns at SS (the release record gives the figures).

Once setup is repaired on the routed design, cells with slack to spare are
made smaller. Every logic or repair cell with more than 45 ps of setup slack
at SS at its output, and at least 40 ps of hold slack there, takes the next
smaller cell of its function (or LVT for SLVT), as long as every output keeps
40 ps. This took 201 um2 off r26. It runs before the hold repairs at FF and
TT, which see only their own corner and put delay cells on paths that the
downsizing has slowed; the hold floor keeps it off the paths that are likely
to get them.

Hold is repaired with the kit's hold delay cells, only where an end misses its
margin: at SS on the global routes, then on the extracted routed design at SS,
FF, FF again and TT, each in a session that loads that corner's views alone.
A delay cell in front of an end that still misses first grows to the next
larger one, and new cells follow. Sign-off asks for 5 ps of hold at every
corner and the routed repairs aim at 8 ps. The repair times the wires that it
changes on estimates, and once routed its delay cells gave up to 5 ps less
(run r26's record), so the second FF pass repairs on the first one's extracted
routes. ``scan_en``'s case analysis is lifted for these repairs. Shift
mode times ``scan_en`` with the same early edge as the functional mode's test
budget, 0 ps from the mean arrival, so the same repairs cover the scan paths,
and the enable tree's own delay covers the SE pins' hold. The routed design is extracted by the open extractor with
the kit's rules and via resistances, as sign-off extracts it. Its stages count
the port budgets from the register that sign-off takes, the one nearest the mean
arrival at every corner, found from each corner's arrivals on the routed design.
A session that loads one corner otherwise takes the register nearest that
corner's mean, and with the SLVT tree that read input hold at FF 6.6 ps better
than sign-off (run r25a). The router's own
extractor read about 10% less capacitance on the clock nets, and hold 4.7 ps
better than sign-off at FF on the same layout (run r21).

At SS, 0.63 V and 100 C, with 5% derates, 10% on the typical-only SRAM views and
20 ps of setup uncertainty, a cycle leaves about 600 ps. Header inputs arrive
300 ps and configuration inputs 270 ps after the clock; results must be stable
340 ps and configuration outputs 270 ps before the next edge. The header data
inputs go straight into registers beside their pins, and the results leave
from registers beside theirs. ``hdr_valid`` also enables its lane's input clock
gate, and the configuration and scan ports reach their registers through a few
gates and a long wire, which their budgets allow for. The SRAM read (about 240 ps with derate), up to about
170 um of channel wire and two multiplexer levels fit in one cycle. Cells are
LVT by default, with SLVT on at most 28% of them.

VDD and VSS use M1 and M2 rails, M5 straps (which cross the macros' M4 supply
rails), M6, and M7 straps that are the block's supply pins. The regular M5 sets
start 9 um in from the west edge to keep their vias clear of the header pins, so
one more pair stands 3 um in, where the rails of the cells beside the header
pins otherwise ran 9 um to a strap (run r14's drop of 3.85% lay there). Static drop is
judged with feed points where an assumed chip M8 grid, one VDD and one VSS
strap every 20 um, crosses the M7 straps, at the workload's power plus 0.4 mW
per member macro and 1 mW per group macro, within 3% per rail.
