Release 1.0: make signoff from a clean clone, and the release run
================================================================

``make signoff`` ran in a fresh clone of the repository, with ``build/``
linked to an empty folder and an empty HOME. The clone was at commit 92aff15 when the
layout was built. It was moved forward to commit 867d84e, which changed only
the GDS outline step's report and the integration notes, before the hand-off
step ran. Then ``make release`` (``signoff run --release``, 7 cores, its own
output folder) ran on that same build beside the whole run of ``make
signoff``.

Results
-------

=============================  ==========  ============================================
step                           time        result
=============================  ==========  ============================================
synthesis and flow to GDS      6 min       final DEF and GDS byte-identical to r21's
own checks                     about 25    18 of 18 pass, each failing case fails
                               min
``make handoff``, views        4 min       check-views passes, 5 failing cases fail
whole run (``make signoff``)   2 h 6 min   SIGNOFF PASS, 30 passed
release run                    2 h 4 min   SIGNOFF PASS, 30 passed, release bars
=============================  ==========  ============================================

``make signoff`` took 2 h 40 min in all (largest process 12.8 GB). The release
run's largest process took 13.0 GB. Both verdicts::

   SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults

The release run's report gives ``release: true`` and no check left out. Every
figure of the two runs is the same, and every recorded figure lies within the
bar of ``runs/signoff.csv`` (record: 21 of 21). Excerpts of the release run:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
           handoff/pin_order.csv equals build/handoff/pin_order.csv
           handoff/func.sdc equals build/handoff/func.sdc
           handoff/shift.sdc equals build/handoff/shift.sdc
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk 0.025881 ns (at most 0.0339); 0 of 2801 port registers over
           port_skew/func/TT/clk 0.020967 ns (at most 0.0339)
           port_skew/func/FF/clk 0.018784 ns (at most 0.0339)
           slew/func/TT 24.295 ps (at most 60); 0 of 22169 pins over
   PASS  ir           2 of 2 items passed
           drop/VDD 2.6314 % (at most 3), 18.4 mV at remap45248 (45.36, 237.87)
           drop/VSS 2.268 % (at most 3), 15.9 mV at sram_clock_island_6 (43.2, 294.3)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 211 of the die's 1053 windows
   PASS  electrical   13 of 13 items passed
   PASS  record       21 of 21 items passed
   figures: synth_cells=78953 placed_cells=95951 cell_area_um2=15909.7 die_area_um2=102276
            setup_slack_ns=0.019138 hold_slack_ns=0.000257 power_mw=271.71

Slack by mode and corner, in ps:

======  ==========  ==========  ==========
corner  func setup  shift setup hold
======  ==========  ==========  ==========
SS      +19.1       +6637.3     +1.6
TT      +99.0       +6736.1     +7.3
FF      +118.8      +6784.9     +0.3
======  ==========  ==========  ==========

After the runs
--------------

The later commits up to the release commit, f9c3921, change the hand-off
scripts and the documents only. They add ``shift_flop_enables.sdc`` to the
views, take the time stamps out of the hand-off GDS, which had made two builds
of it differ in 1,200 header bytes, and give three scripts one outline reader.
At f9c3921, ``make handoff``, ``make check-views`` and ``make
check-views-wrong`` were run again in the clean clone. Every file of
``build/handoff/`` then equalled the one built in the working tree from r21,
the GDS included, and the three committed views equalled the built ones.
Sign-off reads the flow's GDS, not the hand-off copy, so neither change
reaches a check.

Not run: the drc deck on the other 842 windows (sign-off draws 211 at
random, and ``--seed`` would draw others), and a second release run at the
last commit.
