r08: setup repair priced for period
===================================

The netlist of r07 was placed again with two settings of the place-and-route
tool in the placement stage: a per cent of the period is worth 20% of cell
area instead of 1.2%, and the repair runs at high effort. Both live in the
tool folder as the placement stage's hook. A trial from the r07 scan
checkpoint gave::

    worst slack -25.9 ps
    total negative slack -271.3 ps
    cells 15204.5 um2 and taps 163.3 um2 on 25374.4 um2 of rows: 59.9%

That is within the 34 ps (5% of the period) allowed at placement. The cell
area grew by 77 um2 (0.5%) against r07. The same settings, with 24 scan
chains in the RTL, are the flow's run r08 below.

The flow's own run r08 (synthesis again, since the scan port count changed,
then every stage) gave 78,860 cells, 22,675 flops, 2.8% SLVT after synthesis
and 0.3% after placement, and::

    worst slack -40.0 ps
    total negative slack -1083.5 ps
    cells 15152.3 um2 and taps 163.3 um2 on 25342.8 um2 of rows: 59.8%

=========================================  ==========  ==========
endpoints                                  r07         r08
=========================================  ==========  ==========
bank group return entry at H11             -64.5 ps    -40.1 ps
configuration engine state                 -5.9 ps     -28.5 ps
lane member index sum at H7                -27.5 ps    -24.9 ps
bank group configuration read data         -67.2 ps    -21.6 ps
lane block compares at H1                  -63.1 ps    -9.9 ps
=========================================  ==========  ==========

The two runs of the same settings differ by 14 ps, which is the spread that a
new synthesis draws. The worst path is now the SRAM read of BG3's far tier
in the north block to its data register in the spine::

    g_bank[3].u_bank_group.g_macro[3].u_sram.u_macro/rd_out[16]  239.8 ps (clock to output)
    buffers over the tier                                          180 ps
    entry select, OR across macros                                 250 ps
    g_bank[3].u_bank_group.return_entry[16]/D                     669.2 ps, slack -40.1 ps

These figures use ideal clocks. The plan clocks every SRAM a few tens of
picoseconds ahead of its registers, which the clock tree of the first full
pass has to build (DR-5), and which gives exactly these paths their margin.
The placed result stands at -40.0 ps, 5.9% of the period, against the
5% asked for at this stage; what remains are the SRAM read paths, which the
planned clock advance addresses, and the member index, whose first 200 ps
are the wire from the H6 hash flop to the Booth selects.

The floorplan stage's computation for r08, from its report::

    netlist: 78820 cells, 40 macros, 22675 flops to swap
    cell area 12666.2 um2, scan swap +1653.0, tree and repair +10%: planned 15751.1 um2
    free area needed at 62%: 25405.1 um2
    pair 36.44 um (two macros of 16.72, channel 3.00); tier 84.00 um
    south block 220.64 x 170.00 um, north block 111.32 x 170.00 um
    die 263.790 x 378.000 um (99712.6 um2); west band 43.146 um
    notch 105.516 x 170.100 um from (158.274, 207.900), 40.0% x 45.0%
    spine y 170.000 to 207.900 um (37.900 high); gap between north block and notch 3.808 um
    rows: 2129 pieces, 25342.8 um2 of free area (25410.9 computed before snapping)
    planned utilization of the free area: 62.2%; netlist cells alone: 50.0%
    placement keep-outs: 16, notch obstructed on M1 M2 M3 M4 M5 M6 M7 M8 M9

The floorplan check passed every item on the placed design, among them::

    pass  notch-empty          cells 0 , pins 0 , nets with wires 0
    pass  utilization          cells 15152 um2 on 25410 um2 of free area: 59.6% (allowed 54.4 to 64.0)
    pass  pins-header          2204 on the west edge, lanes apart from south to north: yes; misplaced: 0 
    pass  pins-result          220 on the east edge below the notch, lanes apart from south to north: yes; clk at y 188.94 between lanes 1 and 2: yes; misplaced: 0 
    pass  scan-flops           22675 scan flops, 0 without scan , 0 with SE not from scan_en 
