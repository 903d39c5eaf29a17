Third draw of release 1.2: five survivors and the benches that catch them
==========================================================================

``signoff run signoff/maardu_ecmp.toml --only drc,mutants --seed 12 -j 8 --out
build/signoff-draw12`` ran on the release build of 1.2 (076aed7, layout r25).
Its drc part is in the release record. Its mutants check passed, but left
four mutants of the whole design and one control mutant alive::

   PASS  mutants      2 of 2 items passed, 365 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/ecmp_crossbar.sv:38: u_crossbar.rotation[1] stuck at 0 in 'rotation + 2'd1', in the logic of u_crossbar.rotation_next (Yosys's $add, pin A, bit 1 of 2)
           note: survivor 6 (all): rtl/ecmp_register_file.sv:57: g_lane[3].u_group_copy.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of g_lane[3].u_registers.locator_enable
           note: survivor 10 (all): rtl/ecmp_inner_select.sv:33: g_lane[0].u_lane.bytes_h2[200] stuck at 0 in '|bytes[381 - 8 * (index + 6) -: 14]', in the logic of g_lane[0].u_lane.u_inner_select.ipv4_fragment (Yosys's $reduce_or, pin A, bit 8 of 14)
           note: survivor 12 (all): rtl/ecmp_locator_match.sv:16: '~block_hit[lower]' stuck at 1 in 'block_first[block] & ~block_hit[lower]', in the logic of g_lane[0].u_lane.u_locator_match.block_first
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/ecmp_bank_group.sv:73: '~drain' stuck at 1, in the logic of g_bank[0].u_bank_group.request_pending_match

The draw caught 26 of 30 mutants of the whole design (one more was
equivalent) and 19 of 20 control mutants (one more was set aside by rule and
redrawn). The whole run and the release run of 1.2, on the default draw, had
caught 30 of 30 and 20 of 20.

What each survivor changes
--------------------------

- 3: the rotation counter runs 0, 1, 2, 1, 2 and never reaches 3 again. Every
  copy of the member table holds the same entries, so results do not change,
  but some bank groups are then never paired with some lanes. Under traffic
  that keeps three lanes on different words of one macro, a bank group that
  is never paired with the idle lane never finds a free slot, and a member
  write to that macro never completes.
- 6: lane 3's locator block enables survive a reset. After a second reset the
  prefixes and lengths are cleared but the enables are not, so block 0 matches
  every destination whose first unit is zero.
- 10: in lane 0, fragment offset bit 8 of an IPv4 header at byte 16 no longer
  marks a fragment, so the L4 ports stay in the key.
- 12: in lane 0, one pair of blocks can both be taken as the first match, and
  their length codes are ORed.
- 102: in bank group 0, the lookup registered at the edge at which the pending
  word drains still takes the bypass. Its data is the word just written, since
  no write can load the pending register again before that data is used, two
  edges after the drain (the next member write loads 5 edges after it at the
  earliest), so no result changes. But the lookup then leaves the word hold empty where it
  should hold that word, and a later configuration read of the same macro
  waits for a slot that the hold would have freed.

The locked bench never sends the traffic or the configuration sequences that
show these.

Fix
---

Two new bench tops, written from the interface specification, run beside the
word hold bench as extra benches of sign-off's bench, coverage and mutants
checks, and in ``make own-checks``:

- ``tb/locator/`` (``make locator-bench``): after power-up and after a second
  reset that follows a configuration of all 16 blocks, zero-led destinations
  and destinations under the old prefixes must match no block, until a control
  write enables one again. For every pair of blocks in every lane, exactly
  those two are enabled, with length codes whose OR differs from the lower
  block's. IPv4 headers at byte 0 and behind an SRH at bytes 8 to 40 carry
  each of the 14 MF and fragment offset bits alone. Every result is checked
  against the reference model, and a header is used only when the fault's
  outcome would differ in the hash.
- ``tb/access/`` (``make access-bench``): for each idle lane, the three other
  lanes look up three different words of one member macro in every cycle.
  Member writes must then complete exactly 3 edges later than with idle lanes,
  and reads of each copy, started at four phases, must be answered within the
  idle latency plus 0, 1, 2 and 3 edges. Then all four lanes look up one word
  up to the edge at which its write drains, and a later lookup of that word,
  timed to meet a configuration read of another word of the macro, must be
  served by the hold: the read must come back in the idle time.

Each bench has a failing twin that plants the fault by a force in a small
wrapper (``tests/cases/``): ``make locator-bench-wrong`` runs 20 such cases
(held enables in each lane, lost fragment bits at several lanes, offsets and
bits, and eight pairs), ``make access-bench-wrong`` the rotation and the drain
bypass in each bank group. Every case fails, for example::

   locator-bench-wrong fragment-lost-lane0-byte16-bit8: caught: lane 0, IPv4 at byte 16 with fragment offset bit 8 alone set: edge 132: ...
   access-bench-wrong rotation: caught: lane 0 idle, traffic on macro 1: member write to word 1401 not complete 7 edges after its last beat at edge 258
   access-bench-wrong bypass0: caught: copy 0, word 218 looked up at its drain edge and again at the macros 3 edges after the read: member read of copy 0, entry 2057, not answered 6 edges after the read at edge 1559

A full sweep of the locator faults (824 cases: every lane, offset and bit, and
every lane and pair) caught 708. The other 112 are the fragment bits of IPv4
headers at bytes 32 and 40 (below).

The same draw again
-------------------

``signoff run signoff/maardu_ecmp.toml --only bench,coverage,mutants --seed 12
-j 8`` at 085dcff, with both benches as extra benches::

   PASS  coverage     3 of 3 items passed, 102 s
   PASS  bench        14 of 14 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 326 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

It drew the same mutants and caught 30 of 30 and 20 of 20: mutant 3 and 102
by the access bench, 6, 10 and 12 by the locator bench.

Weaknesses
----------

- The fragment flag of an IPv4 header at byte 32 or 40 changes nothing at the
  ports. The flag only decides whether the L4 ports enter the key, and a field
  is used only when it lies wholly within bytes 0 to 47, which ports behind
  those headers never do. That logic serves no function, and a mutant in it
  cannot be caught. This rests on the interface specification's rule and on
  the sweep above; no formal proof was run. The RTL is locked as released, so
  it stays.
- The wrappers force an expression. The team simulator applies it in the same
  cycle; the open simulator that sign-off uses applies it one cycle later, so
  the wrappers run only in the team simulator. RTL copies with the exact
  faults of mutants 3, 6 and 102 failed the benches in both simulators.
- A release counts only the locked bench ("by the design's own bench alone,
  which is what binds at a release"), which still misses these five.
- The specification leaves some of what the access bench checks to inference:
  the read latency is given as about 6 edges, no bound is given for reads and
  writes under traffic, and it does not say which lookup the compare at a drain
  edge covers. The bench takes the idle latencies that it measures as its
  reference. The per-lane copies of the locator registers were not stated;
  the specification's register map now says so.
- Only the seed-12 draw was run again. No other seed was drawn.
