r26: area recovery on the released outline
==========================================

Release 1.2's layout r25 filled 63.4% of the free area (16,547.0 um2 on
26,107.5 um2) against the specification's 62% within half a point, and kept
+69.6 ps of setup slack at SS. Run r26 brings the cells back into the band on
the same outline, notch, pins and pin order, with three changes to the flow:

- A hold buffer in front of an end that still misses hold takes the next
  larger delay cell before a new cell goes in (``grow_hold_buffers`` in
  ``flow/settings_route.tcl``).
- A recovery stage (``flow/10_recover.tcl``, ``flow/downsize.tcl``) after the
  last setup repair gives each logic or repair cell with setup slack to spare
  the next smaller cell of its function, or LVT for SLVT, down to 40 ps at SS.
- The fast corner's hold repair runs twice (``11_hold_fast_again``), the second
  time on the extracted routes of the first.

The trials behind them ran in scratch builds of the released RTL and outline
with ``make layout``. Every figure below comes from each build's own reports,
with slack from the final timing in OpenROAD's timer (see
``flow-and-signoff-slack.rst``) unless a line names the router.

Where the area goes
-------------------

By cell class on r25's final DEF (prefixes of the instance names; registers
and macros as synthesized)::

   registers           22,245   8,101.8 um2
   logic (netlist)     48,605   5,262.4
   repair, rebuilt      9,665   1,202.4    post-tree setup repair
   repair, buffers      5,781     498.4
   repair, slew           142      13.9
   hold buffers        11,053     758.6    3,752 at global route, 7,267 at FF
   clock tree           1,403     375.4
   scan enable tree     2,079     324.4
   port buffers, scan     119       9.6

Of the 11,053 hold buffers, 4,077 stood behind another hold buffer in
chains of two to four. One larger delay cell gives such a chain's delay in
fewer sites: HB1 to HB4 take 4 to 7 sites for about 12 to 32 ps at FF.

Trials
------

Each trial changes the one before it unless it names another.

- x27: the router's own recovery (``repair_timing -recover_power 100``) after
  the setup repair, on routed and on global-route parasitics, with the area
  price at 20 and at 1.2. No change.
- x28: scan enable leaves of 32 loads (16), hold buffers grown before new
  ones, own downsizing before the hold repairs (margin 25 ps). 61.3%, SS
  setup -14.4 ps.
- x29: x28 with the downsizing after the hold repairs. 61.3%, FF hold +2.6 ps.
- x30: x29 with 100 rip-up rounds in the last global route. 18 edges over, as
  x29.
- x31: scan enable tree as released, hold buffers grown, downsizing before the
  hold repairs with a hold floor of 40 ps at SS. 62.4%, SS setup +10.1 ps, FF
  hold +3.5 ps.
- x32: x31 with a setup margin of 40 ps. 62.4%, FF hold +3.6 ps.
- x33: x32 with the hold stages' reference register picked by the router's
  SDC reader for each corner. FF hold +2.7 ps.
- x34: x32 with a second FF hold pass on extracted routes. Released as r26.

x27: the router's recovery printed its table and changed no cell, with the
area price of the placement stage (20% of area for 1% of the period) and with
the default 1.2, on the routed design and on global routes. We wrote our own
downsizing instead. In one pass over r25's routed database it shrank
15,072 cells by 119.5 um2 in 10 s and left 25.1 ps at SS.

x28: the scan enable tree of 32-load leaves took 1,041 cells and 165.2 um2
where r25's took 2,079 and 324.4, and the cells ended at 16,012.7 um2 (61.3%,
under the band). Setup at SS failed at -14.4 ps on a path into an SRAM
address pin: the downsizing had left it at 25 ps, and the FF hold repair then
put two delay cells on it (27.1 and 64.5 ps at SS). Global route left 18 edges
over, above r25's 16.

x29: run after the hold repairs, the downsizing left SS setup at +22.5 ps,
but its new routing of 10,684 cells moved clock wires, and FF hold fell from
+10.3 to +2.6 ps on a register-to-register path. On another end the capture
clock came 3.2 ps later than before the downsizing. x30 added rip-up rounds to the final global route; the overflow
stayed at 18 edges, and the layout equalled x29's.

