Sign-off run 6: whole run on the final layout r21
=================================================

``signoff run signoff/maardu_ecmp.toml -j 8 --record`` on the layout of r21,
with the configuration of commit e3bf748 (the hand-off views' ``[[rebuilt]]``
entries came later and were run on their own: 3 of 3 pass). It took 1 h 47 min
(largest process 13.1 GB), beside the CI run of a fresh clone. Verdict::

   SIGNOFF PASS maardu_ecmp: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Excerpts:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 2.6314 % (at most 3), 18.4 mV at remap45248 (45.36, 237.87)
           drop/VSS 2.268 % (at most 3), 15.9 mV at sram_clock_island_6 (43.2, 294.3)
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk 0.025881 ns (at most 0.0339); 0 of 2801 port registers over
           port_skew/func/TT/clk 0.020967 ns (at most 0.0339)
           port_skew/func/FF/clk 0.018784 ns (at most 0.0339)
           slew/func/TT 24.295 ps (at most 60); 0 of 22169 pins over
   PASS  drc          3 of 3 items passed (211 of 1053 windows)
   PASS  sdc          20 of 20 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=78953 die_area_um2=1.0228e+05 cell_area_um2=15910 power_mw=271.71
            period_ns=0.678 setup_slack_ns=0.019138 hold_slack_ns=0.000257

Slack by corner, in ps (both modes read the same hold):

======  =======  ======
corner  setup    hold
======  =======  ======
SS      +19.1    +1.6
TT      +99.0    +7.3
FF      +118.8   +0.3
======  =======  ======

Against run 5 (r15): the IR drop fell from 3.64% and 3.85% to 2.63% and
2.27%, the scan enable slews are within their limits, the port registers stay
within 25.9 ps of the mean at every corner, power fell from 284.5 to 271.7 mW
and the cell area from 18,110 to 15,910 um2. Hold at FF has 0.3 ps to spare,
against 3.3 ps in run 5.
