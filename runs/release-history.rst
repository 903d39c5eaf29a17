Release history
===============

Maardu-ECMP has had four releases, each the layout of one run. Each release
has a record of its own: `Release 1.0: make signoff from a clean clone, and
the release run <release-1.0.rst>`_, `Release 1.1: make signoff from a clean
clone, and the release run <release-1.1.rst>`_, `Release 1.2: make signoff
from a clean clone <release-1.2.rst>`_ and `Release 1.3: make signoff from a
clean clone <release-1.3.rst>`_. The run table, `Runs <runs.rst>`_,
has one line for each run that decided something.

+---------+-------------+----------------------------------------------------------------+
| release | commit      | what changed                                                   |
+=========+=============+================================================================+
| 1.0     | ``f9c3921`` | First release, layout of run r21.                              |
+---------+-------------+----------------------------------------------------------------+
| 1.1     | ``63208b5`` | Every shape inside the outline. ``scan_en`` timed in shift     |
|         |             | mode, with an arc in the shift models. Hold of at least 5 ps   |
|         |             | at every corner in both modes, read as sign-off reads it. 62%  |
|         |             | of the free area used. Supply pins in the models. Layout of    |
|         |             | run r24.                                                       |
+---------+-------------+----------------------------------------------------------------+
| 1.2     | ``076aed7`` | Clock tree of SLVT buffers and gates, 65 ps shallower. The     |
|         |             | scan enable as a four-level tree, 0.7 ns to its farthest pin   |
|         |             | where it was 3.9 ns. Port budgets in the flow counted from     |
|         |             | sign-off's reference register. SRAM clock taps in rounds. The  |
|         |             | word hold bench for survivor 94. CI steps side by side. Layout |
|         |             | of run r25.                                                    |
+---------+-------------+----------------------------------------------------------------+
| 1.3     | ``b3d8f01`` | Cells back to 62% of the free area on 1.2's outline and pins:  |
|         |             | a downsizing stage, larger hold delay cells before new ones,   |
|         |             | and a second FF hold pass. The flow's final timing equal to    |
|         |             | sign-off's. The own utilization check held to the              |
|         |             | specification's band. Layout of run r26.                       |
+---------+-------------+----------------------------------------------------------------+

Sign-off of release 1.2
-----------------------

Release 1.2 is signed off by ``make signoff``, and its release run passed.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran alone on the
machine in a fresh clone at ``5aeff7a``, with an empty HOME and an empty build
folder. It built the layout of run r25 in 11 minutes, with the final DEF and
netlist byte for byte those of the trial build of r25. It passed the own
checks 22 of 22, each failing case failing, and built the hand-off views
(check-views and check-shift-sdc pass, and fail on their bad copies). Its
whole run then failed at once on ``rebuilt``, because the committed hand-off
SDC files still named r24's reference register. The run was stopped, and the
SDC files that ``make handoff`` had just built were committed as ``076aed7``,
the release commit, whose only change is those two files. The whole run was
started again in the same clone with make signoff's own command, and after
1 h 50 min it ended::

   SIGNOFF PASS maardu_ecmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are committed as `signoff.csv <signoff.csv>`_. ``make release
SIGNOFF_JOBS=12`` then ran on the same build, its record check holding the
figures to that file, and after 2 h 0 min it ended::

   SIGNOFF PASS maardu_ecmp: 30 passed; not applicable: frozen, antenna, levels, faults

In all, ``make signoff`` from a clean clone took 11 minutes for synthesis and
the flow, 25 for the own checks, 8 for the hand-off views and their checks,
and 1 h 50 min for the whole run.

A third draw of the sampled checks on that build (``--only drc,mutants --seed
12``) passed, but left five mutants alive. New benches now answer them, as
`Third draw of release 1.2: five survivors and the benches that catch them
<draw-12-survivors.rst>`_ describes.

