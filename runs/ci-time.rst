CI time: steps side by side, and a proof that decides under load
=================================================================

Runs of ``.ci/run`` from an empty build with an empty HOME are compared here,
the last two (alone, and beside a sign-off run) at the end. "CI at 60f2044" ran
the nine steps one after another beside the release run and a second sign-off
draw. "CI at de9c16c" ran the ten steps of the new ``make test``, pinned with
taskset to 8 of the machine's 15 cores, beside other layout runs on the
machine. Neither ran alone.

Cause
-----

In CI at 60f2044 the steps waited for one another although most of them read
little of what the others build: the bench reads only the RTL, the early
checks only the placed design, and the proof only the final netlist. Each
sign-off call took every core, which is sign-off's default. Within the routed
checks, the routing check's first strip was ready 100 s after the call began
but started 7 minutes later (16:53:40 and 17:00:54 in its files), because the
six timing runs of the slack check held the memory that sign-off sets aside
for it; its six strips then ran one after another for 13 minutes. The last
step, the proof of the final netlist, ran beside the second draw's DRC run and
other work on the machine, and ended undecided::

   equiv netlist build/flow/final.v: INCONCLUSIVE, exit 2, 849 s wall
     INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 848 s;
     no-proof no relation between the registers was found

The checker gives its search, which climbs the ladder of synthesis stages,
about 70% of the wall budget. We ran the proof of the same netlist with one
thread on one core shared with busy loops. With a third of the core, a 160 s
budget ended with the ladder left out and no answer, and 320 s proved the
netlist in 228 s. With a twelfth of the core, budgets of 1,200 s and 2,400 s
both proved it, in 836 s and 831 s. With 4 threads and no such starvation it
took 26 to 39 s in our runs. So in CI at 60f2044 the checker was held back
further than a twelfth of one core, or in another way that the checker also
counts against the share (memory or disk); we did not find out which. A budget
of 2,400 s doubles the time that a starved checker has for the ladder.

Fix
---

``make test`` is now a make graph of its steps. A step starts as soon as the
steps it needs have passed, and fails unrun when one of them did not pass. The
flow stops at the final netlist (``final``), and the final parasitics and
corner timing are a step of their own (``final-timing``), since the GDS, the
routed checks and the proof read neither. The routing check runs in a sign-off
call of its own, beside the macros, grid and slack checks. Each sign-off call
gets a fixed number of cores: 3 for the bench and for the early checks beside
the flow's 8, and 4 for each routed call. The proof waits for the early checks
and the final timing for the proof. The proof's budget is 2,400 s, which a run
that decides never reaches; an undecided proof still fails.

Results
-------

Seconds from the start of CI (CI at 60f2044 from the end times of its step
logs, the first step with the package install)::

   step                      CI at 60f2044            CI at de9c16c
   bench                     0 to 771                 1 to 433
   synth                     771 to 851               1 to 49
   place                     851 to 1099              49 to 173
   check-floorplan           1099 to 1115             173 to 188
   check-floorplan-wrong     1115 to 1126             188 to 203
   early                     1126 to 1832             203 to 844
   layout / final            1832 to 2640             173 to 892
   routed-checks             2640 to 3976             892 to 1847
   equiv-netlist             3976 to 4840, undecided  892 to 934, equivalent
   final-timing              (in layout)              934 to 1059
   closing line              8 passed, 1 failed       10 passed, 0 failed
   whole run                 4,840 s                  1,853 s

The longest chain in CI at de9c16c is synthesis, placement, the flow to the
final netlist and the routed checks (48 + 124 + 719 + 955 s). Its two routed
calls reported::

   PASS  routing      6 of 6 items passed, 879 s
   PASS  slack        36 of 36 items passed, 947 s

and the proof::

   equiv netlist build/flow/final.v: EQUIVALENT, exit 0, 36 s wall

Its final DEF and netlist are byte for byte those of CI at 60f2044, and the
flow's final timing reads as r24's (setup +11.9 ps and hold +20.1 ps at SS).
On the final layout of CI at 60f2044, the routing check alone in its own call
with 4 cores took 849 s (6 of 6 items) beside other work, against 1,336 s for
the four routed checks in one call in that CI; the macros, grid and slack
checks in the other call took 1,355 s with 2 cores, so CI gives them 4. In CI
at de9c16c, threads ready to run, sampled every 30 s, were 14 at most while
the flow ran beside the bench and the early checks, and 16 once, when a corner
session of the final timing ran beside both routed calls.

