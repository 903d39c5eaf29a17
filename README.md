# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r21 (picture made by `make readme-picture` from
`scripts/layout_picture.tcl`). The west band holds the lanes, lane 0 at the
south; the spine between the macro blocks holds the crossbar, bank group
registers and configuration engine; the notch is dark.*

## Release 1.0

**Release 1.0 is signed off.** `make signoff` from a clean clone (commit
`92aff15` for the layout, `867d84e` from the hand-off step on) rebuilt the final
layout of run r21 byte for byte, passed every own check and ended
`SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults`.
`signoff run --release` (`make release`) on that same build gave the same
verdict under the release bars, with no check left out and every figure equal
to the whole run's and within the bar of [runs/signoff.csv](runs/signoff.csv).
The record is [runs/release-1.0.rst](runs/release-1.0.rst). Release 1.0 is
commit `f9c3921`. The commits between the build and it change only the
hand-off scripts and the documents, and the later ones only the README and
the run records. At `f9c3921`, `make handoff` in the clean clone rebuilt every
hand-off view byte for byte and `make check-views` passed. Figures below come from the
release run unless the last column names another step of `make signoff`.

The project's list of open items, `signoff/pending`, holds one row of its own
(global route overflow, below), which names no sign-off check.
The release run passed with it listed.

| target (specification) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty, hold also at FF | 678 ps, setup and hold slack >= 0 | sign-off slack check: setup and hold pass in both modes at SS, TT and FF (36 of 36 items); worst setup +19.1 ps (SS), worst hold +0.26 ps (FF) | release run |
| setup and hold at the end of the flow | >= 0 | flow extraction at SS: setup +16.2 ps, hold +6.1 ps | r21, rebuilt by `make signoff` |
| cells | about 80,000 planned, `LANES` = 4 | 78,953 after synthesis, sign-off's count (22,169 flops, 76 clock gates), and 40 macros; 95,951 standard cells after layout without taps and fillers, of which 8,604 hold buffers | synthesis, r21 |
| utilization of the free area | 62% | 60.5% (15,910 um2 on 26,299 um2), own check | r21 |
| outline | at most 105,300 um2 | 268.272 x 381.240 um, 102,276 um2 | r21 |
| SLVT share | at most 28% | 7.7%, own check | r21 |
| scan chains | at most 1,000 flops each | 24 chains of 917 to 924 flops; shift simulation through every chain passes | r21 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane, own latency check on the final netlist | r21 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group, own latency check | r21 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | release run |
| routing | clean, M1 to M7 only | 0 router violations counted (the router's log names one M2 end-of-line keep-out marker that it does not count); sign-off routing and drc pass (the deck on 211 of the die's 1,053 windows, drawn at random); lvs passes, with the GDS's metal and vias traced to every pin, since the kit has no LVS deck and no device is extracted | release run |
| static IR drop | within 3% per rail | 2.63% on VDD (18.4 mV of 0.70 V at TT, at (45.4, 237.9) um), 2.27% on VSS; 18.4 mV is 2.92% of the SS supply | release run |
| port registers | within 5% of the period (33.9 ps) of the mean at every corner | at most 25.9 ps (SS), 21.0 ps (TT), 18.8 ps (FF) from the mean; 0 of 2,801 port registers over; clock pin slew 24.3 ps at TT (limit 60 ps) | release run |
| slew, capacitance | Liberty's limits | sign-off electrical passes, 13 of 13 items, every mode and corner | release run |
| power | no limit; workload at 678 ps | 271.7 mW at TT on the workload, of which 188.1 mW in the macros (estimate: typical-only SRAM views) | release run |
| equivalence | final netlist equal to the RTL | sign-off equiv (final against synthesized netlist) and rtl pass, both with scan_en at 0 and the 24 scan outputs not compared; rtl proves 70,938 of 71,842 compare points and runs the other 904 (the CRC partial words) over 20,000 random cycles; own proof of the final netlist in CI | release run |
The project's own checks ran in `make signoff` on the rebuilt layout, each
with its target that shows it failing on a bad input (18 of 18 pass, about 25
minutes): the unit and lane runs, the floorplan check on the routed layout and
on a copy with a wire in the notch, scan shift through every chain, the reset
run from unknown values, SLVT share and utilization, clock insertion with the
SRAM clock window, the bank group table, the pipeline latencies, the
equivalence of the synthesized netlist and its failing case, and the hold
buffer count. The hand-off view check passes, and fails on its five bad
copies.

## Floorplan

The 40 macros cover about 50,000 um2, so their rows set the outline. Macros
stand in pairs face to face around a 3 um pin channel, two tiers high, 0.96 um
apart where they stack. The south block holds bank groups BG0 to BG2 and the
north block, against the notch, holds the group table and BG3. The spine
between the blocks carries the crossbar, the bank group registers at the
channel mouths and the configuration engine, and every north channel lines up
with a south one, so all open onto it.

