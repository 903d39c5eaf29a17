Release 1.3: make signoff from a clean clone
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran alone on the
machine in a fresh clone at commit b3d8f01 (the release commit), with
``build/`` linked to an empty folder, an empty HOME, and the session's trial
builds deleted first. It ran from 08:46 to 11:35 and wrote
``runs/signoff.csv``, which is committed. ``make release SIGNOFF_JOBS=12``
then ran on the same build and passed with 30 (below).

Results
-------

==============================  =============  ============================================
step                            time           result
==============================  =============  ============================================
synthesis and flow to GDS       17 min         layout r26, the same as trial x34 (its
                                               ``8_grt.def`` byte for byte, and the same
                                               utilization, area by class and stage reports)
own checks                      about 25 min   26 of 26 pass, each failing case fails
``make handoff``, views         about 10 min   check-views passes, 6 failing cases fail;
                                               check-shift-sdc passes at SS and FF and fails
                                               with ``scan_en`` held at 1; the committed
                                               SDC files equal the built ones
whole run, ``--record``         1 h 48 min     SIGNOFF PASS, 29 passed
==============================  =============  ============================================

The verdict::

   SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpts of the whole run:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS +30.8 ps; hold/func SS +18.1, TT +13.7, FF +5.5 ps (the same in shift mode)
           setup/shift/SS +5,806 ps
   PASS  clocks       10 of 10 items passed
           port_skew/func SS 28.3 ps, TT 21.8 ps, FF 18.0 ps (at most 33.9); 0 of 2800 port registers over
           slew/func/TT 22.6 ps (at most 60); 0 of 22169 pins over
   PASS  ir           drop/VDD 2.20 % (15.4 mV), drop/VSS 1.88 % (13.2 mV)
   PASS  power        274.3 mW on the workload at TT
   PASS  drc          3 of 3 items passed
           note: the deck ran on 211 of the die's 1053 windows; --seed draws others
   PASS  rtl          7 of 7 items passed
           registers: 21267 of 22169 registers' next states proved; 0 differences in 64 random runs
   PASS  equiv        22169 of 22169 registers' next states proved equal to the synthesised netlist

The own utilization check, with the specification's band, on 1.2's final
layout (r25) and on r26::

   r25  cell area 16547.0 um2 on 26107.5 um2 of rows (1509 rows): utilization 63.4% (target 62%, allowed 61.5 to 62.5)
        check-cells: FAIL (utilization 63.4% more than 0.5 points from 62%)
   r26  cell area 16301.9 um2 on 26107.5 um2 of rows (1509 rows): utilization 62.4% (target 62%, allowed 61.5 to 62.5)
        check-cells: pass

Before and after
----------------

Figures of 1.2 from its whole run and build (r25), of 1.3 from this run and
build (r26). Area by class from ``scripts/cell_classes.py`` on the final DEF,
hold buffers by path class from ``make hold-buffers``, power outside the
macros and of the clock buffers and gates summed from sign-off's
per-instance power file of each run.

================================  ====================  ====================
figure                            1.2 (r25)             1.3 (r26)
================================  ====================  ====================
registers and clock gates         8,101.8 um2           8,101.8 um2
logic (netlist)                   5,262.4 um2           5,157.3 um2
repair, rebuilt logic             1,202.4 um2           1,166.5 um2
repair, buffers and slew          512.3 um2             452.0 um2
hold buffers                      758.6 um2             715.0 um2
clock tree                        375.4 um2             375.4 um2
scan enable tree                  324.4 um2             324.4 um2
port buffers and scan             9.6 um2               9.6 um2
cell area                         16,547.0 um2          16,301.9 um2
utilization of the free area      63.4%                 62.4%
standard cells                    101,092               99,658
SLVT share                        9.3%                  2.3%
hold buffers                      11,053                9,619
  input to register               5,898                 4,325
  register to register            4,440                 4,600
  register to scan input          493                   486
  to an SRAM, and mixed           222                   208
power on the workload at TT       275.7 mW              274.3 mW
  outside the macros              87.6 mW               86.3 mW
  clock buffers and gates         22.2 mW               22.3 mW
setup at SS                       +69.6 ps              +30.8 ps
hold at SS / TT / FF              +17.4 / +13.3 /       +18.1 / +13.7 /
                                  +7.1 ps               +5.5 ps
