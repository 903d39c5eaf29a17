# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r15 (picture made by `make readme-picture` from
`scripts/layout_picture.tcl`). The west band holds the lanes, lane 0 at the
south; the spine between the macro blocks holds the crossbar, bank group
registers and configuration engine; the notch is dark.*

## Status

The design has been taken to GDS and through whole runs of the sign-off
command, and it is **not signed off**. The last complete whole run (run 2, on
the layout of r13) ended SIGNOFF FAIL: its misses were IR drop, port register
skew and slew, and every other failure was a stale row of `signoff/pending`
for a check that now passes. Run 3, on r14, passed everything it reached but
IR drop and slew before the machine's memory limit ended it; run 4, on the
final layout r15, had not finished when this pass landed. The open items are
listed in `signoff/pending` with their figures. The RTL is frozen (see below).
Figures name the run that made them; runs are recorded in [runs/](runs/runs.rst).

| target (specification) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 678 ps, setup slack >= 0 | sign-off slack check: setup and hold pass in both modes at SS, TT and FF (36 of 36 items) | r14, sign-off run 3 |
| setup and hold at the end of the flow | >= 0 | flow extraction at SS: setup +28.9 ps, hold +19.5 ps | r15 |
| cells | about 80,000 planned, `LANES` = 4 | 78,820 after synthesis (22,675 flops, 76 clock gates, 40 macros); 117,254 after layout, mostly hold buffers | synthesis, r15 |
| utilization of the free area | 62% | 62.3% (18,110 um2 on 29,057 um2), own check | r15 |
| SLVT share | at most 28% | 6.8%, own check | r15 |
| scan chains | at most 1,000 flops each | 24 chains of 940 to 945 flops; shift simulation through every chain passes | r15 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane, own latency check on the final netlist | r15 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group, own latency check | r15 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | sign-off run 2 |
| routing | clean, M1 to M7 only | 0 router violations; sign-off routing, drc and lvs pass | r14, sign-off run 3 |
| static IR drop | within 3% per rail | **missed**: 3.64% on VDD, 3.85% on VSS, at the west edge | r14, sign-off run 3 |
| port register skew | 5% of the period (33.9 ps) | **missed**: 39.3 ps at SS, 223 of 2,864 port registers over | r13, sign-off run 2 |
| slew | Liberty's limits | **missed** in r14: 33 scan enable pins over 320 ps (worst 411 ps); repaired in r15, not yet read by sign-off | r14, r15 |
| power | no limit; workload at 678 ps | 284.6 mW, of which 188.2 mW in the macros (estimate: typical-only SRAM views) | r13, sign-off run 2 |
| equivalence | final netlist equal to the RTL | proved (sign-off rtl and equiv checks; own eqcheck run in CI) | r15, sign-off run 3 |

The project's own checks, each of which has a target that shows it
failing on a bad input, all passed on the final layout of r15: scan shift
through every chain, the reset run from unknown values, SLVT share and
utilization, clock insertion with the SRAM clock window, the pipeline
latencies, and the equivalence of the synthesized and final netlists with the
RTL.

## RTL freeze

The RTL is frozen at commit `a97ba11`. The first full pass to GDS called for
no RTL change: setup and hold pass at every corner and mode, and every
layout change was in the floorplan, clock tree, power grid or flow. Later RTL
changes need a reason from a report, a review or a failing test.

The outline measured at freeze (run r15, from `flow/1_floorplan.tcl`):

| figure | value |
|---|---|
| bounding box | 275.994 x 381.240 um, 105,220 um2 |
| notch (north-east) | 110.376 x 171.450 um from (165.618, 209.790), 40.0% x 45.0% |
| west band | 54.270 um |
| spine | y 171.440 to 209.790 um, 38.350 um high |
| free area (rows, after macros, halos, channels and the notch) | 29,057 um2 |
| utilization of the free area | 62.1% planned; 62.3% (r15, own check-cells) at the end of the flow |

## Building and testing

The project needs the EDA tools of its machine (see [tools/](tools/README.rst)
for which tool runs each step) and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

    make test        # what CI runs (see below)
    make layout      # synthesis and the flow to the routed database, netlist, SPEF and GDS
    make own-checks  # the project's own checks on the final layout and netlist
    make signoff     # layout, own checks and the whole sign-off run

