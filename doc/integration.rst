Maardu-ECMP integration notes
=============================

``maardu_ecmp`` is placed once in each of the chip's eight ingress pipelines,
between the header parser and the rewrite stage. It is a flat hard block in
ASAP7 with a notch in its north-east corner, so that the neighbouring meter
block's SRAM stack can sit there. The figures below are read from the final
layout of release 1.3 (run r26), as ``make signoff`` built it from a clean
clone.

Views
-----

``make handoff`` writes every view from the final routed database into
``build/handoff/``. It reads the layout and never rebuilds it.

=======================================  ========================================================
file                                     contents
=======================================  ========================================================
``maardu_ecmp.gds``                      the merged layout that sign-off judged, with its outline
                                         layer (235/0) drawn as the L-shaped outline
``maardu_ecmp.v``                        the final netlist, without tap and filler cells
``maardu_ecmp_pg.v``                     the netlist with ``VDD`` and ``VSS`` ports and every
                                         instance of the GDS, taps and fillers included, for LVS
``maardu_ecmp.lef``                      the abstract
``maardu_ecmp_{ss,tt,ff}.lib``           functional-mode timing models, one session a corner
``maardu_ecmp_shift_{ss,tt,ff}.lib``     shift-mode timing models, one session a corner
``maardu_ecmp_{ss,tt,ff}.spef``          parasitics
``func.sdc``, ``shift.sdc``              the constraints of both modes, each in one file
``pin_order.csv``                        every signal port with its side, layer, place and lane
=======================================  ========================================================

The pin order and the two SDC files are also committed under ``handoff/``,
and sign-off checks that they equal the ones just built. ``make check-views``
checks that the LEF, the netlist, the six models and the pin order list the
same ports with the same directions and widths, that every LEF pin lies on
the side, layer and place of the pin order, that ``clk`` is the LEF's clock
pin, that the GDS outline layer is the LEF's outline, that each model's
area is the outline's area and that each model has its supply pins (see
Supply). ``make check-views-wrong`` shows it failing on a moved pin, a renamed
pin, a clock pin marked as a signal, a model with the cells' area and a model
without supply pins, and the GDS step failing on a shape drawn in the notch.

Each model gives the block the area of its L-shaped outline, 83,763.441 um2.
For the outputs, the model writer gives each clock-to-output arc twice. The
first copy, marked ``sdf_cond : "1'b1"``, holds the early times and the
second the late ones, so a hold analysis takes the smaller of the two.

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have no layout in
the kit, so they are empty cells in the GDS, with no shapes at all. Their
LEF sizes are 16.72 by 84 um and 16.72 by 42 um. The kit has one
set of extraction rules for ASAP7, so the three SPEF files are the same
extraction under three names.

Outline and notch
-----------------

The block is 267.894 um wide and 381.24 um high. The notch spans x 160.758 to
267.894 um and y 209.79 to 381.24 um (107.136 by 171.45 um). It is outside the
block: nothing of the block is drawn there, on any layer but the outline
layer, which the hand-off GDS draws as the L-shaped outline. The abstract's SIZE
is the full rectangle, since LEF allows no other, but its obstructions on M1
to M7 follow the L-shaped outline and leave the notch free. The kit's
technology LEF defines no OVERLAP layer, so the outline cannot be given as
one. A placer that reads only the SIZE will keep the notch free, so the SRAM
stack must be placed there by hand.

M8 and M9 are free over the whole block for the chip grid.

Every shape of the block lies inside the outline. The signal pins lie on the
boundary (see Pins), and the M7 supply straps run to the south and north edges
(see Supply). Everything else stands in from the edges, the notch's two
included. The standard cell rows keep 0.054 um (one site) from the west and
east edges and from the notch's west edge, and 0.270 um (one row) from the
south and north edges and from the notch's south edge. The rails, the M5 and
M6 straps and the grid's vias stop at least as far from the edges, and the
cells draw no layer more than 22 nm past their row. Within 23 nm of the
outline the final GDS holds only the pins and the metal under them, so a
neighbour abutted at any edge meets only the pins that the abstract shows.
``make check-gds-outline`` measures on the final GDS how far each layer
reaches past the outline and fails on any shape past it but a pin shape.

Pins
----

All signal pins are on the west, east and south edges. Lane buses are packed,
lane ``l`` in bits ``[l*W +: W]`` for a field of width ``W``, and each lane's
pins stay together, lane 0 at the south.

========================  =====  =======  ===========================================
ports                     edge   layers   place
========================  =====  =======  ===========================================
``hdr_*``, lane 0         west   M4, M6   y 1.07 to 95.24 um
``hdr_*``, lane 1         west   M4, M6   y 95.39 to 190.52 um
``hdr_*``, lane 2         west   M4, M6   y 190.72 to 285.85 um
``hdr_*``, lane 3         west   M4, M6   y 286.00 to 380.17 um
``res_*``, lanes 0 to 3   east   M4, M6   y 172.52 to 208.72 um, below the notch
``clk``                   east   M6       y 190.61 um, in the middle of the spine
``cfg_in_*``,             south  M3       x 1.13 to 33.85 um
``cfg_out_*``
``rst_n``, ``scan_*``     south  M3       x 34.07 to 46.13 um
========================  =====  =======  ===========================================

