Maardu-ECMP implementation
==========================

``maardu_ecmp`` is laid out as one flat level in ASAP7 at 678 ps (1.475 GHz).
Its 40 SRAM macros stand in two blocks on an outline whose north-east corner
is notched for a neighbouring block, and a west band holds the lane logic.
This is a flat design, so flat timing across a hierarchy does not apply.

Floorplan
---------

The 40 macros cover about 50,000 um2, so their rows set the outline. The
macros stand in pairs face to face around a 3 um pin channel, two tiers high,
0.96 um apart where they stack. The south block holds bank groups BG0 to BG2,
and the north block, against the notch, holds the group table and BG3. The
spine between the blocks carries the crossbar, the bank group registers at the
channel mouths and the configuration engine. Every north channel lines up with
a south one, so all of them open onto the spine.

The table gives each bank group's distance from the crossbar and its worst
setup slack at SS over the paths that start or end at its macros and
registers, from ``make bank-group-table`` on the final layout of r26, release
1.3 (extracted parasitics, propagated clocks; the layout rebuilt by
``make layout`` at ``8bcf5d8``, with final timing equal to the release's at
every corner). The slacks are estimates, since the groups' paths through the
macros rest on their typical-only view, derated by 10% at SS.

==========  ==============================  =============  ========================
bank group  farthest pin from the crossbar  distance (um)  worst setup slack (ps)
==========  ==============================  =============  ========================
BG0         ``g_macro[2]/addr_in[0]``       287.6          62.3
BG1         ``g_macro[2]/addr_in[0]``       214.7          58.4
BG2         ``g_macro[2]/addr_in[0]``       141.9          68.1
BG3         ``g_macro[2]/addr_in[0]``       244.1          30.8
==========  ==============================  =============  ========================

BG3's worst path, the design's worst at SS, runs from the register that picks
a 32-bit entry of macro 3's read word to the group's read data register; the
read from macro 3 itself to that register has 37.0 ps (the flow's final SS
report of the same layout).

The crossbar's cells settle at the spine's east end (centroid at (238.0,
194.0) um), near the result pins, and not below the notch's corner as the plan
drew it. The distances count from their centroid. When the crossbar was held
below the corner by a region, the farthest group's distance fell from 274 to
213 um and every group's slack rose at global route (BG1 from -140 to -64 ps
and BG3 from -22 to 0 ps on placement estimates, in the record of r16). The
spine at the corner then overflowed global routing by 142 edges (26 x 18 um
region) and 200 edges (44 x 30 um), against 24 without it. Routing decided
it. On the routed layout of r26 every group has at least 30.8 ps of setup
slack without the region. The run record is `r16: clock tree, scan
order and hold repair reworked; trials behind it
<../runs/r16-tree-and-hold.rst>`_.

The `congestion map of the global route <global_route_congestion.png>`_ of
run r26 shows the 15 gcell edges left over capacity. Most lie where the west
band meets the macro columns, at the heights of the gaps between stacked
macros; two lie at the foot of the north block, on the spine.

The layout picture in the README shows the routed design of run r26, release
1.3. It was made with the commands of ``make readme-picture``, from
``scripts/layout_picture.tcl``, on the release build's final DEF, and the same
commands on the rebuild at ``8bcf5d8`` draw it pixel for pixel.

The outline of each release comes from ``flow/1_floorplan.tcl``. The
specification's ceiling is 105,300 um2.

+----------------------------+--------------------------------+------------------------------------+
| figure                     | 1.0 (r21)                      | 1.1 to 1.3 (r24 to r26)            |
+============================+================================+====================================+
| bounding box               | 268.272 x 381.240 um, 102,276  | 267.894 x 381.240 um, 102,132 um2  |
|                            | um2                            |                                    |
+----------------------------+--------------------------------+------------------------------------+
| notch (north-east)         | 107.298 x 171.450 um from      | 107.136 x 171.450 um from          |
|                            | (160.974, 209.790), 40.0% x    | (160.758, 209.790), 40.0% x 45.0%  |
|                            | 45.0%                          |                                    |
+----------------------------+--------------------------------+------------------------------------+
| west band                  | 47.628 um                      | 47.250 um                          |
+----------------------------+--------------------------------+------------------------------------+
| spine                      | y 171.440 to 209.790 um,       | the same                           |
|                            | 38.350 um high                 |                                    |
+----------------------------+--------------------------------+------------------------------------+
| rows from the edges        | none                           | 0.054 um across, 0.270 um up and   |
|                            |                                | down, the notch's edges too        |
+----------------------------+--------------------------------+------------------------------------+
| free area (rows, after     | 26,299 um2                     | 26,108 um2                         |
| macros, halos, channels,   |                                |                                    |
| notch and edge margin)     |                                |                                    |
+----------------------------+--------------------------------+------------------------------------+
| allowed for tree, repair   | 15%                            | 14%                                |
| and hold buffers           |                                |                                    |
+----------------------------+--------------------------------+------------------------------------+
| utilization of the free    | 62.1% planned, 60.5% at the    | 62.0% planned, 61.7% (r24) and     |
| area                       | end of the flow                | 63.4% (r25) and 62.4% (r26) at the |
|                            |                                | end of the flow                    |
+----------------------------+--------------------------------+------------------------------------+

