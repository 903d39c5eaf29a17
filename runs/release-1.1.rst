Release 1.1: make signoff from a clean clone, and the release run
=================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran alone on the
machine in a fresh clone at commit 63208b5, with ``build/`` linked to an empty
folder and an empty HOME. Its whole run wrote ``runs/signoff.csv``, which was
committed (60f2044). ``make release SIGNOFF_JOBS=12`` then started on that
same build, in the clone moved to 60f2044, whose other changes are documents,
run records, the tool notes and a report target that no check runs. It did
not finish (below).

Results
-------

=============================  ==========  ============================================
step                           time        result
=============================  ==========  ============================================
synthesis and flow to GDS      14 min      final DEF and netlist byte for byte those of
                                           the working build of r24; the SPEF differs
                                           in its date line only
own checks                     about 23    20 of 20 pass, each failing case fails
                               min
``make handoff``, views        6 min       check-views passes, 6 failing cases fail;
                                           check-shift-sdc passes at SS and FF, and
                                           fails with ``scan_en`` held at 1
whole run, ``--record``        1 h 49 min  SIGNOFF PASS, 29 passed
release run                    ended at    24 passed, none failed, 6 not reported
                               1 h 32 min
=============================  ==========  ============================================

``make signoff`` took 2 h 33 min in all (largest process 14.2 GB). Its verdict::

   SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run was ended after about 1 h 32 min, when the disk filled with
trial builds and the shell that had started it, the second draw and a rerun
of CI's proof was restarted to free it. By then 24 checks had passed and none
had failed: rebuilt, lock, size, structure, placement, design, bench,
coverage, equiv, crossings, mutants, grid, parasitics, electrical, corners,
slack, lvs, gatesim, macros, rtl, power, routing, ir and drc, with frozen and
antenna not applicable. clocks, sdc, constrained, exceptions, goals and record
had not reported; in the whole run these took until 1 h 49 min. The session
had no time left for another release run, so release 1.1 has none.

Excerpts of the whole run:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
           hold/func/SS 0.020023 ns, g_lane[1].u_lane.entry_h4[2] to entry_h5[2]
           hold/func/TT 0.013137 ns, g_lane[3].u_lane.bytes_h2[368] to bytes_h3[368]
           hold/func/FF 0.006187 ns, g_lane[3].u_lane.bytes_h1[209] to bytes_h2[209]
           setup/func/SS 0.016612 ns, g_lane[0].u_lane.member_sum[10] to u_crossbar.request_member[11]
           setup/shift/SS 2.9421 ns, scan_en to g_bank[3].u_bank_group.read_data[13]/SE
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk 0.018632 ns (at most 0.0339); 0 of 2800 port registers over
           port_skew/func/TT/clk 0.014229 ns (at most 0.0339)
           port_skew/func/FF/clk 0.012061 ns (at most 0.0339)
           slew/func/TT 24.788 ps (at most 60); 0 of 22169 pins over
   PASS  ir           2 of 2 items passed
           drop/VDD 2.5093 % (at most 3), 17.6 mV at rebuffer22560 (44.955, 233.82)
           drop/VSS 2.3064 % (at most 3), 16.1 mV at rebuffer16229 (44.982, 233.55)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 211 of the die's 1053 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 900 of 71842 compare points rest on 20000 random cycles
   figures: synth_cells=78953 placed_cells=98489 cell_area_um2=16095 die_area_um2=1.0213e+05
            setup_slack_ns=0.016612 hold_slack_ns=0.006187 power_mw=272.78

Slack by mode and corner, in ps, with release 1.0's for comparison:

======  ==========  ===========  ==========  ==========  ===========  ==========
corner  1.1 setup   1.1 shift    1.1 hold    1.0 setup   1.0 shift    1.0 hold
                    setup        (both)                  setup        (both)