Own checks and hand-off checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks ran in ``make signoff`` on the rebuilt layout, each
with its target that shows it failing on a bad input. 22 of 22 passed, in 25
minutes. They are the unit and lane runs, the word hold bench and its four
stuck copies, the floorplan check on the routed layout and on a copy with a
wire in the notch, the GDS outline check and its copy with a shape moved past
an edge, scan shift through every chain, the reset run from unknown values,
SLVT share and utilization, clock insertion with the SRAM clock window, the
bank group table, the pipeline latencies, the equivalence of the synthesized
netlist and its failing case, and the hold buffer count.

The locator and access benches were added after the release (see the record
of the third draw). They are own checks too now (``make locator-bench``,
``make access-bench`` and their ``-wrong`` targets), and they ran on their
own, not in a ``make signoff``.

The hand-off checks pass. The views agree and fail on their six bad copies,
and the shift SDC times every register in OpenSTA and fails with ``scan_en``
held at 1.

Earlier releases
~~~~~~~~~~~~~~~~

Release 1.1's release run was ended after 24 checks had passed and was not
run again. Commits ``f9c3921`` and ``63208b5`` still build releases 1.0 and
1.1.

Release 1.2: the clock tree and the scan enable
-----------------------------------------------

Release 1.2 works on the clock tree and the scan enable. In the table, before
is release 1.1 (r24) and after is release 1.2 (r25). The record of the pass,
with every trial, is `r25: the clock tree, the scan enable tree and the port
budgets in the flow <r25-clock-tree-and-scan-enable.rst>`_.

+--------------------------+--------------------------+----------------------------+------------------------+
| figure                   | 1.1 (r24)                | 1.2 (r25)                  | aim                    |
+==========================+==========================+============================+========================+
| clock tree               | LVT buffers and gates,   | SLVT buffers and gates,    |                        |
|                          | 1,299 buffers            | 1,403 buffers              |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| mean register insertion  | 419.4 ps                 | 354.3 ps                   | at most 340 ps, missed |
| at SS                    |                          |                            |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| register spread at SS    | 37.9 ps (128.9 ps with   | 51.2 ps                    | at most 80 ps, met     |
|                          | the SRAM pins, as 1.1    |                            |                        |
|                          | reported it)             |                            |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| SRAM clocks against the  | -107.8 to -20.7 ps       | -78.2 to -7.0 ps           | 40 and 60 ps ahead on  |
| register mean            |                          |                            | purpose                |
+--------------------------+--------------------------+----------------------------+------------------------+
| hold buffers             | 11,518 (800.6 um2)       | 11,053 (758.6 um2)         | at most 5,800, missed  |
+--------------------------+--------------------------+----------------------------+------------------------+
| input to register        | 6,484                    | 5,898                      |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| register to register     | 4,252                    | 4,440                      |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| register to scan input   | 547                      | 493                        |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| to SRAM, and mixed       | 235                      | 222                        |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| cell area, no taps or    | 16,095.4 um2, 98,489     | 16,547.0 um2, 101,092      | lower, missed          |
| fillers                  | cells                    | cells                      |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| utilization of the free  | 61.7%                    | 63.4%                      | 62% within half a      |
| area                     |                          |                            | point, missed          |
+--------------------------+--------------------------+----------------------------+------------------------+
| power at TT on the       | 272.8 mW, 188.1 mW in    | 275.7 mW, 188.1 mW in the  | lower outside the      |
| workload                 | the macros, clock        | macros, clock network 22.2 | macros, missed (87.6   |
|                          | network 19.6 mW          | mW                         | against 84.7 mW)       |
+--------------------------+--------------------------+----------------------------+------------------------+
| ``scan_en`` to the       | up to 61 cells, 3,908 ps | 4 to 8 cells, 721.0 ps     | within 1.5 ns, met     |
| farthest ``SE`` pin at   |                          |                            |                        |
| SS                       |                          |                            |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| sign-off setup at SS     | +16.6 ps                 | +69.6 ps (flow +69.6)      | at least +10 ps        |
+--------------------------+--------------------------+----------------------------+------------------------+
| sign-off hold, SS / TT / | +20.0 / +13.1 / +6.2 ps  | +17.4 / +13.3 / +7.1 ps in | at least 5 ps, flow    |
| FF, both modes           |                          | both modes (flow +17.5 /   | within 1 ps            |
|                          |                          | +13.3 / +7.3)              |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| port registers from the  | 18.6 / 14.2 / 12.1 ps    | 27.6 / 21.1 / 17.3 ps      | within 33.9 ps         |
| mean, SS / TT / FF       |                          |                            |                        |
+--------------------------+--------------------------+----------------------------+------------------------+
| IR drop, VDD / VSS       | 2.51% / 2.31%            | 2.20% / 2.11%              | within 3%              |
+--------------------------+--------------------------+----------------------------+------------------------+
| CI                       | 4,840 s beside the       | 1,501 s alone at           | near 30 minutes alone, |
|                          | release run, 1 of 9      | ``e08e0ab``, 1,549 s at    | met                    |
|                          | steps failed (the proof  | ``52cca80`` beside the     |                        |
|                          | undecided)               | release run's audits, 10   |                        |
|                          |                          | of 10 passed in both       |                        |
+--------------------------+--------------------------+----------------------------+------------------------+

