Release 1.2: make signoff from a clean clone
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran alone on the
machine in a fresh clone at commit 5aeff7a, with ``build/`` linked to an empty
folder, an empty HOME, and the trial builds of the pass deleted first. Its
whole run failed at once on ``rebuilt``: the committed hand-off SDC files still
named r24's reference register. It was stopped within a minute, the SDC files
that its ``make handoff`` had just built were committed (076aed7, the release
commit), and the whole run was started again in the same clone with the same
command. That run wrote ``runs/signoff.csv``, which is committed. In the
next session ``make release SIGNOFF_JOBS=12`` ran on the same build and passed
(below), and a third draw of the sampled checks ran with its own output folder.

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

Release run
-----------

``make release SIGNOFF_JOBS=12`` (``signoff run --release -j 12 --out
build/signoff-release``) ran in the same clone on the same build, with an empty
HOME, from 01:32:42 to 03:32:52 UTC on 2026-12-26. The clone stood at 076aed7
with the ``runs/signoff.csv`` that the whole run had written, which is the
file committed after the release. For its first 50 minutes nothing else ran on
the machine. From then on, while the run was in its single-threaded timing
audits, CI ran beside it (below, and the CI time record), and the third draw
after that. It ended::

   SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 398 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  drc          3 of 3 items passed, 2417 s
           note: the deck ran on 211 of the die's 1053 windows; --seed draws others
   PASS  sdc          20 of 20 items passed, 7192 s
   PASS  record       21 of 21 items passed, 0 s

Its figures equal the whole run's (setup +69.572 ps and hold +7.097 ps at the
thinnest, 275.66 mW, 16,547 um2 of cells), and the record check held them to
``runs/signoff.csv``. Its drc ran on the same 211 windows as the whole run
(``scripts/drc_windows.py``: 211 in common). The mutants check drew the same
mutants as the whole run and caught all of them. The word hold bench, which
sign-off runs as an extra bench, does not count at a release
("by the design's own bench alone, which is what binds at a release").

Third draw
----------

``signoff run signoff/maardu_ecmp.toml --only drc,mutants --seed 12 -j 8 --out
build/signoff-draw12`` ran on the same build from 03:03 to 03:35 UTC, beside
the release run's last hour::

   PASS  mutants      2 of 2 items passed, 365 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed
           note: the deck ran on 211 of the die's 1053 windows; --seed draws others
   SIGNOFF PARTIAL maardu_ecmp (not signed off): 2 passed

Its drc windows, compared with the whole run's and the release run's by their
shapes (``scripts/drc_windows.py``)::

   windows   211  signoff/maardu_ecmp
   windows   211  signoff-release
   windows   211  signoff-draw12
   common    211  signoff/maardu_ecmp and signoff-release
   common    114  signoff/maardu_ecmp and signoff-draw12
   common    114  signoff-release and signoff-draw12
   all       308  different windows in the 3 runs

So the draw checked 97 windows that the whole run had not, and r25 passed the
deck on 308 of its 1,053 windows in all. The other 745 were not checked.

The mutants check passed, but it caught 26 of the 30 mutants of the whole
design that it drew (one more was equivalent) and 19 of 20 control mutants
(one more was set aside by rule and redrawn). The five survivors and the
tests that answer them are in ``draw-12-survivors.rst``.

Not run
-------

- The drc deck on the 745 windows that none of the three runs drew.
- A whole run at the head that carries the new benches; sign-off's bench and
  mutants checks ran on them only as ``draw-12-survivors.rst`` says.