Flow
----

The flow runs these stages in order.

=================  ==========================================================================
stage              what it does
=================  ==========================================================================
1 floorplan        Outline from the macro rows and the cell area at 62% (14% allowed for
                   tree, repair and hold buffers, as measured in r23). Rows, rails and
                   straps are inset 0.054 um across and 0.270 um up and down from every
                   edge, the notch's too.
2 macros           Bank groups by pair column, pins into the channels. The group table's
                   west macros face the band.
3 pins             Headers west by lane, results and clock east at the spine,
                   configuration and test south.
4 power grid       M1 and M2 rails, M5, M6 and M7 straps, and one more M5 pair 3 um in
                   from the west edge. The M7 straps are the supply pins and alone run to
                   the edges.
5 scan             Flops swapped for their scan twins.
6 placement        First placement, 24 scan chains stitched by location, port buffers,
                   timing-driven placement with ``scan_en`` held, the scan enable tree
                   over every ``SE`` pin, and repair. Islands keep a place for their
                   clock buffer.
7 clock tree       Register tree of SLVT buffers and gates from the east root, with the
                   header and result gates tapped to the mean arrival. SRAM clocks come
                   from buffers at the channel mouths, the islands and beside each
                   band-facing macro, tapped in rounds to 40 ps (near tier) and 60 ps
                   (far tier) ahead. Chains are put in clock leaf order, then setup
                   repair.
8 global route     Setup repair and hold repair at SS on routed estimates, and the
                   congestion report and map.
9 detailed route   On the global route's guides. Then each corner's register arrivals
                   are read, and the reference register nearest the mean at every
                   corner, from which the later stages count the port budgets.
10 setup           On the open extractor's parasitics, slew repair (which also buffers
                   the scan enable root's net before the whole tree is held), then setup
                   and hold repair at SS.
10 recover         Downsizing at SS: each logic or repair cell with more than 45 ps at
                   its output and 40 ps of hold at SS takes the next smaller cell of its
                   function (or LVT for SLVT), batch by batch, while every output keeps
                   40 ps.
11 hold            Hold repair at FF, again at FF on the first pass's extracted routes,
                   then at TT, each on fresh parasitics in a session of its own, only
                   where an end misses 8 ps. A delay cell in front of such an end first
                   grows to the next larger one, and new delay cells follow.
