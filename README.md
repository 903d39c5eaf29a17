# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r25, release 1.2 (picture made with the commands of
`make readme-picture`, from `scripts/layout_picture.tcl`, on a build of r25
whose final DEF equals the release build's byte for byte). The west band holds the lanes, lane 0 at the
south; the spine between the macro blocks holds the crossbar, bank group
registers and configuration engine; the notch is dark.*

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | `f9c3921` | first release, layout of run r21 |
| 1.1 | `63208b5` | every shape inside the outline; `scan_en` timed in shift mode, with an arc in the shift models; hold of at least 5 ps at every corner in both modes, read as sign-off reads it; 62% of the free area used; supply pins in the models; layout of run r24 |
| 1.2 | `076aed7` | clock tree of SLVT buffers and gates, 65 ps shallower; the scan enable as a four-level tree, 0.7 ns to its farthest pin where it was 3.9 ns; port budgets in the flow counted from sign-off's reference register; SRAM clock taps in rounds; the word hold bench for survivor 94; CI steps side by side; layout of run r25 |

**Release 1.2 is signed off by `make signoff`, and its release run passed.**
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`
ran alone on the machine in a fresh clone at `5aeff7a`, with an empty HOME and
an empty build folder. It built the layout of run r25 (final DEF and netlist
byte for byte those of the trial build of r25) in 11 minutes, passed the own
checks 22 of 22 with each failing case failing, and built the hand-off views
(check-views and check-shift-sdc pass and fail on their bad copies). Its whole
run then failed at once on `rebuilt`, because the committed hand-off SDC files
still named r24's reference register. It was stopped, the SDC files that `make
handoff` had just built were committed (`076aed7`, the release commit, whose
only change is those two files), and the whole run was started again in the
same clone with make signoff's own command. It ended
`SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record`
in 1 h 50 min. Its figures are committed as [runs/signoff.csv](runs/signoff.csv).
`make release SIGNOFF_JOBS=12` then ran on the same build and ended
`SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults`
in 2 h 0 min, its record check holding the figures to that file. The record
is [runs/release-1.2.rst](runs/release-1.2.rst). A third draw of the sampled
checks on that build (`--only drc,mutants --seed 12`) passed, but left five
mutants alive, which new benches now answer
([runs/draw-12-survivors.rst](runs/draw-12-survivors.rst)).

Figures below come from the whole run of `make signoff` at `076aed7` ("1.2
run") unless the last column names another of its steps. The project's list of
open items, `signoff/pending`, held one row of its own at the release (global
route overflow, below), and now a second (the IPv4 fragment flag at header
bytes 32 and 40, which serves no function); neither names a sign-off check. The records of earlier releases are
[runs/release-1.0.rst](runs/release-1.0.rst) and
[runs/release-1.1.rst](runs/release-1.1.rst) (1.1's release run was ended after
24 checks had passed and was not run again); `f9c3921` and `63208b5` still
build them.

| target (specification) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty, hold also at TT and FF | 678 ps, setup and hold slack >= 0 | sign-off slack check: 36 of 36 items pass in both modes at SS, TT and FF; worst setup +69.6 ps (SS); hold +17.4 ps (SS), +13.3 ps (TT), +7.1 ps (FF) in functional mode, +17.4, +13.3 and +7.1 ps in shift mode | 1.2 run |
| hold kept for flat chip timing | at least 5 ps at every corner | +7.1 ps, the thinnest | 1.2 run |
| setup and hold at the end of the flow | >= 0, and hold within 1 ps of sign-off's | flow at SS, TT, FF: setup +69.6, +134.5, +163.9 ps; hold +17.5, +13.3, +7.3 ps | r25, rebuilt by `make signoff` |
| scan shift at 100 MHz, `scan_en` timed | setup and hold >= 0 | worst shift setup +5,806 ps (SS, OpenSTA with the hand-off shift SDC reads the same), hold as in functional mode | 1.2 run |
| cells | about 80,000 planned, `LANES` = 4 | 78,953 after synthesis, sign-off's count (22,169 flops, 76 clock gates), and 40 macros; 101,092 standard cells after layout without taps and fillers, of which 11,053 hold buffers | synthesis, r25 |
| utilization of the free area | 62% | 63.4% (16,547 um2 on 26,108 um2), own check (59% to 65% allowed) | r25 |
| outline | at most 105,300 um2 | 267.894 x 381.240 um, 102,132 um2 | r25 |
| every shape inside the outline | no shape past it but pins | none, own check `check-gds-outline` | r25 |
| SLVT share | at most 28% | 9.3% (9,422 of 101,092 cells), own check | r25 |
| scan chains | at most 1,000 flops each | 24 chains of 917 to 924 flops; shift simulation through every chain passes | r25 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane, own latency check on the final netlist | r25 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group, own latency check | r25 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | 1.2 run |
| routing | clean, M1 to M7 only | 0 router violations; sign-off routing and drc pass (the deck ran on 211 of the die's 1053 windows; --seed draws others); lvs passes, with the GDS's metal and vias traced to every pin, since the kit has no LVS deck and no device is extracted | 1.2 run |
| static IR drop | within 3% per rail | 2.20% on VDD (15.4 mV of 0.70 V at TT, at (47.1, 148.0) um), 2.11% on VSS (14.8 mV) | 1.2 run |
| port registers | within 5% of the period (33.9 ps) of the mean at every corner | at most 27.6 ps (SS), 21.1 ps (TT), 17.3 ps (FF) from the mean; 0 of 2,800 port registers over; clock pin slew 22.4 ps at TT (limit 60 ps) | 1.2 run |
| slew, capacitance | Liberty's limits | sign-off electrical pass, 13 items, every mode and corner | 1.2 run |
| power | no limit; workload at 678 ps | 275.7 mW at TT on the workload, of which 188.1 mW in the macros and 22.2 mW in the clock network (estimate: typical-only SRAM views) | 1.2 run |
| equivalence | final netlist equal to the RTL | sign-off equiv: 22169 of 22169 registers' next states proved equal to the synthesised netlist; rtl: 21267 of 22169 registers' next states proved equal to the RTL, 287 of 287 outputs proved equal to the RTL, 0 differences from the RTL in 64 random runs of 20000 cycles; both with scan_en at 0 and the 24 scan outputs not compared; own proof of the final netlist in CI | 1.2 run |

The project's own checks ran in `make signoff` on the rebuilt layout, each
with its target that shows it failing on a bad input (22 of 22 pass, 25
minutes): the unit and lane runs, the word hold bench and its four stuck
copies, the floorplan check on the routed layout and
on a copy with a wire in the notch, the GDS outline check and its copy with a
shape moved past an edge, scan shift through every chain, the reset run from
unknown values, SLVT share and utilization, clock insertion with the SRAM
clock window, the bank group table, the pipeline latencies, the equivalence
of the synthesized netlist and its failing case, and the hold buffer count.
The locator and access benches, added after the release
([runs/draw-12-survivors.rst](runs/draw-12-survivors.rst)), are own checks
too now (`make locator-bench`, `make access-bench` and their `-wrong`
targets); they ran on their own, not in a `make signoff`.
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
from `make bank-group-table` on the final layout of r25 (extracted parasitics):

| bank group | farthest pin from the crossbar | distance (um) | worst setup slack (ps) |
|---|---|---|---|
| BG0 | g_macro[2]/addr_in[0] | 287.6 | 89.0 |
| BG1 | g_macro[2]/addr_in[0] | 214.7 | 101.2 |
| BG2 | g_macro[2]/addr_in[0] | 141.9 | 93.6 |
| BG3 | g_macro[2]/addr_in[0] | 244.1 | 69.6 |

The crossbar's cells settle at the spine's east end (centroid at (238.0, 194.0)
um), near the result pins, not below the notch's corner as the plan drew it;
the distances count from their centroid. Held below the corner by a region,
the crossbar brought the farthest group from 274 to 213 um and every group's
slack up at global route (r16's record: BG1 from -140 to -64 ps, BG3 from -22
to 0 ps on placement estimates), but the spine at the corner then overflowed
global routing by 142 edges (26 x 18 um region) and 200 edges (44 x 30 um),
against 24 without it. Routing decided it: on the routed layout every group
has at least 69.6 ps of setup slack without the region (r25; 35.0 ps in r24).

The congestion map of the global route (run r25) is
[doc/global_route_congestion.png](doc/global_route_congestion.png): the few
gcell edges left over capacity lie where the west band meets the macro columns
at the heights of the gaps between stacked macros.

The outline of each release, from `flow/1_floorplan.tcl` (the specification's
ceiling is 105,300 um2):

| figure | 1.0 (r21) | 1.1 and 1.2 (r24, r25) |
|---|---|---|
| bounding box | 268.272 x 381.240 um, 102,276 um2 | 267.894 x 381.240 um, 102,132 um2 |
| notch (north-east) | 107.298 x 171.450 um from (160.974, 209.790), 40.0% x 45.0% | 107.136 x 171.450 um from (160.758, 209.790), 40.0% x 45.0% |
| west band | 47.628 um | 47.250 um |
| spine | y 171.440 to 209.790 um, 38.350 um high | the same |
| rows from the edges | none | 0.054 um across, 0.270 um up and down, the notch's edges too |
| free area (rows, after macros, halos, channels, notch and edge margin) | 26,299 um2 | 26,108 um2 |
| allowed for tree, repair and hold buffers | 15% | 14% |
| utilization of the free area | 62.1% planned, 60.5% at the end of the flow | 62.0% planned; 61.7% (r24) and 63.4% (r25) at the end of the flow |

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

Release 1.2 works on the clock tree and the scan enable. Before is release 1.1
(r24), after is release 1.2 (r25); the record of the pass, with every trial,
is [runs/r25-clock-tree-and-scan-enable.rst](runs/r25-clock-tree-and-scan-enable.rst).

| figure | 1.1 (r24) | 1.2 (r25) | aim |
|---|---|---|---|
| clock tree | LVT buffers and gates, 1,299 buffers | SLVT buffers and gates, 1,403 buffers | |
| mean register insertion at SS | 419.4 ps | 354.3 ps | at most 340 ps: missed |
| register spread at SS | 37.9 ps (128.9 ps with the SRAM pins, as 1.1 reported it) | 51.2 ps | at most 80 ps: met |
| SRAM clocks against the register mean | -107.8 to -20.7 ps | -78.2 to -7.0 ps | 40 and 60 ps ahead on purpose |
| hold buffers | 11,518 (800.6 um2) | 11,053 (758.6 um2) | at most 5,800: missed |
| input to register | 6,484 | 5,898 | |
| register to register | 4,252 | 4,440 | |
| register to scan input | 547 | 493 | |
| to SRAM, and mixed | 235 | 222 | |
| cell area, no taps or fillers | 16,095.4 um2, 98,489 cells | 16,547.0 um2, 101,092 cells | lower: missed |
| utilization of the free area | 61.7% | 63.4% | 62% within half a point: missed |
| power at TT on the workload | 272.8 mW, 188.1 mW in the macros, clock network 19.6 mW | 275.7 mW, 188.1 mW in the macros, clock network 22.2 mW | lower outside the macros: missed (87.6 against 84.7 mW) |
| `scan_en` to the farthest `SE` pin at SS | up to 61 cells, 3,908 ps | 4 to 8 cells, 721.0 ps | within 1.5 ns: met |
| sign-off setup at SS | +16.6 ps | +69.6 ps (flow +69.6) | at least +10 ps |
| sign-off hold, SS / TT / FF, both modes | +20.0 / +13.1 / +6.2 ps | +17.4 / +13.3 / +7.1 ps in both modes (flow +17.5 / +13.3 / +7.3) | at least 5 ps, flow within 1 ps |
| port registers from the mean, SS / TT / FF | 18.6 / 14.2 / 12.1 ps | 27.6 / 21.1 / 17.3 ps | within 33.9 ps |
| IR drop, VDD / VSS | 2.51% / 2.31% | 2.20% / 2.11% | within 3% |
| CI | 4,840 s beside the release run, 1 of 9 steps failed (the proof undecided) | 1,501 s alone at `e08e0ab`, 1,549 s at `52cca80` beside the release run's audits, 10 of 10 passed in both | near 30 minutes alone: met |

Three aims are missed. Insertion, hold buffers and cell area had more than
three attempts each (the tree trials); utilization had three (x24 to x26),
of which x26 meets it in the flow but is not signed off:

- **Insertion (best 353.1 ps, x17).** SLVT buffers took 65 ps off, and the
  tree stayed 9 to 12 levels deep. The tree builder hangs each clock gate high
  and balances the levels below it. Gates copied beside groups of 32 registers
  were reached as early and padded below (x13), leaves aimed at a looser slew
  (x12) and the builder's own gate cloning option (x11) changed nothing, and
  a tree built without timing (x17) reached 353.1 ps. An own trunk along the
  west band was not tried.
- **Hold buffers (best 7,572, r25a, whose FF hold sign-off read at +1.5 ps).**
  With LVT gates under SLVT buffers the register-to-register buffers fell to
  about 2,500, but every such layout left an SRAM clock window or the result
  registers' port window open (r25b, r25c, x20, x23). The released tree uses
  SLVT gates and passes both, at 11,053. Inputs need about 10% of the
  insertion for hold, since their checks get no credit for the shared clock
  path, and counted from sign-off's reference register (now done in the flow)
  they took about 800 more buffers. Moving the header registers 10 ps ahead
  (x14) saved 370 input buffers and cost 2,100 register-to-register ones.
- **Cell area and utilization.** The SLVT gates' tree took more hold buffers
  than r24's, so the cells grew 16.5% over the scan netlist against the 14%
  that the outline allows, and r25 uses 63.4% of the free area. Derived
  again (trials x24 to x26), the outline first widened the west band and
  global route overflowed over the flow's limit (x24); a taller spine took
  fewer repairs and ended at 60.9% with an SRAM clock 117 ps early (x25); an
  allowance of 15% with a slightly taller spine ended at 62.1% with setup
  +18.2 ps and FF hold +5.0 ps in the flow (x26; sign-off's slack check alone
  read +30.2 and +6.3 ps, so the flow is not within 1 ps there), which is not
  signed off or released
  ([runs/x24-x26-outline-for-62-percent.rst](runs/x24-x26-outline-for-62-percent.rst)).
  The released outline is 1.1's.

Closed in 1.2:

- **The scan enable tree.** The timing-driven placement had strung inverter
  pairs along `scan_en`, so the tree was built on two loads and the repairs
  made chains of up to 61 cells. `scan_en` is now held through that placement,
  the tree is built over all 22,245 `SE` pins (leaves of 16 pins, branches of
  16 leaves, trunks of 8 branches, a root at the port), and every net below
  the trunks is held from the repairs; the root's net is buffered once on the
  routed design and then held up to the port. On r25, 3,488 pins sit behind 4 cells and the rest behind 5 to 8, and the farthest is 721.0 ps from the port at SS (`make scan-enable-report`).
- **Port budgets in the flow.** A session with one corner took another
  reference register than sign-off, and read FF hold 6.6 ps better (r25a). The
  routed stages now count from sign-off's register, found from the arrivals of
  each corner; on x22 the flow read +22.2 / +7.1 ps against sign-off's +22.0 /
  +7.04 ps.
- **SRAM clock taps.** Tapped in one step from a first measurement, the group
  table's clock ended up to 124 ps ahead of its registers with the SLVT tree;
  the branches are now tapped in rounds, each measured where it stands.
- **Survivor 94.** A second draw of the mutants (`--seed 11` on the 1.1 build)
  caught 19 of 20 control mutants; survivor 94, `g_bank[1].u_bank_group.hold_valid`
  stuck at 0, takes bank group 1's word hold out of use. At the ports that only
  delays a configuration read under one-word traffic by one edge, which the
  locked testbench allows within its bound. The word hold bench (`tb/hold/`,
  `make hold-bench`) times reads and a write under such traffic against idle
  lanes and fails with the hold stuck in any bank group (`make
  hold-bench-wrong`). Sign-off counts it as an extra bench in the coverage and
  mutants checks, where the same draw, run again, catches 20 of 20 control
  mutants; a release run does not count it. See
  [runs/survivor-94.rst](runs/survivor-94.rst).
- **CI.** Independent steps run side by side and the proof's budget is 2,400 s.
  Alone on the machine CI takes 1,501 s (below, and
  [runs/ci-time.rst](runs/ci-time.rst)).
- **The release run.** `make release` on the 1.2 build passed (30 passed), the
  first release run to complete since 1.0.

Still open:

- **Survivors of the third draw.** The `--seed 12` draw on the 1.2 build
  left four mutants of the whole design and one control mutant alive. The new
  locator and access benches catch all five (the same draw run again: 30 of
  30 and 20 of 20), but a release counts only the locked bench, which still
  misses them ([runs/draw-12-survivors.rst](runs/draw-12-survivors.rst)).
- **Logic that serves no function.** The IPv4 fragment flag of a header at
  byte 32 or 40 changes no result, since the ports behind such a header lie
  past byte 47. The RTL is locked, so it stays, listed in `signoff/pending`.
- **Global route overflow.** The last global route leaves 16 gcell edges up to
  2 tracks over in r25 (22 in r24); the detailed router clears them, as in
  every run from r11. They lie where the west band meets the macro columns at
  the gaps between stacked macros, where legalization puts read multiplexer
  cells that draw SRAM read data through the gaps (r16's record). Lower layer
  adjustments, closed gaps, more rounds and larger channel islands did not
  remove it.
- **Lane branches in the clock tree** (r23, r24b to r24d) and the **crossbar
  placement** (r16) stay as 1.1 left them.
- New hold buffers read up to 2 ps less once routed than their repair
  expected, so FF hold ends near 7 ps after a repair to 8 ps.
- The bank group and the group copy repeat their pending write logic instead
  of sharing a module.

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

`.ci/run` from a fresh clone with an empty HOME, alone on the machine at
`e08e0ab`, passed 10 of 10 steps in 1,501 s, at `3eea1b0` with the two new
benches in 1,493 s, and in 1,549 s at `52cca80`
beside the release run of 1.2. At `de9c16c`, pinned to 8 of the 15 cores beside
other work, it took 1,853 s. At `60f2044`, with the steps one
after another, it took 4,840 s beside the release run, and the proof of the
final netlist ended undecided at 848 s of its 1,200 s budget; the budget is
now 2,400 s ([tools/](tools/README.rst), Equivalence).
[runs/ci-time.rst](runs/ci-time.rst) has the runs. The unit and lane runs and
every other own check run in `make own-checks`, which `make signoff` runs too.
For release 1.2, `make signoff` from a clean clone took 11 minutes for
synthesis and the flow, 25 for the own checks, 8 for the hand-off views and
their checks, and 1 h 50 min for the whole run (see Releases). Build products go to `build/`; a stage reruns only
when the content of its inputs changes.

## Flow

| stage | what it does |
|---|---|
| 1 floorplan | outline from the macro rows and the cell area at 62% (14% allowed for tree, repair and hold buffers, as measured in r23); rows, rails and straps inset 0.054 um across and 0.270 um up and down from every edge, the notch's too |
| 2 macros | bank groups by pair column, pins into the channels; the group table's west macros face the band |
| 3 pins | headers west by lane, results and clock east at the spine, configuration and test south |
| 4 power grid | M1 and M2 rails, M5, M6 and M7 straps, one more M5 pair 3 um in from the west edge; M7 straps are the supply pins and alone run to the edges |
| 5 scan | flops swapped for their scan twins |
| 6 placement | first placement, 24 scan chains stitched by location, port buffers, timing-driven placement with `scan_en` held, the scan enable tree over every `SE` pin, repair; islands keep a place for their clock buffer |
| 7 clock tree | register tree of SLVT buffers and gates from the east root; the header and result gates tapped to the mean arrival; SRAM clocks from buffers at the channel mouths, the islands and beside each band-facing macro, tapped in rounds to 40 ps (near tier) and 60 ps (far tier) ahead; chains put in clock leaf order; setup repair |
| 8 global route | setup repair and hold repair at SS on routed estimates; congestion report and map |
| 9 detailed route | on the global route's guides; then each corner's register arrivals, and the reference register nearest the mean at every corner, from which the later stages count the port budgets |
| 10 setup | on the open extractor's parasitics: slew repair, which also buffers the scan enable root's net before the whole tree is held, then setup and hold repair at SS |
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
