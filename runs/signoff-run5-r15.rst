Sign-off run 5: whole run on r15's final layout
===============================================

``signoff run signoff/maardu_ecmp.toml -j 4``, alone among sign-off runs on the
machine, on the layout of r15 (the last layout of the first full pass). It took
2 h 4 min (largest process 13.4 GB); the timing audits (sdc, constrained,
exceptions, clocks) took most of it, since every session that reads the SDC
finds the mean clock arrival over all 22,675 registers. Verdict::

   SIGNOFF FAIL maardu_ecmp (not signed off): 25 passed; failed: clocks;
   open: ir, electrical, record

Every check was read. Excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  sdc          20 of 20 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row maardu_ecmp:clocks: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst g_bank[3].u_bank_group.read_data[28]$_DFF_P_/SE 0.4413 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.6364 % (at most 3), 25.5 mV at clkbuf_3_0__f__027355_ (0.702, 133.65)
           fail drop/VSS: 3.847 % (at most 3), 26.9 mV at hold71234 (0.243, 9.18)
   OPEN  record       0 of 1 items passed
   figures: ... power_mw=284.49 period_ns=0.678 setup_slack_ns=0.045658 hold_slack_ns=0.003309 ...

Readings, each followed up in runs r16 to r21:

- clocks: every port register was within the window on r15; only the stale
  pending row failed. Port skew had missed on r13 alone.
- electrical: four scan enable pins of BG3's read data registers, 441 ps at SS
  (0.386 ns at FF), driven by one BUFx3 that the setup stage's slew repair had
  put on four loads 88 um apart. The enable tree had been built on the first
  placement, whose clusters the timing-driven placement broke up.
- ir: unchanged from run 3, at the west edge, where the first M5 straps stand
  9 um in. The worst VSS point is a hold buffer of the header inputs.
- Hold passes by 3.3 ps at the worst corner, with 27,770 hold buffers in the layout.