port registers from the mean      27.6 / 21.1 /         28.3 / 21.8 /
(SS / TT / FF)                    17.3 ps               18.0 ps
IR drop VDD / VSS                 2.20% / 2.11%         2.20% / 1.88%
scan_en to the farthest SE pin    721.0 ps              713.6 ps
global route overflow             16 edges, 2 tracks    15 edges, 2 tracks
flow's final slack against        within 0.2 ps         equal
sign-off's
CI                                1,501 s alone         2,167 s beside the
                                  (e08e0ab)             release run (97618c3)
================================  ====================  ====================

The outline, notch, pins, pin order and hand-off SDC budgets are 1.2's. The
hand-off SDC files changed only in a comment (the reference register's offset
from the mean at SS, 0.0 to 0.1 ps).

Aims
----

- Utilization 62% within half a point: met, 62.4%.
- Cell area below r25's: met, 245.1 um2 less.
- Power outside the macros below 87.6 mW: met, 86.3 mW. Below 1.1's
  84.7 mW: missed. The clock network (22.3 mW) was not changed, and no own
  clock trunk was tried.
- Hold buffers below r25's: met, 9,619. The specification's aim of 5,800 is
  still missed.
- Kept: setup +30.8 ps at SS (at least 10), hold at least 5 ps at every corner
  in both modes (+5.5 ps at FF, the thinnest), port registers within 33.9 ps,
  IR drop within 3%, SLVT 2.3%, member access and header to key latencies as
  1.2 (own latency check passes), the scan enable tree at 713.6 ps (within
  1.5 ns), global route overflow 15 edges (not above 16).
- CI near its 30-minute aim alone: not shown. It passed 10 of 10 in 2,167 s
  beside the release run and was not run alone; the flow's new stages and
  the final timing in OpenROAD added about 9 minutes to its longest chain
  (``ci-time.rst``).

Incident during the release run
-------------------------------

A minute into the release run, the picture rule ``make readme-picture``
was run from the main checkout with ``FLOW_BUILD`` pointing at this clone's
build. The stage stamps hash the build folder's path, so make saw them as
changed and ran stages 2 to 10 again into that folder until it was stopped
at the extraction of ``10_recover``, which make then deleted. The final
layout, netlist, parasitics and GDS, the synthesis netlist and the hand-off
views were not touched (their times are those of ``make signoff``), and
sign-off reads only those. The rewritten ``8_grt.def`` equals trial x34's
byte for byte, and ``10_recover``'s report equals x34's. It loaded the machine
for those 15 minutes beside the release run. The pictures were then drawn with
the rule's commands directly.

Release run
-----------

``make release SIGNOFF_JOBS=12`` ran on the same build from 11:35 to 13:43
(2 h 8 min), with ``runs/signoff.csv`` as committed, beside the incident below
for its first 15 minutes and beside CI and the fourth draw in its last hour::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 923 s
   PASS  drc          3 of 3 items passed, 2336 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults

Fourth draw
-----------

``signoff run signoff/maardu_ecmp.toml --only drc,mutants --seed 13 -j 8
--out build/signoff-draw13`` ran on the release build from 12:52, after CI and
beside the release run. Seed 13 had not been used.

Its drc check passed (3 of 3 items, 1,918 s) on 211 windows. Compared by
their shapes (``scripts/drc_windows.py``), the whole run and the release run
drew the same 211 windows and the fourth draw shares 116 of its 211 with
them, so it added 95: r26 has passed the deck on 306 of the die's 1,053
windows. The 308 windows of 1.2 were on r25's layout and do not carry over to
r26.

Its mutants check passed (2 of 2 items): 26 of 30 mutants of the whole design
and 19 of 20 of the control logic caught, 86.7% and 95.0% by the locked bench
alone. Five survived every bench, the extra benches included::

   15  (all)      rtl/ecmp_carry_save_level.sv:24: bit 0 of a constant inverted in 'first ^ second ^ third',
                  in lane 3's member index, third level, adder 0
   17  (all)      rtl/ecmp_clock_gate.sv:9: bank group 0 SRAM 0's clock inverted at pin CLK of
                  bank group 3's pending gate
   23  (all)      rtl/ecmp_bank_group.sv:54: bank group 1's address_member[4] stuck at 0 in
                  'write_address == lookup_word' (fill_next)
   30  (all)      rtl/ecmp_bank_group.sv:276: bank group 1's pending_data[20] stuck at 0 in the access
                  bypass (early_entry)
   109 (control)  rtl/ecmp_bank_group.sv:73: bank group 2's drain stuck at 1 in '~drain'
                  (request_pending_match)

No test was written for them in this pass; they stay open as the draw's
survivors, each needing a better test (below, Open).