CI alone and beside a sign-off run
----------------------------------

After release 1.2, ``.ci/run`` ran twice more from a fresh clone with an
empty HOME and an empty build folder. "CI at e08e0ab alone" started at
03:36:37 UTC on 2026-12-26 with nothing else running on the machine (the
release run and the third draw had ended a minute before, and nothing was
started beside it until it ended). "CI at 52cca80 beside sign-off" started at
02:23:11 UTC, while the release run of 1.2 was in its single-threaded timing
audits (about 4 threads). The two commits differ only in a document and a
script that CI does not run, and both CI builds gave the release's final DEF
and netlist byte for byte. Seconds from the start::

   step                      CI at e08e0ab alone      CI at 52cca80 beside sign-off
   bench                     0 to 455                 1 to 454
   synth                     0 to 45                  1 to 48
   place                     45 to 148                48 to 145
   check-floorplan           148 to 163               145 to 161
   check-floorplan-wrong     163 to 180               161 to 172
   early                     180 to 722               172 to 766
   final                     148 to 655               145 to 716
   routed-checks             655 to 1496              716 to 1543
   equiv-netlist             722 to 758, equivalent   766 to 806, equivalent
   final-timing              758 to 898               806 to 938
   closing line              10 passed, 0 failed      10 passed, 0 failed
   whole run                 1,501 s                  1,549 s

Both include the package step (a few seconds). Alone, CI took 25 minutes,
within its 30-minute aim, and 48 s more beside the release run's audits. The
longest chain is synthesis, placement, the flow to the final netlist and the
routed checks (45 + 103 + 507 + 841 s alone). Its routed calls and the proof
alone reported::

   PASS  slack        36 of 36 items passed, 834 s
   PASS  routing      6 of 6 items passed, 757 s
   equiv netlist build/flow/final.v: EQUIVALENT, exit 0, 31 s wall

Once the locator and access benches were added as extra benches, ``.ci/run``
ran alone once more, at 3eea1b0 from 05:17:34 UTC. It passed 10 of 10 steps in
1,493 s. The bench step, which now builds and runs three extra benches, took
563 s (455 s before), beside the flow and not on the longest chain, which
ended with the routed checks at 1,488 s.

Release 1.3
-----------

At 97618c3 (release 1.3's flow with its records), ``.ci/run`` ran in a fresh
clone with an empty HOME from 12:15 UTC, beside the release run's last
single-threaded audits, and passed 10 of 10 steps in 2,167 s, over the
30-minute aim. It was not run alone. Its final DEF and netlist equal the
release build's byte for byte. The flow to the final netlist took 960 s
(532 s alone at 3eea1b0), with the downsizing stage, the second FF hold pass
and their two extractions, and the final timing 336 s (127 s), now in
OpenROAD's timer, whose three sessions each read the final DEF for about two
minutes. The routed checks, on the longest chain, then ended at 2,161 s::

   --- final: passed (170 to 1130 s)
   --- final-timing: passed (1169 to 1505 s)
   --- routed-checks: passed (1130 to 2161 s)
   10 passed, 0 failed

Alone, after release 1.3
------------------------

At ea8c599 (release 1.3's flow; only documents changed since), ``.ci/run``
ran in a fresh clone with an empty HOME and no other run on the machine, and
passed 10 of 10 steps in 1,142 s, under the 30-minute aim. Its final DEF and
netlist equal those of a ``make layout`` of the same flow at 8bcf5d8 byte for
byte, whose final timing equals release 1.3's at every corner::

   --- bench: passed (0 to 348 s)
   --- final: passed (75 to 619 s)
   --- final-timing: passed (639 to 830 s)
   --- routed-checks: passed (619 to 1137 s)
   10 passed, 0 failed

What was not checked
--------------------

The failure of CI at 60f2044 was not reproduced at full size: the
deepest starvation we tried (a twelfth of a core) still decided within the old
budget, so the larger budget rests on the smaller trial and on the share the
checker reports. The two routed calls each count memory only for themselves;
in the trial on the 60f2044 layout the machine's memory in use stayed at or
under 18.3 GB of 48 GB. ``make signoff``, which runs the layout and the own
checks, ran after the split of the final stage for release 1.2.
