# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r24, release 1.1 (picture made by `make readme-picture` from
`scripts/layout_picture.tcl`). The west band holds the lanes, lane 0 at the
south; the spine between the macro blocks holds the crossbar, bank group
registers and configuration engine; the notch is dark.*

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | `f9c3921` | first release, layout of run r21 |
| 1.1 | `63208b5` | every shape inside the outline; `scan_en` timed in shift mode, with an arc in the shift models; hold of at least 5 ps at every corner in both modes, read as sign-off reads it; 62% of the free area used; supply pins in the models; layout of run r24 |

**Release 1.1 is signed off by `make signoff`; its release run did not
complete (below).** `make signoff` from a clean clone at `63208b5`, alone on the
machine with an empty HOME and an empty build folder, built the layout of run
r24 (final DEF and netlist byte for byte those of the working build), passed
the own checks 20 of 20 with each failing case failing, built the hand-off
views (check-views passes and fails on its six bad copies), and its whole run
with `--record` ended
`SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record`.
It took 2 h 33 min, 1 h 49 min of it for the run. Its figures are committed as
[runs/signoff.csv](runs/signoff.csv), and the record is
[runs/release-1.1.rst](runs/release-1.1.rst). `make release` on that build,
started after the record was committed, was ended after about 1 h 32 min by a
restart of the shell that had started it, with 24
checks passed and none failed; clocks, sdc, constrained, exceptions, goals and
record had not reported. There was no time left in the session to run it
again, so release 1.1 has no release run.

Figures below come from the whole run of `make signoff` ("1.1 run") unless
the last column names another of its steps. The project's list of open items,
`signoff/pending`, holds one row of its own (global route overflow, below),
which names no sign-off check. Release 1.0's record is
[runs/release-1.0.rst](runs/release-1.0.rst); `f9c3921` still builds it.