12 final           Filler, final database, DEF and netlist (``make final``), parasitics
                   and timing at SS, TT and FF (``make final-timing``, in OpenROAD's timer
                   with each corner's reference register, as sign-off times them), and
                   utilization.
                   ``make gds`` merges the cells' layouts.
=================  ==========================================================================

Hand-off
--------

``make handoff`` writes the hand-off views from the final routed layout into
``build/handoff/``, from committed scripts, and never rebuilds the layout.

+----------------------------------------------------+----------------------------------------+
| view                                               | file                                   |
+====================================================+========================================+
| GDS, the merged layout that sign-off judged, its   | ``maardu_ecmp.gds``                    |
| outline layer drawn L-shaped                       |                                        |
+----------------------------------------------------+----------------------------------------+
| final netlist, and the netlist with supply pins    | ``maardu_ecmp.v``,                     |
| and every instance (taps and fillers too)          | ``maardu_ecmp_pg.v``                   |
+----------------------------------------------------+----------------------------------------+
| abstract with pins on their layers, supply pins on | ``maardu_ecmp.lef``                    |
| M7, and M1 to M7 obstructions following the        |                                        |
| L-shaped outline                                   |                                        |
+----------------------------------------------------+----------------------------------------+
| timing models at SS, TT and FF, one session each,  | ``maardu_ecmp_{ss,tt,ff}.lib``,        |
| without the SDC's driving cell, functional and     | ``maardu_ecmp_shift_{ss,tt,ff}.lib``   |
| shift mode, with ``VDD`` and ``VSS`` supply pins   |                                        |
| related to every signal pin                        |                                        |
+----------------------------------------------------+----------------------------------------+
| parasitics per corner (one set of extraction rules | ``maardu_ecmp_{ss,tt,ff}.spef``        |
| in the kit, so three copies)                       |                                        |
+----------------------------------------------------+----------------------------------------+
| constraints of both modes, each in one file, with  | ``func.sdc``, ``shift.sdc``            |
| a propagated clock                                 |                                        |
+----------------------------------------------------+----------------------------------------+
| pin order, every port with side, layer, place and  | ``pin_order.csv``                      |
| lane                                               |                                        |
+----------------------------------------------------+----------------------------------------+

The pin order and the SDC files are committed under ``handoff/``, and sign-off
holds them to the ones just built. ``make check-views`` checks that the views
agree. It compares the ports, directions and widths in the LEF, the netlist,
the six models and the pin order, and checks every pin on its side, layer and
place, ``clk`` as the LEF's clock pin, the GDS outline against the LEF's, each
model's area against the outline's, and each model's supply pins.
``make check-views-wrong`` shows the check failing on a moved pin, a renamed
pin, a clock pin marked as a signal, a model with the cells' area and a model
without supply pins, and the GDS step failing on a shape in the notch.

``make check-shift-sdc`` times ``shift.sdc`` alone in OpenSTA at SS and FF and
fails on an unclocked register or an unconstrained endpoint.
``make check-shift-sdc-wrong`` shows it failing with ``scan_en`` held at 1
again. The integrator's notes are `Maardu-ECMP integration notes
<integration.rst>`_.

Tests and CI
------------

``make test`` runs what the specification's CI lists, in ten steps. They are
the sign-off function checks (``bench``, which covers lock, design, bench,
mutants and coverage), synthesis, placement with the floorplan check and its
failing case, the sign-off early checks on the placed design, the flow through
routing, repair and the final netlist (``final``), the sign-off checks of the
routed design (macros, grid, routing and slack, where a miss that
``signoff/pending`` does not list fails), the equivalence proof of the final
netlist, and the final parasitics and timing at SS, TT and FF
(``final-timing``).

A step starts once the steps it needs have passed. The bench runs beside
synthesis and the flow, the early checks beside the flow, and the routed
checks, the proof and the final timing once the final netlist is written. The
routing check runs in a sign-off call of its own beside the other routed
checks. Each sign-off call gets its cores (3 for the bench and the early
checks, 4 for each routed call), so CI stays near 14 threads with the flow's
8. The proof waits for the early checks, and the final timing for the proof.
Each step is judged on its own and logs to ``build/test/STEP.log``, and a step
whose needs failed fails unrun. A line reports each step as it ends, the logs
follow in step order, and the run closes with ``N passed, N failed``, failing
if any step failed.

The unit and lane runs and every other own check run in ``make own-checks``,
which ``make signoff`` runs too. Build products go to ``build/``, and a stage
reruns only when the content of its inputs changes. The times CI has taken are
in `Release history <../runs/release-history.rst>`_ (section CI time) and in
`CI time: steps side by side, and a proof that decides under load
<../runs/ci-time.rst>`_.

RTL freeze
----------

The RTL was frozen at commit ``a97ba11`` and has changed once since, at commit
``de4e8e9``, for a design review finding. 50 flops held constants (the review
had listed 36), and every cell must serve the function. The bench, mutants,
coverage and both equivalence proofs were run again on it. With the zeros
visible, synthesis also dropped 456 flops that only fed logic behind them.
Bytes 4 and 5 of each lane's 48 header bytes, in no field of the key, have no
load, and sign-off lists those 64 pins as allowed unread inputs.

Layout of the repository
------------------------

================  =====================================================================
folder            contents
================  =====================================================================
``rtl/``          SystemVerilog, one module per file, top ``maardu_ecmp``
``tb/``           reference model, top-level testbench, unit, scan and reset
                  testbenches, macro and clock gate models
``constraints/``  SDC by mode (``func.sdc``, ``shift.sdc``), clock and interface
``flow/``         one script per layout stage, settings by stage, make rules
``scripts/``      own checks, pictures, IR feed points
``tools/``        tool make includes and scripts for synthesis, place-and-route hooks,
                  GDS, equivalence and simulation
``signoff/``      sign-off configuration, locked limits, IR feed points, open items
``handoff/``      generated pin order and SDC files of the hand-off, committed for the
                  integrator
``doc/``          specification, interface, integration notes, design review,
                  implementation notes, pictures
``runs/``         run table, release history and a record of each run that decided
                  something
================  =====================================================================
