Flow and sign-off slack on trial x26
====================================

On trial x26 the flow's final reports read setup 12.0 ps worse and FF hold
1.3 ps worse than sign-off's slack check on the same layout (+18.2 against
+30.2 ps, +5.0 against +6.3 ps). On r25 they had agreed within 0.2 ps. We
traced both to how the port budgets are timed, since the two worst paths were
port paths.

Setup: output budgets in the router's timer
-------------------------------------------

The flow's worst setup path on x26 ended at the output ``scan_out[8]``, whose
budget (270 ps) counts from the reference register's clock arrival. We timed
the same path on x26's final DEF and SPEF at SS in two sessions that read the
same SDC with sign-off's reference register (``g_lane[2].u_lane.key_h4[20]``),
one in the router's timer and one in OpenROAD's::

   router    reference arrival 990.06 ps (early), reconvergence +16.32 ps, slack 19.21 ps
   OpenROAD  reference arrival 1043.22 ps (late), reconvergence 0,        slack 56.03 ps

For an output, the router counts the budget from the reference register's
early arrival and credits the shared clock path, where OpenROAD, and so
sign-off, takes the late arrival with no credit. The same split holds for
hold at outputs (56.06 against 92.75 ps at SS). Inputs agree. The worst path
of each kind, x26 at SS and FF, same reference register::

   case          router SS   OpenROAD SS   router FF   OpenROAD FF
   input setup     71.27       71.28        197.92      198.17
   input hold      33.09       33.10          2.28        2.24
   output setup    19.21       56.03        143.01      165.60
   output hold     56.06       92.75         28.75       51.43

So the router reads every output path about 37 ps (SS) or 23 ps (FF)
worse than sign-off. Its own worst path on x26 was such a path, and sign-off's
worst (+30.2 ps, an SRAM read) lay behind it. The router's view is the more
cautious one, so its repairs stay safe, but it hid 12 ps of slack.

FF hold: one reference register against one for each corner
-----------------------------------------------------------

The routed stages count the budgets from one register, the one nearest the
mean arrival at all three corners together (``9_route_reference.txt``).
Sign-off reads the SDC once for each corner and takes the register nearest
that corner's mean, which at FF on x26 was ``g_lane[0].u_lane.entry_h3[11]``.
The worst FF hold path is an input (``hdr_group[6]``), whose slack moves
with the reference register's arrival, so the two readings differ by the gap
between the two registers' FF arrivals. We did not print that gap itself; the
fix below removes the difference.

A first try at the fix read the SDC before the SPEF, and the register that the
SDC's at_mean_arrival chose from arrivals without wires gave FF hold 2.5 ps on both x26
and r25. The parasitics must be read first.

Fix
---

The final reports (``flow/12_final_corner.tcl``) now run in OpenROAD on the
final DEF and SPEF, read the parasitics first and then the SDC as written, so
that each corner's session picks its reference register as sign-off does. On
the two layouts that have sign-off figures, the final reports then read::

   layout  corner  flow setup  sign-off setup  flow hold  sign-off hold
   r25     SS      +69.6       +69.6 (1.2 run)  +17.4      +17.4
   r25     TT      +144.4      +144.4           +13.3      +13.3
   r25     FF      +167.6      +167.6           +7.1       +7.1
   x26     SS      +30.2       +30.2            +19.2      +19.2
   x26     TT      +108.8      +108.8           +12.4      +12.4
   x26     FF      +149.1      +149.1           +6.3       +6.3

r25's sign-off figures come from the whole run of 1.2's ``make signoff``
(its report's slack items), x26's from its ``--only slack`` run. The repairs still run in the
router's timer with one reference register, and so still see output paths
about 37 ps worse at SS than sign-off does. We left that as it is, since it
errs on the safe side and only a few paths end at outputs.
