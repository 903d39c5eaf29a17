r22: rows, rails and straps inset from the outline's edges
==========================================================

In r21 the core equalled the die, so the edge rows sat on the south and north
edges. The GDS drew the halves of their M1 and M2 rails, the V1 cuts on them
and the M7 strap ends 9 nm past those edges, the west band's strap vias up to
23 nm, and the edge cells' front-end layers up to 22 nm, while the LEF and DEF
stopped at the outline. A neighbour abutted there would have met spacing
faults. The new own check ``make check-gds-outline`` on r21's final GDS, rebuilt
from commit 4f16102 (setup +16.2 ps and hold +6.1 ps, as r21)::

   FAIL  layer 7/0: 0.005 um past the outline, 1726 shapes within x 0.017 to 47.611, y -0.005 to 381.245 um
   FAIL  layer 10/0: 0.022 um past the outline, 2 shapes within x 0.000 to 47.628, y -0.022 to 381.262 um
   FAIL  layer 19/0: 0.009 um past the outline, 2 shapes within x 0.000 to 47.628, y -0.009 to 381.249 um
   FAIL  layer 21/0: 0.009 um past the outline, 2589 shapes within x 0.009 to 47.619, y -0.009 to 381.249 um
   FAIL  layer 50/0: 0.023 um past the outline, 8 shapes within x 3.318 to 39.878, y -0.023 to 381.263 um
   FAIL  layer 70/0: 0.009 um past the outline, 48 shapes within x 10.872 to 268.040, y -0.009 to 381.249 um
   check-gds-outline: FAIL, 14 layers draw past the outline

The kit's cell GDS draws past the LEF boundary only at a cell's top and bottom:
10/0 by 22 nm, V0 and M1 by 9 nm, 16/0 by 8 nm and the gate layer by 6 nm,
nothing at the sides. With the rails' vias, 23 nm is the margin. r22 rounds it
up to the site and row grid and builds the core 0.054 um in from the west and
east edges and 0.270 um in from the south and north edges. The rows keep the
same distances from the notch's west and south edges. The power grid spans the
core, with its offsets counted from the core's corner so that the straps keep
their places over the channels and rows, and the M7 straps alone are extended
to the south and north edges, so the supply pins still lie on the boundary. The floorplan script counts the strips along the edges out of the
free area, and the west band widens by 0.216 um to make up for them.

On r22 every layer stays inside. Within 23 nm of the outline the GDS holds only
pins and the metal under them (M3, M4, M6 and M7), and the nearest other
shapes are signal wires 31 nm from the west edge on M2.

=========================  =========================  =========================
figure                     r21                        r22
=========================  =========================  =========================
die                        268.272 x 381.240 um       268.488 x 381.240 um
die area                   102,276.0 um2              102,358.4 um2
west band                  47.628 um                  47.844 um
notch                      107.298 x 171.450 um       107.406 x 171.450 um
free area (rows)           26,299.1 um2               26,333.5 um2
utilization, final         60.5%                      61.2%
cells (no fill, taps)      95,951, 15,909.7 um2       96,263, 16,120.8 um2
SLVT                       7.7%                       12.7%
hold buffers               8,604                      8,634
setup, SS, extracted       +16.2 ps                   +19.2 ps
hold, SS, extracted        +6.1 ps                    +16.2 ps
overflow, global           19 edges                   12 edges
router violations          0                          0
layers past the outline    14                         0
=========================  =========================  =========================

``make check-floorplan`` and ``make check-floorplan-routed`` pass. On a copy of
r22's GDS with one M5 shape moved 50 nm past the south edge, the check fails as
``make check-gds-outline-wrong`` expects::

   FAIL  layer 50/0: 0.050 um past the outline, 1 shape within x 22.704 to 22.728, y -0.050 to 0.000 um

``signoff run signoff/maardu_ecmp.toml --only routing,macros,grid`` on r22
(14 minutes)::

   PASS  grid         7 of 7 items passed, 153 s
   PASS  macros       11 of 11 items passed, 190 s
   PASS  routing      6 of 6 items passed, 812 s

Not run on r22: the rest of the sign-off run (IR drop, port register skew
and the sign-off slack checks among it) and the equivalence proof of the
final netlist. ``make handoff`` stopped at its last step, the shift SDC with the
flops' enables, because ``constraints/shift.sdc`` of commit 4f16102 no longer
holds ``scan_en`` at 1. The views it wrote before that pass ``make
check-views`` and ``make check-views-wrong``.
