r25: the clock tree, the scan enable tree and the port budgets in the flow
==========================================================================

Release 1.1 (r24) stood on a clock tree 419 ps deep at SS and 11,518 hold
buffers, and the scan enable reached its farthest SE pin 3.9 ns after the
port. This pass set out to bring the register insertion under 340 ps, the
hold buffers under 5,800 and the farthest SE pin under 1.5 ns. The scan enable
aim was met. The tree aims were not: the trials below are the attempts, each
run through the whole flow from the same placement unless noted.

The scan enable
---------------

The enable tree of r24 was never built as meant. The timing-driven placement
strings inverter pairs (``rebuffer*``) along ``scan_en`` before the tree is
built, the tree script followed buffers only, and so it found two loads. The
repairs then drove the 22,245 SE pins through chains of up to 61 cells
(``make scan-enable-report`` on r24)::

   4 pins behind 61 cells
   delay from the port at SS: mean 2053.5 ps, farthest 3908.0 ps at g_bank\[3\].u_bank_group.read_data\[29\]$_DFF_P_/SE

``scan_en`` is now held through that placement, and the tree is built over
every SE pin: leaves of at most 16 pins, branches of 16 leaves, trunks of 8
branches and a root beside the port. The stage stops if an SE pin is left off
``scan_en``. Held up to the root, the root's net to its 23 trunks spans the
die, and sign-off read 1.38 ns of slew at the trunks (r25a), which placement's
estimate did not show. The root and its net are therefore left to the first
routed repair, which buffers them on the extracted wires and then holds the
tree up to the port. On r25 every SE pin sits behind 5 to 8 cells and the
farthest is 682 ps from the port at SS (r25b; the figures of the released
layout are in the release record).

The port budgets in the flow
----------------------------

With the SLVT tree the flow read input hold at FF 6.6 ps better than sign-off
(r25a: flow +7.4 ps, sign-off +1.5 ps, on ``hdr_bytes[468]`` into lane 1's
``bytes_h0[84]``). The port budgets count from a reference register. Sign-off
takes the register nearest the mean arrival at every corner, and a session
that loads one corner takes the one nearest that corner's mean
(``locator_prefix[145]`` at 207.8 ps against ``hash16[10]`` at 214.4 ps). The
flow now times the register arrivals of the routed design at SS, TT and FF in
sessions of their own, picks the register as sign-off does, and counts the
routed stages' budgets from it. On x22 sign-off's slack check then read setup
+22.0 ps and hold +7.04 ps, against the flow's +22.2 and +7.1 ps.

Trials
------

Insertion and spread are over the registers at SS on the final layout
(``make clock-tree-report``, which before this pass took the SRAM clock pins
into its spread: r24 reads 37.9 ps over the registers alone, not 128.9). Slack
is the flow's at SS, TT and FF. "Clocks" is the own clock check.

=====  ===========================================  =========  ======  ========================  ========  ======  ====================
run    tree                                         insertion  spread  setup / hold SS, TT, FF   hold      util.   clocks
                                                    (ps)       (ps)    (ps)                      buffers