`make test` runs unit tests, the sign-off function checks (lock, design,
bench, mutants, coverage), the lane variants, synthesis, placement with the
floorplan check, the sign-off early checks, the flow through detailed routing
to GDS, the sign-off checks of the routed design (macros, grid, routing, antenna,
slack; constraints are judged by the early checks on the placed design) and every own check with its bad-input case, and
ends with a line `N passed, N failed`. A miss that `signoff/pending` does not
list fails it. The flow alone takes about 15 minutes on 8 threads, the
routed sign-off checks and the own checks about another hour, so `make test`
runs well over the aim of 30 minutes; this pass ran each of its steps on its own (see the run records) but not the
whole of `make test` from a clean clone. Build products go to `build/`; a stage reruns only when the
content of its inputs changes.

## Flow

| stage | what it does |
|---|---|
| 1 floorplan | outline from the macro rows and the cell area at 62% (15% allowed for tree, repair and hold buffers, as measured in r17) |
| 2 macros | bank groups by pair column, pins into the channels; the group table's west macros face the band |
| 3 pins | headers west by lane, results and clock east at the spine, configuration and test south |
| 4 power grid | M1 and M2 rails, M5, M6 and M7 straps, one more M5 pair 3 um in from the west edge; M7 straps are the supply pins |
| 5 scan | flops swapped for their scan twins |
| 6 placement | first placement, 24 scan chains stitched by location, port buffers, timing-driven placement, scan enable tree, repair; islands keep a place for their clock buffer |
| 7 clock tree | register tree from the east root; the header input registers' gates tapped to the mean arrival; SRAM clocks from buffers at the channel mouths and islands, 40 ps (near tier) and 60 ps (far tier) ahead; chains put in clock leaf order; setup repair |
| 8 global route | setup repair and hold repair at SS on routed estimates; congestion report and map |
| 9 detailed route | on the global route's guides |
| 10 hold | hold repair at the fast corner on the extracted routed design, only where an end misses its margin, with the kit's hold delay cells |
| 11 setup | slew and setup repair at the slow corner on the routed design |
| 12 final | filler, final database, DEF, netlist and SPEF; `make gds` merges the cells' layouts |

This is a flat design, so flat timing across a hierarchy does not apply.

## Floorplan

The 40 macros cover about 50,000 um2, so their rows set the outline. Macros
stand in pairs face to face around a 3 um pin channel, two tiers high, 0.96 um
apart where they stack. The south block holds bank groups BG0 to BG2 and the
north block, against the notch, holds the group table and BG3. The spine
between the blocks carries the crossbar, the bank group registers at the
channel mouths and the configuration engine, and every north channel lines up
with a south one, so all open onto it.

Each bank group's distance from the crossbar and its worst setup slack at SS,
from `make bank-group-table` on the final layout of r15:

| bank group | farthest pin from the crossbar | distance (um) | worst setup slack (ps) |
|---|---|---|---|
| BG0 | g_macro[2]/addr_in[0] | 276.7 | 28.8 |
| BG1 | g_macro[2]/addr_in[0] | 203.9 | 59.3 |
| BG2 | g_macro[7]/addr_in[0] | 138.1 | 87.9 |
| BG3 | g_macro[2]/addr_in[0] | 232.7 | 59.2 |

The crossbar's cells settled at the spine's east end, near the result pins,
not below the notch's corner as the plan drew it; the distances count from
their centroid.

The congestion map of the global route (run r15) is
[doc/global_route_congestion.png](doc/global_route_congestion.png): the few
gcell edges left over capacity lie at the group table's band-facing pins and
in the spine east of the north block. The channel mouths are clear.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `maardu_ecmp` |
| `tb/` | reference model, top-level testbench, unit, scan and reset testbenches, macro and clock gate models |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), clock and interface |
| `flow/` | one script per layout stage, settings by stage, make rules |
| `scripts/` | own checks, pictures, IR feed points |
| `tools/` | tool make includes and scripts: synthesis, place-and-route hooks, GDS, equivalence, simulation |
| `signoff/` | sign-off configuration, locked limits, IR feed points, open items |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | run table and a record of each run that decided something |
