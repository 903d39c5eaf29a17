Runs
====

One line per run of synthesis or layout that decided something. Slack is the
setup slack at SS with 5% derates, 10% on the SRAM views, 20 ps uncertainty and
ideal clocks; synthesis slack is by ideal clocks and fan-out wires before any
repair. From r10 on, slack is read at the last stage the run reached: with the tree
and placement estimates, on global routes, or extracted after detailed
routing, as the column says; hold is at the slow corner in the flow, and the
sign-off runs add the fast one. Overflow is of the last global route, DRC the
detailed router's count. Area is the standard-cell area; utilization is of
the free area. Each run's record is the file of its name; r16's record also
holds the trials behind it, r17 to r21 share ``r17-hold-missed-only.rst``,
r22's is ``r22-outline-inset.rst``, and r23 and r24 share
``r23-hold-at-every-corner.rst`` with the trials behind them, and r25a to r25
share ``r25-clock-tree-and-scan-enable.rst`` with the trials x11 to x23, and
r26 shares ``r26-area-recovery.rst`` with the trials x27 to x34. From r23 on,
the routed figures come from the open extractor, which reads as sign-off
does, and hold is the worst of SS, TT and FF.

====  =========  ======================  ============  ========  =======  ==========  =======  ==============  ===============
run   stage      change                  WNS (ps)      TNS (ns)  hold     overflow    DRC      area (um2)      cells, flops
====  =========  ======================  ============  ========  =======  ==========  =======  ==============  ===============
r01   synthesis  first full RTL          -147.5        -13.9     not run  not run     n/a      10,626          65,896, 19,134
r02   synthesis  member index rewrite    -84.6         -5.10     not run  not run     n/a      10,693          66,282, 19,296
r03   placement  first placement         -706.7        -41.6     not run  not run     n/a      12,966 (60.6%)  66,282, 19,296
r04   placement  register copies         -465.0        -49.7     not run  not run     n/a      15,282 (60.3%)  80,055, 22,787
r05   placement  Booth, setup repair     -115.2        -13.0     not run  not run     n/a      15,164 (59.4%)  79,863, 23,023
r06   placement  bank group selects      -57.2         -2.57     not run  not run     n/a      15,502 (59.5%)  81,583, 23,319
r07   placement  compare copy, CRC       -67.1         -3.36     not run  not run     n/a      15,128 (59.6%)  78,883, 22,675
r08   placement  repair price, 24 scan   -40.0         -1.08     not run  not run     n/a      15,152 (59.6%)  78,860, 22,675
r09   synthesis  LANES 3 (2: -69.7)      -76.4         n/a       not run  not run     n/a      n/a             58,662, 17,117
r10   tree       scan chains, SRAM tree  +20.3 (tree)  0         +4.5     11,084 trk  not run  n/r             n/r
r11   global rt  group table faces band  -20.3 (grt)   -0.02     +8.3     8 edges     not run  n/r             n/r
r12   route      first detailed route    +30.0 (ext)   0         +4.1     24 edges    32       n/r             n/r
r13   final      tier gap, hold at FF    +10.9 (ext)   0         +18.1    50 edges    0        18,015 (71.1%)  118,440, 22,675
r14   final      band for 26% growth     +29.1 (ext)   0         +19.5    53 edges    0        18,108 (62.3%)  117,228, 22,675
r15   final      scan enable slews       +28.9 (ext)   0         +19.5    53 edges    0        18,110 (62.3%)  117,254, 22,675
r16   hold rt    tree, scan order, hold  n/r           n/r       n/r      24 edges    0        16,917 (n/r)    109,015, 22,675
r17   final      hold on missed ends     +36.0 (ext)   0         +3.1     16 edges    0        16,386 (56.4%)  99,029, 22,675
r18   final      RTL without constants   +29.1 (ext)   0         +13.9    19 edges    0        16,198 (56.2%)  100,541, 22,169
r19   final      outline for 15% growth  +33.3 (ext)   0         +6.5     26 edges    0        16,028 (60.9%)  98,981, 22,169
r20   final      scan_out buffer         +27.2 (ext)   0         +4.3     20 edges    0        15,956 (60.7%)  97,457, 22,169
r21   final      inputs tapped to mean   +16.2 (ext)   0         +6.1     19 edges    0        15,910 (60.5%)  95,951, 22,169
r22   final      rows in from the edges  +19.2 (ext)   0         +16.2    12 edges    0        16,121 (61.2%)  96,263, 22,169
r23   final      lane branches, hold TT  -28.1 (ext)   -0.07     +4.4     20 edges    0        16,161 (61.9%)  98,572, 22,169
r24   final      hold 8 ps at 3 corners  +11.9 (ext)   0         +6.1     22 edges    0        16,095 (61.7%)  98,489, 22,169
r25a  final      SLVT tree, enable tree  +34.8 (ext)   0         +7.4     n/r         0        16,057 (61.5%)  95,935, 22,169
r25b  final      sign-off's reference    +32.0 (ext)   0         +7.3     n/r         0        16,189 (62.0%)  96,521, 22,169
r25c  final      port gates at the mean  +33.9 (ext)   0         +7.8     n/r         0        16,128 (61.8%)  96,829, 22,169
r25   final      SLVT gates, SRAM taps   +69.6 (ext)   0         +7.3     16 edges    0        16,547 (63.4%)  101,092, 22,169
x24   global rt  outline for 16.5%       -7.7 (grt)    -0.01     +0.7     38 edges    not run  n/r             n/r
x25   final      outline, taller spine   +29.9 (ext)   0         +7.7     15 edges    n/r      16,242 (60.9%)  98,329, 22,169
x26   final      outline for 15%         +18.2 (ext)   0         +5.0     30 edges    n/r      16,360 (62.1%)  100,216, 22,169
x27   final      router's recovery       +69.5 (ext)   0         +6.5     16 edges    n/r      as r25          as r25
x28   final      enable 32, shrink       -14.4 (ext)   n/r       n/r      18 edges    n/r      16,013 (61.3%)  97,292, 22,169
x29   final      shrink after hold       +22.5 (ext)   0         +2.6     18 edges    n/r      16,007 (61.3%)  97,251, 22,169
x30   global rt  100 rip-up rounds       as x29        as x29    as x29   18 edges    n/r      as x29          as x29
x31   final      shrink, hold floor      +10.1 (ext)   0         +3.5     15 edges    n/r      16,295 (62.4%)  99,698, 22,169
x32   final      shrink margin 40 ps     +30.8 (ext)   0         +3.6     15 edges    n/r      16,301 (62.4%)  99,641, 22,169
x33   final      hold reference by SDC   +30.7 (ext)   0         +2.7     15 edges    n/r      16,302 (62.4%)  99,637, 22,169
x34   final      second FF hold pass     +30.8 (ext)   0         +5.5     15 edges    n/r      16,302 (62.4%)  99,658, 22,169
r26   final      x34 rebuilt, release    +30.8 (ext)   0         +5.5     15 edges    0        16,302 (62.4%)  99,658, 22,169
====  =========  ======================  ============  ========  =======  ==========  =======  ==============  ===============

