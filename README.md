# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r26, release 1.3, drawn with the commands of
`make readme-picture` (`scripts/layout_picture.tcl`) from the release build's
final DEF. The west band holds the lanes (lane 0 at the south), the spine
between the macro blocks holds the crossbar, bank group registers and
configuration engine, and the notch is dark.*

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | `f9c3921` | first release, layout of run r21 |
| 1.1 | `63208b5` | every shape inside the outline, `scan_en` timed in shift mode, hold of at least 5 ps at every corner, 62% of the free area, supply pins in the models, layout of run r24 |
| 1.2 | `076aed7` | SLVT clock tree 65 ps shallower, four-level scan enable tree, port budgets from sign-off's reference register, SRAM clock taps in rounds, word hold bench, CI steps side by side, layout of run r25 |
| 1.3 | `b3d8f01` | cells back to 62% of the free area on 1.2's outline and pins (downsizing stage, larger hold delay cells before new ones, a second FF hold pass), flow's final timing equal to sign-off's, utilization check held to the specification's band, layout of run r26 |

**Release 1.3 is signed off.** `make signoff` ran alone on the machine in a
fresh clone at `b3d8f01` and ended SIGNOFF PASS with 29 passed, and the
release run (`make release`) on the same build ended SIGNOFF PASS with 30
passed, its record check holding the figures to `runs/signoff.csv`.
The release records are [runs/release-1.3.rst](runs/release-1.3.rst), which
holds the before-and-after table of 1.2 and 1.3, and, for the earlier
releases, [runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst). The
[release history](runs/release-history.rst) gives the account of each.

## Targets and results

Figures come from the whole run of `make signoff` at `b3d8f01` ("1.3 run")
unless the last column names another of its steps. The targets are the
specification's.

