Maardu-ECMP integration notes
=============================

``maardu_ecmp`` is placed once in each of the chip's eight ingress pipelines,
between the header parser and the rewrite stage. It is a flat hard block with
its own notch, so the neighbouring meter block's SRAM stack can sit in the
north-east corner.

Connections
-----------

The parser drives the header lanes straight from registers, since the block
budgets 300 ps of the cycle to them. Besides the fields of the header, the
parser supplies the outer IPv6 Next Header of each packet, because the 48 bytes
that follow the outer header cannot be parsed without it. The rewrite stage
takes the results from the east edge with 340 ps of the cycle left to it. The
result fields hold their last value while ``res_valid`` is low.

The configuration master must be reset with ``rst_n``. The block drops a packet
that a reset cuts, and a response cut by reset loses its ``last`` beat, so a
master that kept running would resend data beats that the block decodes as new
packets (they fail with a CHECK error). After reset the master may send its
first beat in the cycle that ends at the third edge after ``rst_n`` is sampled
high, which is also when the first header is accepted.

The block holds no default configuration. After reset every locator block is
disabled and the seed is zero, and the tables keep whatever they held, so
software writes the group and member tables and the registers before traffic
is enabled.

Clock, reset and test
---------------------

``clk`` enters on the east edge in the middle of the spine. The block's port
budgets count from the mean clock arrival at its registers, so the chip clock
tree should deliver ``clk`` to the pin with the latency that the block's timing
view reports. ``rst_n`` is synchronous and registered at its pin. ``scan_en``
must be low in functional mode. The scan chains are ``scan_in[23:0]`` to
``scan_out[23:0]``, shifted at 100 MHz.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty views for SS, TT and FF, the
final netlist, SPEF and the SDC for both modes) come from the routed database,
which the first full pass to GDS builds; none exists yet. The pin order that
the parser and rewrite stage must follow is set by the pin placement stage
(``flow/3_pins.tcl``): each lane's header pins together on the west edge, lane
0 at the south, results likewise on the east edge below the notch. The abstract shows the notch as an obstruction on every
layer. Signals use M1 to M7, the supply pins are the M7 straps, and the chip
grid on M8 and M9 is expected to cross them with one VDD and one VSS strap
every 20 um.