Sign-off runs of the first full pass: run 1 on r12, run 2 on r13 (complete,
SIGNOFF FAIL: IR drop, port skew and slew open, the rest stale pending rows),
run 3 on r14 (ended by the memory limit after 65 minutes), run 4 on r15 (not
finished when the pass landed). Run 5, whole, on r15: see
``signoff-run5-r15.rst`` (SIGNOFF FAIL). Run 6, whole, on r21: see
``signoff-run6-r21.rst`` (SIGNOFF PASS). Release 1.0: ``make signoff`` from a
clean clone rebuilt r21 byte for byte (whole run SIGNOFF PASS, 30 passed), and
the release run on that build passed too; see ``release-1.0.rst``. Release
1.1: ``make signoff --record`` from a clean clone rebuilt r24 (whole run
SIGNOFF PASS, 29 passed); its release run was ended after 24 checks had
passed and was not run again; see ``release-1.1.rst``. Release 1.2:
``make signoff --record`` from a clean clone rebuilt r25 byte for byte; its
whole run, started again once the hand-off SDC files were committed, ended
SIGNOFF PASS with 29 passed; its release run on that build then passed
with 30 (2 h 0 min, CI and a third draw beside its last hour); see
``release-1.2.rst``. Release 1.3: ``make signoff --record`` from a clean
clone rebuilt x34 as r26 (whole run SIGNOFF PASS, 29 passed), and its release
run passed with 30 (2 h 8 min); see ``release-1.3.rst``. The third draw (``--only drc,mutants --seed 12``) and
the tests that answer its survivors are in ``draw-12-survivors.rst``. Slack checks of
trial layouts (``--only slack``): x1c (shift hold -34.5 ps on one ``SE`` pin)
and r24a (pass), in ``r23-hold-at-every-corner.rst``; x26 (pass, setup +30.2 ps and
FF hold +6.3 ps), in ``x24-x26-outline-for-62-percent.rst``. r16 stopped in its setup stage (see its record); its
figures are from the hold stage. r18 is not signed off by the cell check
(utilization under 59%). n/r: not recorded.