Each bank group's distance from the crossbar and its worst setup slack at SS,
from `make bank-group-table` on the final layout of r21 (extracted parasitics):

| bank group | farthest pin from the crossbar | distance (um) | worst setup slack (ps) |
|---|---|---|---|
| BG0 | g_macro[2]/addr_in[0] | 285.6 | 70.1 |
| BG1 | g_macro[2]/addr_in[0] | 212.7 | 70.5 |
| BG2 | g_macro[2]/addr_in[0] | 139.8 | 62.3 |
| BG3 | g_macro[2]/addr_in[0] | 242.0 | 41.6 |

The crossbar's cells settle at the spine's east end (centroid at (236.4, 194.0)
um), near the result pins, not below the notch's corner as the plan drew it;
the distances count from their centroid. Held below the corner by a region,
the crossbar brought the farthest group from 274 to 213 um and every group's
slack up at global route (r16's record: BG1 from -140 to -64 ps, BG3 from -22
to 0 ps on placement estimates), but the spine at the corner then overflowed
global routing by 142 edges (26 x 18 um region) and 200 edges (44 x 30 um),
against 24 without it. Routing decided it: on the routed layout every group
has at least 41.6 ps of setup slack without the region.

The congestion map of the global route (run r21) is
[doc/global_route_congestion.png](doc/global_route_congestion.png): the few
gcell edges left over capacity lie where the west band meets the macro columns
at the heights of the gaps between stacked macros.

The outline at the end of the flow (run r21, from `flow/1_floorplan.tcl`; the
specification's ceiling is 105,300 um2):

| figure | value |
|---|---|
| bounding box | 268.272 x 381.240 um, 102,276 um2 |
| notch (north-east) | 107.298 x 171.450 um from (160.974, 209.790), 40.0% x 45.0% |
| west band | 47.628 um |
| spine | y 171.440 to 209.790 um, 38.350 um high |
| free area (rows, after macros, halos, channels and the notch) | 26,299 um2 |
| utilization of the free area | 62.1% planned; 60.5% (r21, own check-cells) at the end of the flow |

## Hand-off

`make handoff` writes the hand-off views from the final routed layout into
`build/handoff/`, from committed scripts, and never rebuilds the layout:

| view | file |
|---|---|
| GDS, the merged layout that sign-off judged, its outline layer drawn L-shaped | `maardu_ecmp.gds` |
| final netlist, and the netlist with supply pins and every instance (taps and fillers too) | `maardu_ecmp.v`, `maardu_ecmp_pg.v` |
| abstract: pins on their layers, supply pins on M7, M1 to M7 obstructions following the L-shaped outline | `maardu_ecmp.lef` |
| timing models at SS, TT and FF, one session each, without the SDC's driving cell, functional and shift mode | `maardu_ecmp_{ss,tt,ff}.lib`, `maardu_ecmp_shift_{ss,tt,ff}.lib` |
| parasitics per corner (one set of extraction rules in the kit, so three copies) | `maardu_ecmp_{ss,tt,ff}.spef` |
| constraints of both modes, each in one file, with a propagated clock; shift mode also with the scan flops' enables held, for OpenSTA | `func.sdc`, `shift.sdc`, `shift_flop_enables.sdc` |
| pin order: every port with side, layer, place and lane | `pin_order.csv` |

The pin order and the SDC files are committed under `handoff/` and sign-off
holds them to the ones just built. `make check-views` checks that the views
agree: the same ports, directions and widths in LEF, netlist, the six models
and the pin order, every pin on its side, layer and place, `clk` as the LEF's
clock pin, the GDS outline equal to the LEF's and each model's area equal to
the outline's. `make check-views-wrong` shows the check failing on a moved
pin, a renamed pin, a clock pin marked as a signal and a model with the cells'
area, and the GDS step failing on a shape in the notch. The integrator's notes
are [doc/integration.rst](doc/integration.rst).

## Closed and open

The first full pass (r15) left IR drop, port register skew and scan enable
slews open, and carried 27,770 hold buffers (2,238 um2). Each class was traced
to its cause (the records of r16 to r21 give the reports and trials):

| class | r15 | r21 | cause and fix |
|---|---|---|---|
| hold buffers | 27,770 (2,238 um2): 12,350 on inputs, 7,814 on scan inputs, 7,337 between registers, 269 into SRAMs and mixed | 8,604 (635 um2): 4,829 on inputs, 381 on scan inputs, 3,323 between registers, 71 into SRAMs | input hold counts from the mean without credit for the shared clock path, and the inputs' gates hung late; chains stitched before the tree crossed leaves 9,767 times (1,517 in leaf order); hold was repaired at the tree on placement estimates and padded at ends that already met it. Gates tapped to the mean, chains in leaf order, hold repaired on routes where an end misses, with the kit's hold delay cells |
| IR drop | 3.64% VDD, 3.85% VSS at the west edge | 2.63% VDD, 2.27% VSS | rails ran 9 um from the header pins' cells to the first strap; one more M5 pair 3 um in, and fewer hold buffers there |
| slew | 4 scan enable pins at 441 ps | within limits | the enable tree was built on the first placement; it is now built on the timing-driven one |
| port registers | within the window on r15, 39.3 ps on r13 | at most 25.9 ps at SS, 0 of 2,801 over | the inputs' gates are tapped to the mean arrival |
| constant flops | 36 listed (50 found) | none | removed in the RTL (below) |
| outline | 105,220 um2 at 26% growth | 102,276 um2 at 15% growth | the floorplan script sizes the band for the measured growth |

Still open, each with its attempts in the records:

- **Global route overflow.** The last global route leaves 15 to 26 gcell edges
  up to 2 to 4 tracks over (19 in r21); the flow starts detailed routing with up
  to 100 such edges, which the detailed router cleared in every run from r11 to
  r21. The cause is read in r16's record: read multiplexer cells that
  legalization puts into the band at the heights of the gaps between stacked
  macros draw SRAM read data through those gaps. Lower layer adjustments (40 to
  19 edges), closed gaps, more rounds and larger channel islands (22) did not
  remove it.
- **Crossbar placement.** Held by a region below the notch's corner, the
  crossbar shortened the farthest bank group's wires by 60 um and improved every
  group's slack at global route, but the spine there overflowed (142 and 200
  edges for regions of 26 x 18 and 44 x 30 um), so it is left where placement
  puts it, at the spine's east end (see Floorplan).