======  ==========  ===========  ==========  ==========  ===========  ==========
SS      +16.6       +2,942.1     +20.0       +19.1       +6,637.3     +1.6
TT      +136.3      +4,080.4     +13.1       +99.0       +6,736.1     +7.3
FF      +172.7      +4,659.5     +6.2        +118.8      +6,784.9     +0.3
======  ==========  ===========  ==========  ==========  ===========  ==========

The shift setup is lower than 1.0's because ``scan_en`` is now timed. Its
worst path reaches the ``SE`` pin of ``g_bank[3].u_bank_group.read_data[13]``
through the enable tree and then a chain of 33 ``BUFx12f`` cells, each driving
about 65 ``SE`` pins, that the repairs built on the enable's nets: 3.9 ns at
SS from the port to the pin. It passes with 2.9 ns to spare, and the shift
models carry it as a ``scan_en`` setup arc of about 2.3 ns at SS. A tree in
place of that chain was not tried.

The outline of each release:

=========================  ===================================  ===================================
figure                     1.0 (r21)                            1.1 (r24)
=========================  ===================================  ===================================
die                        268.272 x 381.240 um, 102,276 um2    267.894 x 381.240 um, 102,132 um2
notch                      107.298 x 171.450 um, 40.0% x 45.0%  107.136 x 171.450 um, 40.0% x 45.0%
rows from the edges        none                                 0.054 um across, 0.270 um up and down
free area                  26,299 um2                           26,108 um2
utilization, final         60.5%                                61.7%
=========================  ===================================  ===================================

Sign-off's own ``utilisation_pct`` (65.5%) divides the cell area by the core
less the macros, without taking out the halos, channels and edge margin, so
it is not the specification's figure.

Another draw of the sampled checks
----------------------------------

``signoff run --only drc,mutants --seed 11`` ran on the same build with its
own output folder, beside the release run and at lower priority. Mutants
passed::

   PASS  mutants      2 of 2 items passed, 3640 s
           note: survivor 94 (control): rtl/ecmp_bank_group.sv:311: g_bank[1].u_bank_group.hold_valid stuck at 0

It caught 30 of 30 mutants of the whole design (2 more equivalent, 2 set
aside by rule) and 19 of 20 control mutants; the whole run of ``make
signoff`` had caught 30 of 30 and 20 of 20. Survivor 94 takes bank group 1's
word hold out of use, which changes no result that the testbench checks in
that draw. The testbench is locked as released, so no better test was added;
the README lists it. The draw's drc part was ended with the release run, and
was run again alone (``--only drc --seed 11``, 31 minutes). It passed
(3 of 3 items) on 211 of the die's 1,053 windows.

Correction, written after release 1.2: this record first said that the seed-11
draw checked the same 211 windows as the whole run, file for file. That is
wrong. The window files of two runs differ byte for byte even for one window,
so they were compared again by their shapes (``scripts/drc_windows.py``, which
hashes the sorted layer and box of every shape in each window file) on the
three drc folders of release 1.1's build: the whole run of ``make signoff``,
the seed-11 drc run alone and the release run::

   windows   211  signoff/maardu_ecmp
   windows   211  signoff-draw11-drc
   windows   211  signoff-release
   common    115  signoff/maardu_ecmp and signoff-draw11-drc
   common    211  signoff/maardu_ecmp and signoff-release
   common    115  signoff-draw11-drc and signoff-release
   all       307  different windows in the 3 runs

So the seed-11 draw checked 96 windows that the whole run had not, and release
1.1's layout passed the deck on 307 of its 1,053 windows in all.

Not run
-------

The release run (above). The drc deck on the 746 windows that neither draw
covered. CI from a fresh clone at 60f2044 ran beside the release run and
ended with 8 passed and 1 failed in 4,840 s: the own proof of the final
netlist ended undecided when its search used up its share of the 1,200 s
budget (at 848 s), on a loaded machine. Its layout equalled the release's byte
for byte. The same step run again alone in that clone (``make
equiv-netlist``) proved the netlist equivalent in 50 s::

   EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
