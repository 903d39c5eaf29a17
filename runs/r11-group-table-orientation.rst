r11: group table macros face the lanes
======================================

With the strip closed, global route still ended at 8,341 tracks over
capacity, 7,049 of them horizontal over the north block's first pair column,
the group table::

    north block, column 0, horizontal   7,049 tracks
    spine, column 0, horizontal           738
    south block, column 0, horizontal     353

Over a macro only M5 to M7 are free, and M6 is the one horizontal layer there:
capacity 6 a gcell edge after the flow's 25% adjustment. Each lane reads two
group macros, and with every group macro's pins in the pair's channel, each
of their 139 wires from the lanes in the west band crossed the west macro of
the pair on M6. The west macros of that pair now stand MX, pins towards the
band, and the SRAM clock branch gives pins that face the band a buffer in the
band for each tier. M6 keeps back 5% of its tracks; M5 and M7 20%.

Placement with ideal clocks came out at -70.0 ps and -82.4 ps in two runs of
the new floorplan (the r10 one gave -34.9 ps), and the tree and repair took
both to a positive setup slack at placement estimates (+0.5 and +9.9 ps).

At placement estimates the paths into the bank groups' macros had 97 to 133
ps to spare, while BG3's reads missed by 10 ps, so the SRAM clocks now aim
40 ps (near tier) and 60 ps (far tier) ahead of the registers' mean. They
came out 3 to 83 ps ahead.

Global route after these changes (repair between two routes):

=============================  ==============  ==============  ==============
run                            overflow        setup WNS       hold WNS
=============================  ==============  ==============  ==============
strip closed                   8,341 tracks    -97.7 ps        -19.8 ps
group table faces the band     393 tracks      -36.2 ps        11.2 ps
M6 5%, advance 40 and 60 ps    8 edges of 1    -20.3 ps        8.3 ps
M4 15%                         17 edges of 1   -36.6 ps        8.1 ps
=============================  ==============  ==============  ==============

What is left sits at the group table macros' west edge, where their pins meet
the band through a 1 um ring and the band's cells come right up to it. The
band now keeps 2 um clear beside the north block, which widened the band to
45.8 um and the die to 266.4 x 378.0 um.