- The tool's hold repair pads ends that already meet hold unless told not to,
  and OpenROAD's repair found 86 buffers enough where it put 470 with that
  option (r16's record); the flow keeps the tool, with the option.
- The far-tier clock buffer of the group table's channel was moved into the
  band by legalization in r21 (the group table's SRAM clocks still pass the
  own clock window check).
- Hold passes with little to spare: sign-off reads +0.26 ps at FF and
  +1.6 ps at SS, where the flow repaired to 5 ps at FF on its own extraction.
- Known from before: the bank group and the group copy repeat their pending
  write logic instead of sharing a module.

Open in the hand-off, each written in the integration notes:

- **scan_en is untimed.** It is held by case analysis in both modes, so no
  model has an arc for it; it must change only with the clock stopped or a
  whole shift cycle ahead of the next edge.
- **OpenSTA and shift mode.** With `scan_en` held at 1, OpenSTA passes no
  rising edge through the clock gates, so `shift.sdc` leaves most registers
  unclocked there; `make handoff` also writes `shift_flop_enables.sdc`, with
  which OpenSTA times the scan paths.
- The models name no related supply pin for their signal pins, and the SPEF
  files are one extraction under three names (the kit has one rule set).
- The fast-corner sessions read the kit's SIMPLE RVT FF library in two
  versions; the netlist uses no RVT cell, so no arc depends on it.

## Building and testing

The project needs the EDA tools of its machine (see [tools/](tools/README.rst)
for which tool runs each step) and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

    make test        # what CI runs (see below)
    make layout      # synthesis and the flow to the routed database, netlist, SPEF and GDS
    make own-checks  # the project's own checks on the final layout and netlist
    make handoff     # the hand-off views in build/handoff
    make signoff     # layout, own checks, hand-off views and the whole sign-off run (8 cores)
    make release     # the release bars on what make signoff built

`make test` runs what the specification's CI lists: the sign-off function
checks (lock, design, bench, mutants, coverage), synthesis, placement with the
floorplan check and its failing case, the sign-off early checks on the placed
design, the flow through detailed routing and the routed repairs to GDS, the
sign-off checks of the routed design (macros, grid, routing, slack; a miss
that `signoff/pending` does not list fails), and the equivalence proof of the
final netlist. It ends with a line `N passed, N failed`. `.ci/run` from a
fresh clone with an empty HOME, at commit `cbba395` (whose `make test` inputs equal those of
release 1.0), took 2,129 s (35 minutes; 9 passed, 0 failed). The unit and lane runs and every
other own check run in `make own-checks`, which `make signoff` runs too. The
whole `make signoff` took 2 h 40 min from a clean clone, and the release run
2 h 4 min beside it. Build products go to `build/`; a stage reruns only
when the content of its inputs changes.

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

## RTL freeze

The RTL was frozen at commit `a97ba11` and changed once since, at commit
`de4e8e9`, for a design review finding: 50 flops held constants (the review had
listed 36), and every cell must serve the function. The bench, mutants,
coverage and both equivalence proofs were run again on it. With the zeros
visible, synthesis also dropped 456 flops that only fed logic behind them, and
bytes 4 and 5 of each lane's 48 header bytes, in no field of the key, have no
load; sign-off lists those 64 pins as allowed unread inputs.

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
| `handoff/` | generated pin order and SDC files of the hand-off, committed for the integrator |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | run table and a record of each run that decided something |