x31 and x32 went back to r25's placement (scan enable tree as released, 15
global route edges over by up to 2 tracks) and ran the downsizing before the
hold repairs, skipping cells whose SS hold slack is under 40 ps. x31 (margin
25 ps) ended at +10.1 ps at SS on an SRAM read path, 14.6 ps under the
router's figure after the downsizing (+24.7 ps). x32 (margin 40 ps) kept +30.8 ps. Both
ended with an input at 3.5 to 3.6 ps of FF hold slack, where the FF repair had
aimed at 8 ps: the delay cells of that repair gave less delay once routed.

x33: letting the router's SDC reader pick the reference register in each hold
session made it worse (+2.7 ps). The router's own timing of the final x32
layout read the same input at +3.7 ps with the flow's register and +2.5 ps
with the one its reader picked, so the shortfall lies in the layout, not in
the reference.

Why new hold buffers give less delay once routed
------------------------------------------------

We timed r25's setup-stage database at FF in one session, ran the same hold
repair as the flow (margin 8 ps), and listed the ends under 40 ps before and
after it. A second session timed the routed and extracted result of the flow's
FF stage. Of the 932 repaired ends found in both lists, the routed slack was
lower than the session's own figure after the repair by 7.4 ps on average
(4.2 to 9.2 ps for the middle 90%, at most 11.6 ps). The repair times the nets
it changes on the router's estimates, and the session's report after the
repair read most repaired ends near 20 ps, well past the margin, while the
routed wires are faster. So most ends still land above 8 ps once routed, but
some do not: r25 ended at +7.3 ps (router), x32 at +3.6 ps. We did not find
what the repair itself aims at internally. A second
repair on the extracted routes of the first sees the real wires, and needs few
cells. The margin stays at 8 ps.

Result: r26
-----------

x34 went into the flow as committed (3836a5f to b3d8f01), and ``make signoff``
rebuilt it from a clean clone as r26 (``release-1.3.rst``). By class, from
``scripts/cell_classes.py`` on the final DEFs::

   class                      r25 (1.2)              r26 (1.3)
   registers and clock gates  22,245    8,101.8      22,245    8,101.8 um2
   logic (netlist)            48,605    5,262.4      48,605    5,157.3
   repair, rebuilt logic       9,665    1,202.4       9,665    1,166.5
   hold buffers               11,053      758.6       9,619      715.0
   repair, buffers             5,781      498.4       5,781      439.7
   clock tree                  1,403      375.4       1,403      375.4
   scan enable tree            2,079      324.4       2,079      324.4
   repair, slew                  142       13.9         142       12.3
   port buffers and scan         119        9.6         119        9.6
   all                       101,092   16,547.0      99,658   16,301.9
   utilization of 26,107.5 um2          63.4%                  62.4%

The downsizing took 201.4 um2 off the logic and repair cells (19,126 changes
in four passes, 14,918 in the first) and left 38.7 ps at SS on the router's
estimates; once
extracted the worst path kept +30.8 ps. The hold repair at FF grew 3,060
delay cells and added 5,816 new ones where r25 added 7,267, and the second FF
pass grew 16 and added 17. Hold buffers behind another hold buffer fell from
4,077 to 2,639, and HB4 cells rose from 523 to 1,990.

Global route left 15 edges over by up to 2 tracks (r25 16). Slack at the end
of the flow, which now equals sign-off's: setup +30.8 ps at SS, hold +18.1,
+13.7 and +5.5 ps at SS, TT and FF. Sign-off's ``--only slack`` on x34 read the
same in both modes (shift setup +5,806 ps at SS).

Not done
--------

The scan enable tree with 32-load leaves (x28) saved 159 um2 and 1,038 cells,
but moved the placement so that global route left 18 edges over, above r25's
16, and it was set back. An own clock trunk along the west band was not
tried. The second FF pass leaves FF hold at +5.5 ps, half a picosecond over
the specification's 5 ps; a third pass or a larger margin on the second was
not tried.