Aims missed
~~~~~~~~~~~

Three aims are missed. Insertion, hold buffers and cell area had more than
three attempts each (the tree trials). Utilization had three (x24 to x26), of
which x26 meets it in the flow but is not signed off.

- **Insertion (best 353.1 ps, x17).** SLVT buffers took 65 ps off, and the
  tree stayed 9 to 12 levels deep. The tree builder hangs each clock gate high
  and balances the levels below it. Gates copied beside groups of 32 registers
  were reached as early and padded below (x13). Leaves aimed at a looser slew
  (x12) and the builder's own gate cloning option (x11) changed nothing, and a
  tree built without timing (x17) reached 353.1 ps. A trunk of our own along
  the west band was not tried.
- **Hold buffers (best 7,572, r25a, whose FF hold sign-off read at +1.5
  ps).** With LVT gates under SLVT buffers the register-to-register buffers
  fell to about 2,500, but every such layout left an SRAM clock window or the
  result registers' port window open (r25b, r25c, x20, x23). The released tree
  uses SLVT gates and passes both, at 11,053. Inputs need about 10% of the
  insertion for hold, since their checks get no credit for the shared clock
  path. Counted from sign-off's reference register (now done in the flow),
  they took about 800 more buffers. Moving the header registers 10 ps ahead
  (x14) saved 370 input buffers and cost 2,100 register-to-register ones.
- **Cell area and utilization.** The SLVT gates' tree took more hold buffers
  than r24's, so the cells grew 16.5% over the scan netlist against the 14%
  that the outline allows, and r25 uses 63.4% of the free area. The outline
  was derived again in trials x24 to x26. The first widened the west band, and
  global route overflowed past the flow's limit (x24). A taller spine took fewer
  repairs and ended at 60.9%, with an SRAM clock 117 ps early (x25). An
  allowance of 15% with a slightly taller spine ended at 62.1%, with setup
  +18.2 ps and FF hold +5.0 ps in the flow (x26). Sign-off's slack check
  alone read +30.2 and +6.3 ps on x26, so the flow is not within 1 ps there,
  and x26 is not signed off or released. The record is `Trials x24 to x26:
  the outline derived again for 62% <x24-x26-outline-for-62-percent.rst>`_.
  The released outline is 1.1's.

Closed in 1.2
~~~~~~~~~~~~~

- **The scan enable tree.** The timing-driven placement had strung inverter
  pairs along ``scan_en``, so the tree was built on two loads and the repairs
  made chains of up to 61 cells. ``scan_en`` is now held through that
  placement, and the tree is built over all 22,245 ``SE`` pins, with leaves of
  16 pins, branches of 16 leaves, trunks of 8 branches and a root at the port.
  Every net below the trunks is held from the repairs. The root's net is
  buffered once on the routed design and then held up to the port. On r25,
  3,488 pins sit behind 4 cells and the rest behind 5 to 8, and the farthest
  is 721.0 ps from the port at SS (``make scan-enable-report``).
