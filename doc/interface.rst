Maardu-ECMP interface
=====================

This is what an integrator and a testbench see of ``maardu_ecmp``: its ports,
their timing, the configuration channel's handshake, and the outcome wherever
two requests meet on one address or resource. The function behind the ports
(parse, key, hash, tables, packet format and register map) is in the
specification.

Ports
-----

Lane buses are packed, lane ``l`` in bits ``[l*W +: W]`` for a field of width
``W``. Input delays are from the clock at the registers, with a BUFx2 driver;
output times are before the next edge, into 4 fF.

=====================  ==========  ===  =====================================================
port                   width       dir  function
=====================  ==========  ===  =====================================================
``clk``                1           in   the clock, 678 ps
``rst_n``              1           in   synchronous reset, active low, at least 8 cycles
``hdr_valid``          4           in   one header on the lane in this cycle
``hdr_flow_label``     4 x 20      in   outer IPv6 flow label
``hdr_dst``            4 x 128     in   outer IPv6 destination
``hdr_next_header``    4 x 8       in   outer IPv6 Next Header
``hdr_bytes``          4 x 384     in   the 48 bytes after the outer IPv6 header, byte 0 in [383:376]
``hdr_group``          4 x 10      in   group index from route lookup
``res_valid``          4           out  one result on the lane in this cycle
``res_next_hop``       4 x 16      out  next hop of the chosen member
``res_port``           4 x 9       out  egress port of the chosen member
``res_member``         4 x 13      out  member index
``res_hash``           4 x 16      out  the hash half that the group selects
``cfg_in_valid``       1           in   a configuration beat is offered
``cfg_in_ready``       1           out  the block accepts a beat
``cfg_in_data``        64          in   beat
``cfg_in_last``        1           in   last beat of a packet
``cfg_out_valid``      1           out  a response beat is offered
``cfg_out_ready``      1           in   the master accepts a response beat
``cfg_out_data``       64          out  beat
``cfg_out_last``       1           out  last beat of a response
``scan_en``            1           in   scan shift enable, low in functional mode
``scan_in``            24          in   scan chain inputs
``scan_out``           24          out  scan chain outputs, low until the chains are stitched
=====================  ==========  ===  =====================================================

Each lane carries 551 header bits with its valid and 55 result bits. The outer
Next Header is not among the header fields of the requirements, but the 48
bytes cannot be parsed without it, so the upstream parser supplies it. Bytes 4
and 5 of the 48 (bits [351:336] of a lane's ``hdr_bytes``) lie in no field of
the key, so these 16 pins of each lane have no load inside the block.

=====================  ===============================  =========================
ports                  timing (functional mode)         pins
=====================  ===============================  =========================
``hdr_*``              input, 300 ps after the clock    west edge, lane order, lane 0 south
``res_*``              output, 340 ps before the edge   east edge below the notch, lane 0 south
``cfg_in_*``,          input and output, 270 ps         south edge
``cfg_out_*``
``rst_n``, ``scan_*``  input and output, 270 ps         south edge, beside configuration
``clk``                                                 east edge, mid-spine
=====================  ===============================  =========================

In scan shift (10 ns) every port has a budget of 3 ns in and out. The header
data inputs go straight into registers beside their pins, and the results
leave from registers beside theirs. ``hdr_valid`` also enables its lane's input
clock gate, and the configuration and scan ports reach their registers through
a few gates and a long wire, which their budgets allow for (integration notes,
section Port budgets).

Lanes
-----

A header is accepted at every edge at which its lane's ``hdr_valid`` is high,
outside reset. There is no back-pressure. Its result appears 13 edges later:
a header sampled at edge ``T`` gives ``res_valid`` high in the cycle after edge
``T + 13`` on the same lane, with the other result fields. Headers keep their
order on a lane. While ``res_valid`` is low, the other result fields hold the
last result of the lane (they are unknown before the first result after power
up).

Configuration channel
---------------------

Both directions use valid and ready: a beat is transferred at an edge at which
valid and ready are both high. ``cfg_in_ready`` is high while the block takes a
packet's beats, one per cycle, and low from the edge that accepts the packet's
``last`` beat until the packet has executed and its response has been
transferred. A packet with an error is taken to its ``last`` beat with
``cfg_in_ready`` high, and the response follows. ``cfg_out_valid`` stays high and
``cfg_out_data`` and ``cfg_out_last`` stay stable until the beat is transferred.
The master may hold ``cfg_out_ready`` low for any time, and ``cfg_in_valid`` low
between beats.

With idle lanes, a register write takes the next packet 3 edges after its data
beat, a member write 5 and a group write 13. With ``C`` the edge that accepts a
packet's ``last`` beat and the lanes idle, a group or member read offers its
response header after edge ``C + 6``, and a register read, and every packet
that fails, offers its response header after edge ``C + 2``. A read response
leaves one idle cycle between its header beat and its data beat. After every
response, error and BUSY responses included, ``cfg_in_ready`` rises at the edge
after the last response beat is transferred. Under full traffic, writes and reads
wait for a free macro cycle in each copy, as the specification describes.

Requests that meet
------------------

=======================================  ==============================================================
case                                     outcome
=======================================  ==============================================================
lookup of a word with a write pending    the new data from the bypass, in every copy, from the edge
                                         given in the specification, section Register sampling
write then lookup, across lanes          every lane switches to the new data for headers at the same
                                         edge, so a flow changes once, in one cycle
read after a write                       the new data, because the read waits for the write to complete
two writes in a row to one word          the second is accepted after the first completes; lookups see
                                         old, then first, then second data, each switch at one edge
register write, headers in flight        each header uses old or new values by the edges in the
                                         specification, section Register sampling; never a mix of an old
                                         locator length with a new prefix
configuration under full traffic         writes complete once each copy finds a free macro cycle; reads
                                         take one; a read with none from ``C + 3`` to ``C + 64`` gets
                                         BUSY (specification, section Configuration reads)
group write, then member write           a header that read the old group entry never sees the later
                                         member write (the group write completes 10 cycles after its load)
``cfg_out_ready`` held low               the response waits; no new packet is accepted; lookups go on
reset in mid-packet                      the packet is lost without a response; its remaining beats,
                                         sent after reset, are decoded as new packets and normally fail
                                         with a CHECK error each up to their ``last``
reset in mid-write                       before the pending load nothing is written; after it, copies
                                         that had not drained keep the old word until it is written again
reset in a response                      the response is cut without its ``last`` beat
first cycle after reset                  headers and beats are accepted in the cycle that ends at the
                                         third edge after ``rst_n`` is sampled high, and not a cycle before
several locator blocks match             the lowest block number wins
lookup and read on one macro             the lookup has the macro; the read takes a later free cycle
=======================================  ==============================================================