| target | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty, hold also at TT and FF | 678 ps, setup and hold slack >= 0 | sign-off slack check 36 of 36 items pass in both modes at SS, TT and FF, worst setup +30.8 ps (SS), hold +18.1 / +13.7 / +5.5 ps (SS / TT / FF) in functional and in shift mode | 1.3 run |
| hold kept for flat chip timing | at least 5 ps at every corner | +5.5 ps, the thinnest (FF) | 1.3 run |
| setup and hold at the end of the flow | equal to sign-off's within 1 ps | setup +30.8 / +124.3 / +168.8 ps, hold +18.1 / +13.7 / +5.5 ps at SS / TT / FF, the same as sign-off's | r26, rebuilt by `make signoff` |
| scan shift at 100 MHz, `scan_en` timed | setup and hold >= 0 | worst shift setup +5,806 ps at SS, hold as in functional mode | 1.3 run |
| cells | about 80,000 planned, `LANES` = 4 | 78,953 after synthesis (sign-off's count, 22,169 flops, 76 clock gates) and 40 macros, 99,658 standard cells after layout without taps and fillers, 9,619 of them hold buffers | synthesis, r26 |
| utilization of the free area | 62% within half a point | 62.4% (16,301.9 um2 on 26,107.5 um2), own check `check-cells` holds 61.5% to 62.5% | r26 |
| outline | at most 105,300 um2 | 267.894 x 381.240 um, 102,132 um2, as 1.2 | r26 |
| every shape inside the outline | no shape past it but pins | none (own check `check-gds-outline`) | r26 |
| SLVT share | at most 28% | 2.3% (2,258 of 99,658 cells; 9.3% in 1.2, the downsizing took SLVT cells with slack to LVT), own check | r26 |
| scan chains | at most 1,000 flops each | 24 chains of 917 to 924 flops, shift simulation through every chain passes | r26 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane (own latency check on the final netlist) | r26 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group (own latency check) | r26 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | 1.3 run |
| routing | clean, M1 to M7 only | 0 router violations, sign-off routing and drc pass (the deck passed on 306 of the die's 1,053 windows over the whole run and the seed-13 draw, `--seed` draws others), lvs passes with the GDS's metal and vias traced to every pin (the kit has no LVS deck and no device is extracted) | 1.3 run |
| static IR drop | within 3% per rail | 2.20% on VDD (15.4 mV of 0.70 V at TT, at (44.8, 252.2) um), 1.88% on VSS (13.2 mV) | 1.3 run |
| port registers | within 5% of the period (33.9 ps) of the mean at every corner | at most 28.3 / 21.8 / 18.0 ps (SS / TT / FF) from the mean, 0 of 2,800 port registers over, clock pin slew 22.6 ps at TT (limit 60 ps) | 1.3 run |
| slew, capacitance | Liberty's limits | sign-off electrical pass, 13 items, every mode and corner | 1.3 run |
| power | no limit, workload at 678 ps | 274.3 mW at TT on the workload (1.2: 275.7 mW), 86.3 mW of it outside the macros (1.2: 87.6 mW) and 22.3 mW in the clock buffers and gates, summed from sign-off's per-instance power (an estimate, the SRAM views being typical-only) | 1.3 run |
| equivalence | final netlist equal to the RTL | sign-off equiv proves 22169 of 22169 registers' next states equal to the synthesised netlist, and rtl proves 21267 of 22169 registers' next states and 287 of 287 outputs equal to the RTL, with 0 differences in 64 random runs of 20000 cycles (both with scan_en at 0 and the 24 scan outputs not compared), and the own proof of the final netlist runs in CI | 1.3 run |

## Floorplan

The 40 SRAM macros, about 50,000 um2, set the outline. They stand in pairs
face to face around 3 um pin channels, two tiers high: the south block holds
bank groups BG0 to BG2, and the north block, beside the notch, the group
table and BG3. Every north channel lines up with a south one, so all of them
open onto the spine between the blocks, which carries the crossbar, each bank
group's registers at its channel mouths and the configuration engine. The
lanes fill the west band beside their header pins, and the results leave on
the east edge below the notch. The crossbar's cells settle at the spine's
east end, near the result pins. Holding them below the notch's corner
shortened the far groups' wires but overflowed global routing there by 142
to 200 gcell edges (run r16), so placement keeps them free. The
[implementation notes](doc/implementation.rst), section Floorplan, give the
dimensions.

The table gives each bank group's distance from the crossbar (Manhattan, from
the centroid of the crossbar's cells to the group's farthest clock or address
pin) and its worst setup slack at SS over the paths that start or end at its
macros and registers. It comes from `make bank-group-table` on r26's routed
layout with extracted parasitics (rebuilt by `make layout` at `8bcf5d8`,
final timing equal to release 1.3's at every corner). The slacks are estimates, since the paths
through the macros rest on their typical-only view, derated by 10%.

| bank group | farthest pin | distance (um) | worst setup slack at SS (ps, estimate) |
|---|---|---|---|
| BG0 | `g_macro[2]/addr_in[0]` | 287.6 | 62.3 |
| BG1 | `g_macro[2]/addr_in[0]` | 214.7 | 58.4 |
| BG2 | `g_macro[2]/addr_in[0]` | 141.9 | 68.1 |
| BG3 | `g_macro[2]/addr_in[0]` | 244.1 | 30.8 |

BG3's worst path, the design's worst, runs from the register that picks a
32-bit entry of macro 3's read word to the group's read data register; the
read from macro 3 itself has 37.0 ps.

## Closed and open

Release 1.3 brought the cells back into the specification's band on 1.2's
outline and pins. Its before-and-after table against 1.2 is in
[runs/release-1.3.rst](runs/release-1.3.rst), the trials in
[runs/r26-area-recovery.rst](runs/r26-area-recovery.rst).

Closed in 1.3:

- **Utilization.** 62.4% of the free area where 1.2 had 63.4%. The own cell
  check now holds the specification's band of 61.5% to 62.5% and fails on
  1.2's layout.
- **Cell area and hold buffers.** 16,301.9 um2 and 9,619 hold buffers, from
  16,547.0 um2 and 11,053 ([r26 record](runs/r26-area-recovery.rst)).
- **Flow and sign-off slack.** The flow's final timing runs in the same timer
  as sign-off, with each corner's reference register, and equals sign-off's
  on r25, x26 and r26. The 12 ps of x26 came from the router's timing of
  output budgets ([runs/flow-and-signoff-slack.rst](runs/flow-and-signoff-slack.rst)).
- **Hold buffers that read less once routed.** The repair times the wires it
  changes on estimates; a second FF pass now repairs on extracted routes
  ([r26 record](runs/r26-area-recovery.rst)).
- **Power outside the macros** fell from 87.6 to 86.3 mW on the workload at TT, below 1.2's figure; the clock network's part is 22.3 mW (22.2 mW in 1.2).
- **CI time.** Alone in a fresh clone at `ea8c599` (1.3's flow), CI passed 10
  of 10 in 1,142 s, under the 30-minute aim; beside the release run it had
  taken 2,167 s ([runs/ci-time.rst](runs/ci-time.rst)).

Missed, with their reasons in the release record:

- **Power outside the macros** below 1.1's 84.7 mW (86.3 mW); the clock network was not changed.
- **Clock insertion** (aim 340 ps) and **hold buffers** (aim 5,800) were not
  worked on again; no own clock trunk was tried.
- **FF hold** ends at +5.5 ps, half a picosecond over the specification's
  5 ps.

Still open:

- **Survivors of the fourth draw.** Five mutants of the `--seed 13` draw on
  the 1.3 build survive every bench (four of the whole design, one of the
  control logic); no test answers them yet
  ([runs/release-1.3.rst](runs/release-1.3.rst)).

- **Global route overflow** of 15 gcell edges up to 2 tracks over in r26,
  which the detailed router clears, and the **IPv4 fragment flag** at header
  bytes 32 and 40, which serves no function. Both are listed in
  `signoff/pending`, and neither names a sign-off check.
- **Survivors of 1.2's third draw** are caught by the locator and access
  benches, but not by the locked bench that a release counts
  ([runs/draw-12-survivors.rst](runs/draw-12-survivors.rst)).
- The lane branches in the clock tree and the crossbar placement stay as 1.1
  left them, and the SPEF files of the hand-off are one extraction under three
  names ([integration notes](doc/integration.rst)).

## Building and testing

The project needs the EDA tools of its machine and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF
PASS counts as signed off. [tools/README.rst](tools/README.rst) names the tool
that runs each step.

    make test        # what CI runs
    make layout      # synthesis and the flow to the routed database, netlist, SPEF and GDS
    make final       # the same without the final SPEF, timing and GDS
    make own-checks  # the project's own checks on the final layout and netlist
    make handoff     # the hand-off views in build/handoff
    make signoff     # layout, own checks, hand-off views and the whole sign-off run (8 cores)
    make release     # the release bars on what make signoff built

CI (`.ci/run`) calls `make test`, which runs the ten steps that the
specification's CI lists, each as soon as the steps it needs have passed, and
closes with `N passed, N failed`. The steps are described in
[doc/implementation.rst](doc/implementation.rst) (section Tests and CI). The
unit and lane runs and every other own check run in `make own-checks`, which
`make signoff` runs too. Build products go to `build/`, and a stage reruns only
when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Integration notes](doc/integration.rst) for the hand-off views
- [Implementation notes](doc/implementation.rst): floorplan, flow, hand-off,
  RTL freeze and the layout of the repository
- [Design review](doc/design_review.rst)
- [Run table](runs/runs.rst), with a record of each run that decided something,
  and the [release history](runs/release-history.rst)
- [Tools](tools/README.rst) and the [testbench](tb/README.rst)
