Release 1.2: make signoff from a clean clone
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran alone on the
machine in a fresh clone at commit 5aeff7a, with ``build/`` linked to an empty
folder, an empty HOME, and the trial builds of the pass deleted first. Its
whole run failed at once on ``rebuilt``: the committed hand-off SDC files still
named r24's reference register. It was stopped within a minute, the SDC files
that its ``make handoff`` had just built were committed (076aed7, the release
commit), and the whole run was started again in the same clone with the same
command. That run wrote ``runs/signoff.csv``, which is committed. The release run and
a third draw of the sampled checks did not fit in the session and were not
started (below).

Results
-------

=============================  ==========  ============================================
step                           time        result
=============================  ==========  ============================================
synthesis and flow to GDS      11 min      final DEF and netlist byte for byte those of
                                           the trial build of r25
own checks                     25 min      22 of 22 pass, each failing case fails
``make handoff``, views        8 min       check-views passes, 6 failing cases fail;
                                           check-shift-sdc passes at SS and FF, and
                                           fails with ``scan_en`` held at 1
whole run at 5aeff7a           1 min       stopped: ``rebuilt`` failed on the
                                           committed hand-off SDC files
whole run at 076aed7,          1 h 50 min  SIGNOFF PASS, 29 passed
``--record``
=============================  ==========  ============================================

The layout is run r25: the final DEF and netlist are byte for byte those of
the trial build of r25 that the run record reads.

The verdict::

   SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpts of the whole run:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS +69.6 ps; hold/func SS +17.4, TT +13.3, FF +7.1 ps (the same in shift mode)
           setup/shift/SS +5,806 ps
   PASS  clocks       10 of 10 items passed
           port_skew/func SS 27.6 ps, TT 21.1 ps, FF 17.3 ps (at most 33.9); 0 of 2800 port registers over
           slew/func/TT 22.4 ps (at most 60); 0 of 22169 pins over
   PASS  ir           drop/VDD 2.20 % (15.4 mV), drop/VSS 2.11 % (14.8 mV)
   PASS  power        275.7 mW on the workload at TT, 188.1 mW in the macros, clock network 22.2 mW
   PASS  drc          3 of 3 items passed
           note: the deck ran on 211 of the die's 1053 windows; --seed draws others
   PASS  rtl          7 of 7 items passed
           registers: 21267 of 22169 registers' next states proved; 0 differences in 64 random runs
   PASS  equiv        22169 of 22169 registers' next states proved equal to the synthesised netlist

Figures read on the build beside the run
----------------------------------------

On a build of r25 whose final DEF equals the release build's (``make
clock-tree-report`` and ``make scan-enable-report``, run beside the whole
run's last single-threaded audits): register insertion at SS 354.3 ps mean,
334.7 to 385.9 ps (spread 51.2 ps), SRAM clock pins -78.2 to -7.0 ps of the
register mean, 1,403 clock buffers; every ``SE`` pin behind 4 to 8 cells, the
farthest 721.0 ps from ``scan_en`` at SS. Hold buffers (own check in
``make signoff``): 11,053, 758.6 um2.

Not run
-------

- ``make release`` on this build. ``make signoff`` ended too late in the
  session for the release run's 1 h 50 min, and a run that the end of a
  session stops would repeat 1.1's. It is to start first in the next session,
  on this build, with nothing beside it.
- A third draw, ``signoff run --only drc,mutants --seed N`` with its own
  ``--out``, for the same reason. The whole run's drc covered 211 of the die's 1,053 windows, as in 1.1.
- CI alone on an idle machine.