=====  ===========================================  =========  ======  ========================  ========  ======  ====================
r24    LVT buffers and gates, release 1.1           419.4      37.9    +11.9/+20.1, /13.2, /6.1  11,518    61.7%   pass
x11    SLVT buffers, ``-clone_clock_gates``         n/r        n/r     stopped at the tree       n/r       n/r     not run
x12    SLVT buffers, leaves aimed at a looser slew  361.2      69.5    +9.7/+7.5, /8.1, /7.8     9,620     61.5%   not run
r25a   SLVT buffers, enable tree                    354.6      62.5    +34.8/+8.7, /8.1, /7.4    7,572     61.5%   not run
x13    r25a, gates copied for each 32 registers     n/r        n/r     stopped at the tree       n/r       n/r     not run
x14    r25a, header gates 10 ps ahead               355.8      76.6    +53.3/+7.9, /13.5, /7.6   9,291     62.3%   not run
r25b   r25a, sign-off's reference, root buffered    356.0      71.5    +32.0/+19.8, /12.3, /7.3  8,355     62.0%   fail
x15    r25b, SLVT gates                             359.4      56.0    +26.7/+20.2, /13.5, /7.5  10,739    62.3%   fail
x16    x15, result gates at the mean                361.8      51.8    +22.3/+23.0, /14.7, /6.8  12,355    62.8%   fail
x17    x16 with LVT gates, built without timing     353.1      55.2    +27.2/+13.4, /12.3, /7.4  11,049    62.7%   fail
x18    LVT tree of r24 with x16's stage             429.5      47.9    +29.8/+15.8, /10.6, /6.1  12,881    63.1%   pass
r25c   x16 with LVT gates                           357.5      66.5    +33.9/+20.0, /12.4, /7.8  8,536     61.8%   fail
x20    r25c, a buffer each for the band SRAMs       362.4      64.1    +37.3/+22.8, /13.6, /2.1  9,785     62.4%   fail
x21    x20 with SLVT gates                          n/r        n/r     +55.2/+21.7, /12.7, /4.7  n/r       62.8%   fail
x22    r24's tree and tree stage, routed fixes      n/r        n/r     +22.2/+17.0, /11.4, /7.1  12,738    62.9%   pass
r25    x21 with the SRAM branches tapped in rounds  354.3      51.2    +69.6/+17.5, /13.3, /7.3  11,053    63.4%   pass
x23    r25 with LVT gates                           n/r        n/r     +45.6/+18.7, /11.4, /4.0  8,969     62.0%   fail
=====  ===========================================  =========  ======  ========================  ========  ======  ====================

x11's tree stage gave the same tree as without the option (latency 326.3 to
340.5 ps, 1,291 buffers, at the tree stage with placement parasitics). x13's
gave 392.9 to 416.2 ps with 1,678 buffers, against 326.3 to 344.9 ps with
1,262 buffers for r25a. x19 repeated x16 with each SRAM branch timed to the
mean of its pins and came out the same. n/r: not recorded. The clock check fails listed above are the
SRAM clock windows (the group table macro ``g_lane[2].u_group_copy.g_macro[1]``
108 to 124 ps ahead of its registers, or a bank group macro 16 to 35 ps behind
them). r25b and r25c also left result registers up to 49 ps behind the mean,
past the ports' window of 33.9 ps.

What the trials show
--------------------

SLVT buffers take the insertion from 419 to about 355 ps, and the tree stays
10 to 12 levels deep. The tree builder hangs each of the 76 gates high and
balances the levels below it. Copies of the gates, one for each 32 registers
and placed among them, did not move that: the builder reached the copies as
early and padded below them (x13). Leaves aimed at a looser slew (x12) and the
builder's own gate cloning option (x11) changed nothing. No trial reached 340
ps, so the insertion aim is missed; its best figure is 353.1 ps (x17).

The hold buffers follow the gates' flavor more than anything else. With SLVT
buffers, LVT gates and a timing-driven tree (r25a to r25c, x23) the
register-to-register buffers fell to about 2,500 from 4,252, and the whole
count to 7,572 to 8,969. With SLVT gates (x15, x16, x21, r25) or a tree built
without timing (x17) they stayed at 4,300 to 5,100. Input hold needs about 10%
of the insertion, since an input's hold check gets no credit for the clock
path it shares with its register. Counted from sign-off's reference, which is
earlier than the per-corner one, inputs took about 800 more buffers (r25a to
r25b). Moving the header registers 10 ps ahead (x14) saved 370 input buffers
and cost 2,100 register-to-register ones. None of these reached 5,800.

Every trial with LVT gates under SLVT buffers failed the own clock check on
an SRAM window: the SRAM branches were tapped in one step from a delay measured
on a first tap, so the wire from the chosen tap went uncounted and the group
table's clock ended more than 100 ps ahead of its registers. r25 taps them in
rounds, each measured where it stands, and passes. It keeps SLVT gates, whose
trials left the result registers inside the port window. With LVT gates and
the same rounds (x23) the table macro still ended 115.9 ps ahead and FF hold
at 4.0 ps, and there was no time for another round. r25 is the released
layout; its hold buffers are 11,053 (4% under r24), and its utilization is
63.4%, over the 62% aimed at by 1.4 points, since its cells took 16.5% over the
scan netlist against the 14% that the outline allows.

Not done
--------

A tree with LVT gates that passes the SRAM windows (x23's 8,969 hold buffers
would be the best count), an own trunk along the west band, and a new outline
for r25's growth.