``pin_order.csv`` gives the place and layer of each of the 2609 ports: the
header lanes, the results, configuration and test, and ``clk`` last.
Bytes 4 and 5 of each lane's 48 header bytes (``hdr_bytes`` bits [351:336] of
each lane, 64 pins) lie in no field of the key and have no load.

Port budgets
------------

The result outputs leave from registers beside their pins on the east edge,
and the header data inputs go straight into registers beside their pins on
the west edge. ``hdr_valid`` also enables its lane's input clock gate. The
configuration ports and the scan ports on the south edge are not registered
there. The configuration inputs pass one or two gates and then a long wire to
the configuration engine's registers in the spine, the configuration outputs
come from those registers, and each ``scan_out`` comes from the last flop of
its chain, wherever placement put it. Their budgets leave room for these
wires. The budgets count from the block's clock arrival at its registers, so
the SDC is read with a propagated clock, which the hand-off SDC files set. The SDC drives each input with a ``BUFx2_ASAP7_75t_R`` and
loads each output with 4 fF. The timing models are written without the
driver, so their arcs start at the pins.

=====================  ==========================  ==========================
ports                  functional mode (678 ps)    scan shift (10 ns)
=====================  ==========================  ==========================
``hdr_*``              input, 300 ps               input, 3000 ps
``res_*``              output, 340 ps              output, 3000 ps
``cfg_*``              input and output, 270 ps    input and output, 3000 ps
``rst_n``, ``scan_*``  input and output, 270 ps    input and output, 3000 ps
=====================  ==========================  ==========================

An input budget is the latest arrival after the clock edge at the registers.
An output budget is the time left to the receiver before the next edge. In
functional mode ``scan_en`` must be low. The hand-off SDC files name one
register as the reference pin of every budget, so that a flat chip timing
run sees the same budgets. It is the register whose clock arrival lies
nearest the mean at every corner (``g_lane[1].u_registers.locator_prefix[694]$_SDFFE_PP0P_``),
0.1 ps after the mean at SS and 0.2 ps before it at TT and FF, as ``make handoff`` reads
it on the final layout.

Note that a timing engine counts a ``-reference_pin`` budget from that
register's late clock arrival in a setup check and from its early arrival in
a hold check, both with the SDC's derates. Sign-off's timing reads the same
form of the SDC. So an input's setup budget starts after the mean arrival,
and its hold budget before it, each by the derates on the reference
register's clock path. With the SDC's driver on ``clk`` that was about 32 ps
each way at SS on release 1.0's layout (late arrival 436.2 ps, early 372.4 ps,
mean 404.1 ps), whose tree had about the same insertion.

Clock latency
-------------

The chip clock tree should deliver ``clk`` to the pin so that the block's
register arrival lines up with the parser's and the rewrite stage's registers.
The latencies below run from the ``clk`` pin to the register clock pins,
midway between early and late with the SDC's derates, on the final layout
and its extracted parasitics. Each corner was read in a session of its own by
``make handoff``, with an ideal edge at the pin. The SDC's ``BUFx2`` driver on
``clk`` adds about 28 ps at SS.

======  =====================  =================================
corner  mean, all clock sinks  port registers (2800)
======  =====================  =================================
SS      313.5 ps               300.3 to 342.0 ps, mean 308.3 ps
TT      249.7 ps               239.1 to 271.6 ps, mean 245.5 ps
FF      216.7 ps               206.4 to 234.8 ps, mean 213.0 ps
======  =====================  =================================

The mean is taken over every clock sink: the 22,169 flops and the 40 SRAM
clock pins. The port
registers are the first register behind each input and the last ahead of
each output. The timing models carry the same clock tree delays in
their arcs.

Hold at the inputs
------------------

The block assumes that every input holds until the reference register's
early clock arrival (input delay ``-min 0`` from it, with 8 ps of hold
uncertainty). A parser register clocked at the block's mean arrival meets
this with its own clock-to-output delay. The outputs are checked the same
way (output delay ``-min 0``), so they change no earlier than that early
arrival. The timing models carry the hold checks of the port registers, so chip timing
with them shows any miss.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M7 straps, 0.544 um wide. There
are 15 of each, in pairs with a pitch of 18.22 um. The first ``VDD`` strap
starts at x 10.494 um and each ``VSS`` strap lies 1.544 um east of its
``VDD`` strap. The nine pairs west of the notch run the full height, and the
six pairs under the notch end at y 209.72 um.