- **Port budgets in the flow.** A session with one corner took another
  reference register than sign-off, and read FF hold 6.6 ps better (r25a). The
  routed stages now count from sign-off's register, found from the arrivals of
  each corner. On x22 the flow read +22.2 / +7.1 ps against sign-off's +22.0 /
  +7.04 ps.
- **SRAM clock taps.** Tapped in one step from a first measurement, the group
  table's clock ended up to 124 ps ahead of its registers with the SLVT tree.
  The branches are now tapped in rounds, each measured where it stands.
- **Survivor 94.** A second draw of the mutants (``--seed 11`` on the 1.1
  build) caught 19 of 20 control mutants. Survivor 94,
  ``g_bank[1].u_bank_group.hold_valid`` stuck at 0, takes bank group 1's word
  hold out of use. At the ports that only delays a configuration read under
  one-word traffic by one edge, which the locked testbench allows within its
  bound. The word hold bench (``tb/hold/``, ``make hold-bench``) times reads
  and a write under such traffic against idle lanes, and fails with the hold
  stuck in any bank group (``make hold-bench-wrong``). Sign-off counts it as
  an extra bench in the coverage and mutants checks, where the same draw, run
  again, catches 20 of 20 control mutants. A release run does not count it.
  The record is `Survivor 94: a bank group's word hold out of use
  <survivor-94.rst>`_.
- **CI.** Independent steps run side by side, and the proof's budget is
  2,400 s. Alone on the machine CI takes 1,501 s (see CI time below).
- **The release run.** ``make release`` on the 1.2 build passed (30 passed),
  the first release run to complete since 1.0.

Still open
~~~~~~~~~~

- **Survivors of the third draw.** The ``--seed 12`` draw on the 1.2 build
  left four mutants of the whole design and one control mutant alive. The new
  locator and access benches catch all five (the same draw run again: 30 of 30
  and 20 of 20), but a release counts only the locked bench, which still
  misses them. The record is `Third draw of release 1.2: five survivors and the
  benches that catch them <draw-12-survivors.rst>`_.
- **Logic that serves no function.** The IPv4 fragment flag of a header at
  byte 32 or 40 changes no result, since the ports behind such a header lie
  past byte 47. The RTL is locked, so the logic stays, listed in
  ``signoff/pending``.
- **Global route overflow.** The last global route leaves 16 gcell edges up to
  2 tracks over in r25 (22 in r24), and the detailed router clears them, as in
  every run from r11. They lie where the west band meets the macro columns at
  the gaps between stacked macros, where legalization puts read multiplexer
  cells that draw SRAM read data through the gaps (the record of r16). Lower
  layer adjustments, closed gaps, more rounds and larger channel islands did
  not remove it.
- **Lane branches in the clock tree** (r23, r24b to r24d) and the **crossbar
  placement** (r16) stay as 1.1 left them.
- New hold buffers read up to 2 ps less once routed than their repair
  expected, so FF hold ends near 7 ps after a repair to 8 ps.
- The bank group and the group copy repeat their pending write logic instead
  of sharing a module.
- In the hand-off, the SPEF files are one extraction under three names, since
  the kit has one rule set, as `Maardu-ECMP integration notes
  <../doc/integration.rst>`_ say.

The project's list of open items, ``signoff/pending``, held one row of its
own at the release (global route overflow) and now holds a second (the IPv4
fragment flag at header bytes 32 and 40, which serves no function). Neither
names a sign-off check.

CI time
-------

``.ci/run`` from a fresh clone with an empty HOME, alone on the machine at
``e08e0ab``, passed 10 of 10 steps in 1,501 s, at ``3eea1b0`` with the two
new benches in 1,493 s, and in 1,549 s at ``52cca80`` beside the release run
of 1.2. At ``de9c16c``, pinned to 8 of the 15 cores beside other work, it took
1,853 s. At ``60f2044``, with the steps one after another, it took 4,840 s
beside the release run, and the proof of the final netlist ended undecided at
848 s of its 1,200 s budget. The budget is now 2,400 s (`Tools
<../tools/README.rst>`_, section Equivalence). The runs are compared in `CI
time: steps side by side, and a proof that decides under load
<ci-time.rst>`_.
