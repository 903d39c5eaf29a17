Survivor 94: a bank group's word hold out of use
=================================================

The second draw of the mutants (``--seed 11``, release 1.1 record, section
Another draw of the sampled checks) left one control mutant alive: 94,
``g_bank[1].u_bank_group.hold_valid`` stuck at 0. We answer it with a bench of
its own, because the locked testbench cannot take a new test.

Cause
-----

The word hold serves a lookup that repeats the last word its copy read from a
macro, so that the macro stays free for a drain or a configuration read
(specification, section Table writes, bypass and drain). With the valid flop
stuck at 0 the copy still serves a word that the lookup one or two cycles
ahead read, through the fill of the lookup ahead, but nothing older. Under
traffic that repeats one word, such a copy reads its macro in every third
cycle instead of only when the hold fills (a trace of bank group 1 with the
flop forced to 0, in the first round of the hold bench below, from a copy in the
build folder with the stimulus that dfe9f3f commits).

Results are unchanged, since only where the data comes from moves. Writes are
unchanged too: after a pending load both the real hold and the stuck one need
the macro in the next cycle and leave it free in the cycle after, so every copy
still drains two cycles after the load, and a stuck copy that drains a cycle
earlier is hidden by the others. What a user can see is a configuration read
of that copy that wants the macro in the busy third cycle: it waits one cycle,
and its response header comes one edge later than with idle lanes. The locked
bench holds reads and writes under traffic only to a bound of 40 edges
(testbench README, section How it works), so one edge passes, and a new
plusargs entry would only rerun its tests under the same bounds.

The specification fixes the timing exactly. Once the hold has the word, a
lookup of that word never needs the macro, so a read of that macro takes its
first cycle and returns as fast as with idle lanes ("traffic that repeats one
word never blocks a write or a read"). A write drains two cycles after its
load instead of one, so it takes the next packet one edge later than with idle
lanes.

Test
----

The bench check runs the top that ``design.json`` names, ``maardu_ecmp_tb``,
which is locked, and its ``ecmp_bench`` fails any ``+test`` outside its list
and drives every input of the design. A module added to that bench's file list
would not be instantiated under that top, nor could it drive the ports. So the
test is a second top, ``maardu_ecmp_hold_tb``, built on the same reference
model and driver packages, which checks every output at every edge against the
model. The
sign-off configuration lists it as an ``[[extra_bench]]``, so it counts in the
coverage and mutants checks, but not in the bench check and not at a release.
The testbench README is locked, so the bench is described here.

==========================================  ================================================================
file                                        contents
==========================================  ================================================================
``tb/hold/maardu_ecmp_hold_tb.sv``          the hold bench: eight rounds, one for each macro of a copy
``tests/cases/hold_valid_stuck.sv``         the hold bench with one bank group's hold valid flop forced to 0
``signoff/maardu_ecmp.toml``                ``[[extra_bench]]`` with ``+seed=1``
``Makefile``                                ``make hold-bench`` and ``make hold-bench-wrong``, both own checks
==========================================  ================================================================

Each round writes member word W and points one group word at an entry of it
with size 0, with idle lanes. It then times a member write of word P, another
row of W's macro, and a member read and a group read of every copy, still with
idle lanes. Every lane then takes one flow of that group in every cycle, so
every bank group sees W and every lane's group macros see one group word.
Under that traffic P is written again and must take the next packet one edge
later than with idle lanes. After 16 more edges, P and another word of the same
group macro are read from every copy, each at six start edges (every residue
modulo 6 from one edge of the round), and every response must come as fast as
with idle lanes. The targets are not called ``hold``, because ``make hold`` is
the layout's hold stage.

Results
-------

All at commit 225c451, with at most 4 cores::

   make hold-bench
   make hold-bench-wrong
   signoff run signoff/maardu_ecmp.toml --only lock,design,bench -j 4 --out build/signoff-bench
   signoff run signoff/maardu_ecmp.toml --only mutants --seed 11 -j 4 --out build/signoff-mut11
   signoff run signoff/maardu_ecmp.toml --only coverage -j 4 --out build/signoff-cov

=================  ===================================================================
run                verdict
=================  ===================================================================
hold-bench         ``hold-bench: pass``
hold-bench-wrong   caught with the hold stuck in each of bank groups 0 to 3
signoff-bench      SIGNOFF PARTIAL: lock, design and bench pass (3, 14 and 14 items)
signoff-mut11      SIGNOFF PARTIAL: mutants pass, 328 s
signoff-cov        SIGNOFF PARTIAL: coverage pass, 84 s
=================  ===================================================================

The hold bench on the RTL (``make hold-bench``) ran 6,419 edges, checked 20,416
results and timed 16 writes and 448 reads. Member writes raised
``cfg_in_ready`` 4 edges after their last beat with idle lanes and 5 under the
traffic; with idle lanes the next packet went in at 5, as the interface
specification gives (section Configuration channel). Every read offered its
response header 6 edges after the read, idle or not. ``make hold-bench-wrong`` failed all four faulty runs in the
first round::

   hold-bench-wrong bank group 0: caught: round 0: member read of copy 0, word 2000 (macro 0), under traffic on word 584 offered its response 7 edges after the read; with idle lanes 6
   hold-bench-wrong bank group 1: caught: round 0: member read of copy 1, word 2000 (macro 0), under traffic on word 584 offered its response 7 edges after the read; with idle lanes 6
   hold-bench-wrong bank group 2: caught: round 0: member read of copy 2, word 2000 (macro 0), under traffic on word 584 offered its response 7 edges after the read; with idle lanes 6
   hold-bench-wrong bank group 3: caught: round 0: member read of copy 3, word 2000 (macro 0), under traffic on word 584 offered its response 7 edges after the read; with idle lanes 6

With bank group 1's flop forced to 0 and the bench's checks turned into prints
(a copy in the build folder with the stimulus and checks that dfe9f3f commits),
2 of the 6 member reads of copy 1 came one edge late in every round, 16 of 48
in all, and every write kept its timing. At dfe9f3f the bench and the four
faulty runs, built with sign-off's simulator as sign-off builds them, gave the same
verdicts and lines.

Sign-off's mutants draw with seed 11 (``build/signoff-mut11``, its report and
``mutants/mutants.csv``)::

   PASS  mutants      2 of 2 items passed, 328 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 2 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   94,control,caught,maardu_ecmp_hold_tb.seed=1,rtl/ecmp_bank_group.sv:311: g_bank[1].u_bank_group.hold_valid stuck at 0

===========================  ==============================================  ===================================
draw with seed 11            release 1.1 record                              this run (build/signoff-mut11)
===========================  ==============================================  ===================================
whole design                 30 of 30 caught                                 30 of 30 caught
control logic                19 of 20 caught                                 20 of 20 caught
mutant 94                    survivor                                        caught by the hold bench
===========================  ==============================================  ===================================

The bench check ran the eleven runs of ``design.json`` and not the hold bench.
Coverage passed, with lines and branches at 100% by the main bench alone.

Not run
-------

A release run, where an extra bench does not count, so mutant 94 would again
rest on the main bench alone if a release draw picked it. The gate-level
simulations (gatesim). The hold bench at 2 and 3 lanes. The group copies'
holds stuck at 0, which the hold bench's group reads may catch but which no run
here tried.
