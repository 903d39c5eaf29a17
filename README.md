# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/routed_layout.png" width="300" alt="Routed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The routed design of run r25, release 1.2, drawn by `make readme-picture`.
The west band holds the lanes (lane 0 at the south), the spine between the
macro blocks holds the crossbar, bank group registers and configuration
engine, and the notch is dark.*

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | `f9c3921` | first release, layout of run r21 |
| 1.1 | `63208b5` | every shape inside the outline, `scan_en` timed in shift mode, hold of at least 5 ps at every corner, 62% of the free area, supply pins in the models, layout of run r24 |
| 1.2 | `076aed7` | SLVT clock tree 65 ps shallower, four-level scan enable tree, port budgets from sign-off's reference register, SRAM clock taps in rounds, word hold bench, CI steps side by side, layout of run r25 |

**Release 1.2 is signed off.** The whole run of `make signoff` at `076aed7`
ended SIGNOFF PASS with 29 passed, and the release run (`make release`) on the
same build ended SIGNOFF PASS with 30 passed. The records are
[runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) (its release run was ended after
24 checks had passed) and [runs/release-1.2.rst](runs/release-1.2.rst). The
[release history](runs/release-history.rst) gives the account of 1.2's
sign-off and of what each release changed.

## Targets and results

Figures come from the whole run of `make signoff` at `076aed7` ("1.2 run")
unless the last column names another of its steps. The targets are the
specification's.

| target | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty, hold also at TT and FF | 678 ps, setup and hold slack >= 0 | sign-off slack check 36 of 36 items pass in both modes at SS, TT and FF, worst setup +69.6 ps (SS), hold +17.4 / +13.3 / +7.1 ps (SS / TT / FF) in functional and in shift mode | 1.2 run |
| hold kept for flat chip timing | at least 5 ps at every corner | +7.1 ps, the thinnest | 1.2 run |
| setup and hold at the end of the flow | >= 0, and hold within 1 ps of sign-off's | at SS / TT / FF, setup +69.6 / +134.5 / +163.9 ps, hold +17.5 / +13.3 / +7.3 ps | r25, rebuilt by `make signoff` |
| scan shift at 100 MHz, `scan_en` timed | setup and hold >= 0 | worst shift setup +5,806 ps at SS (OpenSTA with the hand-off shift SDC reads the same), hold as in functional mode | 1.2 run |
| cells | about 80,000 planned, `LANES` = 4 | 78,953 after synthesis (sign-off's count, 22,169 flops, 76 clock gates) and 40 macros, 101,092 standard cells after layout without taps and fillers, 11,053 of them hold buffers | synthesis, r25 |
| utilization of the free area | 62% | 63.4% (16,547 um2 on 26,108 um2), own check allows 59% to 65% | r25 |
| outline | at most 105,300 um2 | 267.894 x 381.240 um, 102,132 um2 | r25 |
| every shape inside the outline | no shape past it but pins | none (own check `check-gds-outline`) | r25 |
| SLVT share | at most 28% | 9.3% (9,422 of 101,092 cells), own check | r25 |
| scan chains | at most 1,000 flops each | 24 chains of 917 to 924 flops, shift simulation through every chain passes | r25 |
| header registered to key registered | at most 5 cycles | 4 cycles on every lane (own latency check on the final netlist) | r25 |
| member access, request to data back | at most 4 cycles | 4 cycles for every lane and bank group (own latency check) | r25 |
| throughput | 4 lookups per cycle | 4.0 (`bench_lookups_per_cycle`, sign-off goal) | 1.2 run |
| routing | clean, M1 to M7 only | 0 router violations, sign-off routing and drc pass (the deck ran on 211 of the die's 1053 windows, `--seed` draws others), lvs passes with the GDS's metal and vias traced to every pin (the kit has no LVS deck and no device is extracted) | 1.2 run |
| static IR drop | within 3% per rail | 2.20% on VDD (15.4 mV of 0.70 V at TT, at (47.1, 148.0) um), 2.11% on VSS (14.8 mV) | 1.2 run |
| port registers | within 5% of the period (33.9 ps) of the mean at every corner | at most 27.6 / 21.1 / 17.3 ps (SS / TT / FF) from the mean, 0 of 2,800 port registers over, clock pin slew 22.4 ps at TT (limit 60 ps) | 1.2 run |
| slew, capacitance | Liberty's limits | sign-off electrical pass, 13 items, every mode and corner | 1.2 run |
| power | no limit, workload at 678 ps | 275.7 mW at TT on the workload, 188.1 mW of it in the macros and 22.2 mW in the clock network (an estimate, the SRAM views being typical-only) | 1.2 run |
| equivalence | final netlist equal to the RTL | sign-off equiv proves 22169 of 22169 registers' next states equal to the synthesised netlist, and rtl proves 21267 of 22169 registers' next states and 287 of 287 outputs equal to the RTL, with 0 differences in 64 random runs of 20000 cycles (both with scan_en at 0 and the 24 scan outputs not compared), and the own proof of the final netlist runs in CI | 1.2 run |

## Closed and open

Release 1.2 worked on the clock tree and the scan enable. Its
before-and-after table against 1.1, and the full account of what was closed
and what stays open, are in the [release history](runs/release-history.rst).

Closed in 1.2:

- **Scan enable tree.** On r25 `scan_en` reaches its farthest `SE` pin in
  721.0 ps at SS through 4 to 8 cells, where r24 had up to 61 cells and 3,908 ps
  ([r25 record](runs/r25-clock-tree-and-scan-enable.rst)).
- **Port budgets and SRAM clock taps.** The routed stages count port budgets
  from sign-off's reference register, and the SRAM clock branches are tapped
  in rounds ([r25 record](runs/r25-clock-tree-and-scan-enable.rst)).
- **Survivor 94.** The word hold bench (`make hold-bench`) catches the word
  hold stuck in any bank group ([runs/survivor-94.rst](runs/survivor-94.rst)).
- **CI** runs its steps side by side, in 1,501 s alone on the machine at
  `e08e0ab` ([runs/ci-time.rst](runs/ci-time.rst)).
- **The release run** of 1.2 passed, the first to complete since 1.0.

Missed in 1.2 (release history, section Aims missed):

- **Clock insertion**, the register mean at SS, is 354.3 ps in r25 against at
  most 340 ps (best trial 353.1 ps, x17).
- **Hold buffers** number 11,053 in r25 against at most 5,800.
- **Cell area and utilization.** r25 uses 63.4% of the free area. Trial x26
  ends at 62.1% in the flow but is not signed off or released
  ([runs/x24-x26-outline-for-62-percent.rst](runs/x24-x26-outline-for-62-percent.rst)).

Still open (release history, section Still open):

- **Survivors of the third draw.** Five mutants of the `--seed 12` draw on
  the 1.2 build are caught by the new locator and access benches, but not by
  the locked bench that a release counts
  ([runs/draw-12-survivors.rst](runs/draw-12-survivors.rst)).
- **Global route overflow** of 16 gcell edges up to 2 tracks over in r25,
  which the detailed router clears, and the **IPv4 fragment flag** at header
  bytes 32 and 40, which serves no function. Both are listed in
  `signoff/pending`, and neither names a sign-off check.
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