| target (specification) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty, hold also at TT and FF | 678 ps, setup and hold slack >= 0 | sign-off slack check: 36 of 36 items pass in both modes at SS, TT and FF; worst setup +16.6 ps (SS); hold +20.0 ps (SS), +13.1 ps (TT), +6.2 ps (FF) in both modes | 1.1 run |
| hold kept for flat chip timing | at least 5 ps at every corner | +6.2 ps at FF, the thinnest | 1.1 run |
| setup and hold at the end of the flow | >= 0, and hold within 1 ps of sign-off's | flow at SS, TT, FF: setup +11.9, +135.4, +174.0 ps; hold +20.1, +13.2, +6.1 ps | r24, rebuilt by `make signoff` |
| scan shift at 100 MHz, `scan_en` timed | setup and hold >= 0 | worst shift setup +2,942 ps (SS, from `scan_en`), hold as in functional mode | 1.1 run |
| cells | about 80,000 planned, `LANES` = 4 | 78,953 after synthesis, sign-off's count (22,169 flops, 76 clock gates), and 40 macros; 98,489 standard cells after layout without taps and fillers, of which 11,518 hold buffers | synthesis, r24 |
| utilization of the free area | 62% | 61.7% (16,095 um2 on 26,108 um2), own check | r24 |
| outline | at most 105,300 um2 | 267.894 x 381.240 um, 102,132 um2 | r24 |
| every shape inside the outline | no shape past it but pins | none, own check `check-gds-outline` | r24 |
| SLVT share | at most 28% | 7.4%, own check | r24 |
| scan chains | at most 1,000 flops each | 24 chains of 917 to 924 flops; shift simulation through every chain passes | r24 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane, own latency check on the final netlist | r24 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group, own latency check | r24 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | 1.1 run |
| routing | clean, M1 to M7 only | 0 router violations; sign-off routing and drc pass (the deck on 211 of the die's 1,053 windows, drawn at random); lvs passes, with the GDS's metal and vias traced to every pin, since the kit has no LVS deck and no device is extracted | 1.1 run |
| static IR drop | within 3% per rail | 2.51% on VDD (17.6 mV of 0.70 V at TT, at (45.0, 233.8) um), 2.31% on VSS | 1.1 run |
| port registers | within 5% of the period (33.9 ps) of the mean at every corner | at most 18.6 ps (SS), 14.2 ps (TT), 12.1 ps (FF) from the mean; 0 of 2,800 port registers over; clock pin slew 24.8 ps at TT (limit 60 ps) | 1.1 run |
| slew, capacitance | Liberty's limits | sign-off electrical passes, 13 of 13 items, every mode and corner | 1.1 run |
| power | no limit; workload at 678 ps | 272.8 mW at TT on the workload, of which 188.1 mW in the macros (estimate: typical-only SRAM views) | 1.1 run |
| equivalence | final netlist equal to the RTL | sign-off equiv (final against synthesized netlist) proves every output, register and macro input; rtl proves 70,942 of 71,842 compare points and runs the other 900 (the CRC partial words) over 20,000 random cycles; both with scan_en at 0 and the 24 scan outputs not compared; own proof of the final netlist in CI | 1.1 run |

The project's own checks ran in `make signoff` on the rebuilt layout, each
with its target that shows it failing on a bad input (20 of 20 pass, about 25
minutes): the unit and lane runs, the floorplan check on the routed layout and
on a copy with a wire in the notch, the GDS outline check and its copy with a
shape moved past an edge, scan shift through every chain, the reset run from
unknown values, SLVT share and utilization, clock insertion with the SRAM
clock window, the bank group table, the pipeline latencies, the equivalence
of the synthesized netlist and its failing case, and the hold buffer count.
The hand-off checks pass: the views agree, failing on their six bad copies,
and the shift SDC times every register in OpenSTA, failing with `scan_en`
held at 1.

## Floorplan

The 40 macros cover about 50,000 um2, so their rows set the outline. Macros
stand in pairs face to face around a 3 um pin channel, two tiers high, 0.96 um
apart where they stack. The south block holds bank groups BG0 to BG2 and the
north block, against the notch, holds the group table and BG3. The spine
between the blocks carries the crossbar, the bank group registers at the
channel mouths and the configuration engine, and every north channel lines up
with a south one, so all open onto it.

Each bank group's distance from the crossbar and its worst setup slack at SS,
from `make bank-group-table` on the final layout of r24 (extracted parasitics):

| bank group | farthest pin from the crossbar | distance (um) | worst setup slack (ps) |
|---|---|---|---|
| BG0 | g_macro[2]/addr_in[0] | 279.5 | 75.2 |
| BG1 | g_macro[2]/addr_in[0] | 206.6 | 80.3 |
| BG2 | g_macro[7]/addr_in[0] | 134.1 | 66.8 |
| BG3 | g_macro[2]/addr_in[0] | 236.7 | 35.0 |

The crossbar's cells settle at the spine's east end (centroid at (230.3, 193.6)
um), near the result pins, not below the notch's corner as the plan drew it;
the distances count from their centroid. Held below the corner by a region,
the crossbar brought the farthest group from 274 to 213 um and every group's
slack up at global route (r16's record: BG1 from -140 to -64 ps, BG3 from -22
to 0 ps on placement estimates), but the spine at the corner then overflowed
global routing by 142 edges (26 x 18 um region) and 200 edges (44 x 30 um),
against 24 without it. Routing decided it: on the routed layout every group
has at least 35.0 ps of setup slack without the region (r24; 41.6 ps in r21).

The congestion map of the global route (run r24) is
[doc/global_route_congestion.png](doc/global_route_congestion.png): the few
gcell edges left over capacity lie where the west band meets the macro columns
at the heights of the gaps between stacked macros.

The outline of each release, from `flow/1_floorplan.tcl` (the specification's
ceiling is 105,300 um2):

| figure | 1.0 (r21) | 1.1 (r24) |
|---|---|---|
| bounding box | 268.272 x 381.240 um, 102,276 um2 | 267.894 x 381.240 um, 102,132 um2 |
| notch (north-east) | 107.298 x 171.450 um from (160.974, 209.790), 40.0% x 45.0% | 107.136 x 171.450 um from (160.758, 209.790), 40.0% x 45.0% |
| west band | 47.628 um | 47.250 um |
| spine | y 171.440 to 209.790 um, 38.350 um high | the same |
| rows from the edges | none | 0.054 um across, 0.270 um up and down, the notch's edges too |
| free area (rows, after macros, halos, channels, notch and edge margin) | 26,299 um2 | 26,108 um2 |
| allowed for tree, repair and hold buffers | 15% | 14% |
| utilization of the free area | 62.1% planned, 60.5% at the end of the flow | 62.0% planned, 61.7% at the end of the flow |

## Hand-off

`make handoff` writes the hand-off views from the final routed layout into
`build/handoff/`, from committed scripts, and never rebuilds the layout:

| view | file |
|---|---|
| GDS, the merged layout that sign-off judged, its outline layer drawn L-shaped | `maardu_ecmp.gds` |
| final netlist, and the netlist with supply pins and every instance (taps and fillers too) | `maardu_ecmp.v`, `maardu_ecmp_pg.v` |
| abstract: pins on their layers, supply pins on M7, M1 to M7 obstructions following the L-shaped outline | `maardu_ecmp.lef` |
| timing models at SS, TT and FF, one session each, without the SDC's driving cell, functional and shift mode, with `VDD` and `VSS` supply pins related to every signal pin | `maardu_ecmp_{ss,tt,ff}.lib`, `maardu_ecmp_shift_{ss,tt,ff}.lib` |
| parasitics per corner (one set of extraction rules in the kit, so three copies) | `maardu_ecmp_{ss,tt,ff}.spef` |
| constraints of both modes, each in one file, with a propagated clock | `func.sdc`, `shift.sdc` |
| pin order: every port with side, layer, place and lane | `pin_order.csv` |

The pin order and the SDC files are committed under `handoff/` and sign-off
holds them to the ones just built. `make check-views` checks that the views
agree: the same ports, directions and widths in LEF, netlist, the six models
and the pin order, every pin on its side, layer and place, `clk` as the LEF's
clock pin, the GDS outline equal to the LEF's, each model's area equal to
the outline's and each model's supply pins. `make check-views-wrong` shows the
check failing on a moved pin, a renamed pin, a clock pin marked as a signal, a
model with the cells' area and a model without supply pins, and the GDS step
failing on a shape in the notch. `make check-shift-sdc` times `shift.sdc` alone
in OpenSTA at SS and FF and fails on an unclocked register or an unconstrained
endpoint; `make check-shift-sdc-wrong` shows it failing with `scan_en` held at
1 again. The integrator's notes are [doc/integration.rst](doc/integration.rst).

## Closed and open

Release 1.1 answers the items that the first read of the 1.0 hand-off brought
back. Before is release 1.0 (r21), after is release 1.1 (r24); the records
are [runs/r22-outline-inset.rst](runs/r22-outline-inset.rst) and
[runs/r23-hold-at-every-corner.rst](runs/r23-hold-at-every-corner.rst).

| item | 1.0 | 1.1 | cause and fix |
|---|---|---|---|
| shapes past the outline | 14 layers, up to 23 nm past the south and north edges | none but pin shapes (`make check-gds-outline`, which fails on a copy with one shape moved past an edge) | the core equalled the die; rows, rails and straps now stand in by 23 nm rounded up to the site and row grid, and only the M7 supply straps reach the edges |
| `scan_en` in shift mode | held at 1, untimed, no arc; OpenSTA left 15,644 sinks unclocked with `shift.sdc` | timed as a tester input (0 to 3 ns); its setup and hold arcs in the shift models; OpenSTA clocks all 22,209 sinks with `shift.sdc` alone, so `shift_flop_enables.sdc` is gone | a first layout timed that way missed hold by 34.5 ps on one `SE` pin; the hold repairs now lift `scan_en`'s case analysis |
| hold at sign-off | +1.6 ps (SS), +7.3 ps (TT), +0.26 ps (FF) | +20.0 ps (SS), +13.1 ps (TT), +6.2 ps (FF) in both modes | the flow read hold on the router's own parasitics, about 10% light on the clock nets, which put its figure 4.7 ps above sign-off's; it now times on the open extractor's, and repairs hold at SS, FF and TT to 8 ps |
| flow's hold against sign-off's | 4.7 ps apart at FF | within 0.1 ps at each corner (r24) | as above |
| utilization of the free area | 60.5% (15,910 on 26,299 um2) | 61.7% (16,095 on 26,108 um2) | the band was sized for 15% growth as measured on r17; it is now sized for 14%, as measured on r23 |
| supply pins in the models | none | `pg_pin` groups for `VDD` and `VSS`, related to every signal pin; `make check-views` fails on a model without them | written by the hand-off step |
| far-tier clock buffer of the group table's channel | moved into the band by legalization | on its island | placed as R0 on a flipped row; it now takes its row's orientation and is fixed |
| hold buffers | 8,604 (635.1 um2) | 11,518 (800.6 um2) | the price of 8 ps aimed at three corners on the right parasitics |

Still open, each with its attempts in the records:

- **Global route overflow.** The last global route leaves 12 to 26 gcell
  edges up to 2 to 4 tracks over (22 in r24, up to 2 over); the flow starts
  detailed routing with up to 100 such edges, which the detailed router
  cleared in every run from r11 to r24. On the inset floorplan they lie where
  they lay before, where the west band meets the macro columns at the gaps
  between stacked macros, so the cause read in r16's record stands: read
  multiplexer cells that legalization puts into the band there draw SRAM
  read data through those gaps. Lower layer adjustments (40 to 19 edges),
  closed gaps, more rounds and larger channel islands (22) did not remove it.
- **Lane branches in the clock tree.** One buffer for all the clock gates of
  a lane made adjacent stages share more of the tree (178 ps above their
  registers against 197 ps on average, trial x8) and halved the
  register-to-register hold buffers on r21's placement, but on the inset
  floorplan it set each lane's H7 registers late against the crossbar, whose
  inputs then took hold delay that setup could not afford (r23, r24b, r24c).
  Without H7 it closed setup with room (r24d) but left FF hold 0.7 ps short,
  and there was no time for another round. The gates hang where the tree
  builder puts them.
- **Crossbar placement.** Held by a region below the notch's corner, the
  crossbar shortened the farthest bank group's wires by 60 um and improved every
  group's slack at global route, but the spine there overflowed (142 and 200
  edges for regions of 26 x 18 and 44 x 30 um), so it is left where placement
  puts it, at the spine's east end (see Floorplan).