The chip grid on M8 is assumed to cross the M7 straps with one ``VDD`` strap
every 20 um (at y = 10 + 20k um) and one ``VSS`` strap every 20 um (at
y = 20 + 20k um). Each crossing with a strap of the same net is a feed point
of the block's static IR drop analysis, 231 for each net. ``make
power-sources`` writes these points from the power grid. With them, release
1.3's sign-off read a static drop of 15.4 mV (2.20% of the TT supply of 0.70 V)
on ``VDD`` and 13.2 mV (1.88%) on ``VSS``, from the feed points to the cells,
on the workload's power of 274.3 mW at TT. The specification allows 3% to the
block alone; in the chip's hierarchy the chip grid's own drop adds to it, so
the block's share must be agreed with the chip's budget. Against the SS supply
of 0.63 V the same 15.4 mV is 2.44%.

Every timing model has ``pg_pin`` groups for ``VDD`` (``primary_power``) and
``VSS`` (``primary_ground``), and every signal pin names them as its
``related_power_pin`` and ``related_ground_pin``. The library's
``voltage_map`` gives ``VSS`` 0 V and ``VDD`` the supply of the kit's cell
libraries at that corner:

======  ===========
corner  ``VDD``
======  ===========
SS      0.63 V
TT      0.70 V
FF      0.77 V
======  ===========

Connections
-----------

The parser drives the header lanes straight from registers, since the block
budgets 300 ps of the cycle to them. Besides the fields of the header, the
parser supplies the outer IPv6 Next Header of each packet, because the 48 bytes
that follow the outer header cannot be parsed without it. The rewrite stage
takes the results from the east edge with 340 ps of the cycle left to it. The
result fields hold their last value while ``res_valid`` is low.

The configuration channel is specified in the interface specification,
section Configuration channel. The block holds no default configuration.
After reset every locator block is disabled and the seed is zero, and the
tables keep whatever they held, so software writes the group and member tables
and the registers before traffic is enabled.

Reset
-----

``rst_n`` is synchronous, active low and registered at its pin. It must be
held low for at least 8 cycles. After reset the master may send its first
beat in the cycle that ends at the third edge after ``rst_n`` is sampled high,
which is also when the first header is accepted.

The configuration master must be reset with ``rst_n``. The block drops a
packet that a reset cuts, and a response cut by reset loses its ``last`` beat,
so a master that kept running would resend data beats that the block decodes
as new packets (they fail with a CHECK error).

Scan
----

The block has 24 scan chains of 917 to 924 flops each, from ``scan_in[23:0]``
to ``scan_out[23:0]``. They shift at 100 MHz with ``scan_en`` high, which also
opens the clock gates. The shift mode's constraints are in ``shift.sdc``, and
its models are ``maardu_ecmp_shift_{ss,tt,ff}.lib``.

In functional mode ``scan_en`` is held at 0 by case analysis, so the
functional models have no arc for it. In shift mode it is a tester input
with the budget of every other port. It may change from 0 to 3 ns after the
mean clock arrival at the registers (input delay ``-min 0`` and ``-max 3000``
from the reference register). Its tree to the ``SE`` pins of the scan flops
and of the 76 clock gates (``ICGx1_ASAP7_75t_SL``) is timed for setup and hold,
and the shift models carry its setup and hold arcs to ``clk``. The tree has
a leaf buffer for at most 16 ``SE`` pins, a branch for 16 leaves, a trunk for
8 branches and a root beside the port, with the buffers that the routed repair
put above the trunks; no repair may change it.

OpenSTA with ``shift.sdc`` alone clocks every one of the 22,209 clock sinks
and leaves no endpoint unconstrained, at SS and at FF, and it times the paths
from every ``scan_in`` and to every ``scan_out`` (``make check-shift-sdc``).
On the final layout OpenSTA reads no hold miss in shift mode, the worst at
18.1 ps at SS and 5.7 ps at FF, and the worst setup at 5,806.2 ps at SS.
``scan_en`` reaches its farthest ``SE`` pin 713.6 ps after the port at SS,
so the shift models' setup arc for ``scan_en`` is 0.76 to 0.87 ns at SS and
0.45 to 0.50 ns at FF over the tables' slews and both edges, and its hold arc
0.14 to 0.22 ns at SS. In release 1.1 the enable reached its farthest pin through a chain of
33 buffers, 3.9 ns after the port, and its setup arc was about 3.5 ns at SS.
Release 1.0 held ``scan_en`` at 1 in shift mode, and a first layout timed with
it free missed hold by 37.0 ps at SS on one ``SE`` pin next to the enable
tree's first leaf buffer.

Figures from typical SRAM views
-------------------------------

The SRAM macros have only a typical timing view, which the SDC derates by 10%
where the cells take 5%. So these figures are estimates:

* the whole TT timing model, since its cells are at TT but its SRAM arcs are
  the same typical view,
* every arc of the SS and FF models whose path passes through an SRAM macro.

The port budgets, the clock latencies above and the port registers' arcs do
not pass through the SRAM macros.
