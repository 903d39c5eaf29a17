# Maardu-ECMP

Maardu-ECMP is the SRv6 micro-SID aware ECMP and flow-hash stage of one
ingress pipeline of a 51.2 Tb/s switch. Four lanes each take one packet header
per clock, parse the compressed-SID destination against 16 locator blocks,
build a 444-bit flow key, hash it with a seeded CRC-32, and resolve a next hop
through a 1K-entry group table and an 8K-entry member table. The block is one
flat level, `maardu_ecmp`, in ASAP7 at 678 ps (1.475 GHz), with 40 SRAM macros
on an outline whose north-east corner is notched for a neighbouring block.

<img src="doc/placed_layout.png" width="300" alt="Placed design: west band of lane logic, south and north macro blocks, spine between them, notch at the north-east">

*The placed design of run r08 (picture made by `make readme-picture` from
`scripts/layout_picture.tcl`). Macros are green, the notch dark, standard cells
grey. The west band holds the lanes, lane 0 at the south; the spine between
the macro blocks holds the crossbar, bank group registers and configuration
engine.*

## Status

This is the trial netlist: the full-size design is specified, written,
synthesized and placed on its designed floorplan. Clock tree, scan stitching,
routing, GDS and a whole sign-off run are not done yet, so nothing is signed
off. The figures below come from commit `a97ba11` of the RTL and run r08 of
the flow, unless the table says otherwise; a CI run from a clean clone
reproduced r08's slack to the picosecond.

| target (specification) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 678 ps, slack >= 0 | placed, ideal clocks: worst slack -40.0 ps, total -1.08 ns | r08 |
| placed slack at this stage | within about 5% of the period (-34 ps) | -40.0 ps (5.9%); a trial of the same settings gave -25.9 ps | r08 |
| hold at FF, 8 ps | >= 0 | not run (needs the clock tree) | none |
| cells | about 80,000 planned, `LANES` = 4 | 78,860 after synthesis, 22,675 flops, 76 clock gates, 40 macros | r08 |
| utilization of the free area | 62% | 62.2% planned with the allowance for tree and repair; 59.6% placed before the tree | r08 |
| SLVT share | at most 28% | 2.8% after synthesis, 0.3% after placement | r08 |
| scan chains | at most 1,000 flops each | 24 chains planned (22,675 flops); not stitched yet | r08 |
| header registered to key registered | at most 5 cycles | 4 cycles (H0 to H4), checked cycle for cycle by the lane unit test | unit |
| member access, request to data back | at most 4 cycles | 4 cycles (H8 to H12) for every bank group, checked by the crossbar unit test | unit |
| throughput | 4 lookups per cycle | 4.000 over the workload's steady window (`bench_lookups_per_cycle`, sign-off bench check) | bench |
| signals on M1 to M7 | no wire above M7 | holds in the flow settings and the placed design (floorplan check) | r08 |
| static IR drop | within 3% per rail | not run (needs the routed design) | none |
| outline | notch 40% x 45% | 263.8 x 378.0 um, notch 105.5 x 170.1 um | r08 |

The sign-off command's lock, design and bench checks pass on the RTL (all 11
testbench runs), and its early checks (lock, placement taps, exceptions,
constraints, SDC) pass on the placed design of r08. The mutant check catches
30 of 30 mutants over all modules and 20 of 20 in control logic. What remains open is listed in `signoff/pending`, and the design
review with the run that covers each finding is in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The project needs the EDA tools of its machine (see [tools/](tools/README.rst)
for which tool runs each step and their versions) and the sign-off command
`signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

    make test        # what CI runs: unit tests, sign-off bench, lane variants,
                     # synthesis, placement, floorplan check, sign-off early checks
    make place       # synthesis and the flow through placement
    make bench       # sign-off lock, design and testbench checks on the RTL

`make test` ends with a line `N passed, N failed`. Build products go to
`build/`; a stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `maardu_ecmp` |
| `tb/` | reference model, top-level testbench, unit testbenches, macro and clock gate models |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), clock and interface |
| `flow/` | one script per layout stage, settings by stage, make rules |
| `scripts/` | floorplan check and layout picture |
| `tools/` | tool make include, synthesis script, place-and-route hook |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |

## Floorplan

The 40 macros cover about 50,000 um2, two thirds of the outline, so their rows
set its size. Macros stand in pairs face to face around a 3 um pin channel.
The south block holds bank groups BG0 to BG2 (six pair columns, two tiers) and
the north block, against the notch, holds the group table and BG3. The north
block has to fit into 45% of the height, which sets the height at 378 um. The
west band takes the rest of the cells, and its width comes from the measured
cell area so that the cells fill 62% of the free area (43.1 um in r08). The
spine between the blocks carries the crossbar, the bank group registers at the
channel mouths and the configuration engine, and every channel of the north
block lines up with one of the south block, so all of them open onto it.

The table of each bank group's distance to the crossbar and its worst access
slack comes from the routed design, which does not exist yet.