- The tool's hold repair pads ends that already meet hold unless told not to,
  and OpenROAD's repair found 86 buffers enough where it put 470 with that
  option (r16's record); the flow keeps the tool, with the option.
- New hold buffers read up to 2 ps less once routed and extracted than their
  repair expected (3.7 ps in r24d), so FF hold ends near 6 ps after a repair
  to 8 ps; a second FF pass was not tried.
- **The scan enable's last levels.** The repairs rebuilt part of the enable
  tree as a chain of 33 `BUFx12f` cells, each driving about 65 `SE` pins, so
  `scan_en` reaches the farthest pin 3.9 ns after the port at SS. Shift setup
  passes with 2.9 ns to spare, and the shift models carry a `scan_en` setup
  arc of about 2.3 ns at SS. A proper tree there was not tried.
- **A surviving mutant, answered by a second bench.** A second draw of the
  mutants (`--seed 11` on the release build) caught 30 of 30 in the whole
  design and 19 of 20 control mutants. Survivor 94,
  `g_bank[1].u_bank_group.hold_valid` stuck at 0 (`rtl/ecmp_bank_group.sv`
  line 311), takes bank group 1's word hold out of use. At the ports that only
  delays a configuration read under one-word traffic by one edge, which the
  locked testbench allows within its bound. The word hold bench (`tb/hold/`,
  `make hold-bench`) times reads and a write under such traffic against idle
  lanes and fails with the hold stuck in any bank group (`make
  hold-bench-wrong`). Sign-off counts it as an extra bench in the coverage and
  mutants checks, where the same draw now catches 20 of 20 control mutants,
  but not at a release. See the run record
  [Survivor 94](runs/survivor-94.rst).
- Known from before: the bank group and the group copy repeat their pending
  write logic instead of sharing a module.

Open in the hand-off, written in the integration notes: the SPEF files are one
extraction under three names, since the kit has one rule set.

## Building and testing

The project needs the EDA tools of its machine (see [tools/](tools/README.rst)
for which tool runs each step) and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

    make test        # what CI runs (see below)
    make layout      # synthesis and the flow to the routed database, netlist, SPEF and GDS
    make final       # the same without the final SPEF, timing and GDS
    make own-checks  # the project's own checks on the final layout and netlist
    make handoff     # the hand-off views in build/handoff
    make signoff     # layout, own checks, hand-off views and the whole sign-off run (8 cores)
    make release     # the release bars on what make signoff built

`make test` runs what the specification's CI lists, in ten steps: the sign-off
function checks (`bench`: lock, design, bench, mutants, coverage), synthesis,
placement with the floorplan check and its failing case, the sign-off early
checks on the placed design, the flow through routing, repair and the final
netlist (`final`), the sign-off checks of the routed design (macros, grid,
routing, slack; a miss that `signoff/pending` does not list fails), the
equivalence proof of the final netlist, and the final parasitics and timing at
SS, TT and FF (`final-timing`). A step starts once the steps it needs have
passed: the bench beside synthesis and the flow, the early checks beside the
flow, and the routed checks, the proof and the final timing once the final
netlist is written. The routing check runs in a sign-off call of its own beside
the other routed checks. Each sign-off call gets its cores (3 for the bench
and the early checks, 4 for each routed call), so CI stays near 14 threads
with the flow's 8; the proof waits for the early checks, and the final timing
for the proof. Each step is judged on its own and logs to
`build/test/STEP.log`, and a step whose needs failed fails unrun. A line
reports each step as it ends, the logs follow in step order, and the run closes
with `N passed, N failed`, failing if any step failed.

`.ci/run` from a clean build at `de9c16c`, pinned to 8 of the 15 cores beside
other work, passed 10 of 10 steps in 1,853 s. At `60f2044`, with the steps one
after another, it took 4,840 s beside the release run, and the proof of the
final netlist ended undecided at 848 s of its 1,200 s budget; the budget is
now 2,400 s ([tools/](tools/README.rst), Equivalence).
[runs/ci-time.rst](runs/ci-time.rst) has both runs. The unit and lane runs and
every other own check run in `make own-checks`, which `make signoff` runs too.
The whole `make signoff` took 2 h 33 min from a clean clone (synthesis and the
flow 14 minutes of it, against 6 for 1.0, mostly for the open extractor's four
runs on the routed stages). Build products go to `build/`; a stage reruns only
when the content of its inputs changes.

## Flow

| stage | what it does |
|---|---|
| 1 floorplan | outline from the macro rows and the cell area at 62% (14% allowed for tree, repair and hold buffers, as measured in r23); rows, rails and straps inset 0.054 um across and 0.270 um up and down from every edge, the notch's too |
| 2 macros | bank groups by pair column, pins into the channels; the group table's west macros face the band |
| 3 pins | headers west by lane, results and clock east at the spine, configuration and test south |
| 4 power grid | M1 and M2 rails, M5, M6 and M7 straps, one more M5 pair 3 um in from the west edge; M7 straps are the supply pins and alone run to the edges |
| 5 scan | flops swapped for their scan twins |
| 6 placement | first placement, 24 scan chains stitched by location, port buffers, timing-driven placement, scan enable tree, repair; islands keep a place for their clock buffer |
| 7 clock tree | register tree from the east root; the header input registers' gates tapped to the mean arrival; SRAM clocks from buffers at the channel mouths and islands, 40 ps (near tier) and 60 ps (far tier) ahead; chains put in clock leaf order; setup repair |
| 8 global route | setup repair and hold repair at SS on routed estimates; congestion report and map |
| 9 detailed route | on the global route's guides |
| 10 setup | on the open extractor's parasitics: slew, setup and hold repair at SS |
| 11 hold | hold repair at FF, then at TT, each on fresh parasitics in a session of its own, only where an end misses 8 ps, with the kit's hold delay cells |
| 12 final | filler, final database, DEF and netlist (`make final`); parasitics and timing at SS, TT and FF (`make final-timing`), and utilization; `make gds` merges the cells' layouts |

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
