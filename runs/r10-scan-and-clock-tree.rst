r10: scan chains, clock tree and the first global route
=======================================================

The flow gained scan stitching, the clock tree with its SRAM branches and a
global route stage (commit 0b359ae). Scan: 22,675 flops in 24 chains of at most
945, ordered in bands of two rows after a first global placement, and a
scan_en tree of 223 leaf and 19 branch buffers. The timing-driven placement
then runs with the chains in place. Placed slack with ideal clocks::

    worst slack -34.9 ps
    total negative slack -726.5 ps

The register tree from the east root had 22,675 sinks, 1,721 buffers and a
latency of 429 to 450 ps (skew 21 ps) at the first try, with BUFx4f among the
tree cells; with BUFx12f and BUFx16f only it was 397 to 413 ps. SRAM branches
came out 0 to 51 ps ahead of the registers' mean (aim 20 and 30 ps). After
the tree and repair, at placement estimates::

    setup worst slack 20.3 ps
    hold worst slack 4.5 ps

The first flow SDC left scan_en free, so that scan paths would get hold
repair. That timed scan_en into every SRAM's chip enable at 678 ps behind a
270 ps input delay, and placement fell to -225 ps on those paths. The kit's
scan flop has an unconditional hold check on SI besides the ones under SE, so
the functional SDC, which holds scan_en at 0, still gives the scan paths their
hold repair. The flow now uses constraints/func.sdc.

Global route then overflowed: 340,089 tracks over capacity on the first
routes and 11,084 after 50 rounds, with 22,145 tracks in the congestion
report of the last route. scripts/congestion_picture.py drew the report over
the floorplan: nearly all of it lay in the strip of about 3 um between the
north block and the notch, and over BG3's east macro next to it. That strip
had placement rows, and cells there drew BG3's and the spine's wires into
it. The north block's keep-out now runs on to the notch; the band solve
counts the wider keep-out, so the band grew to 44.9 um and the die to 265.5
x 378.0 um at 62.1% planned utilization.

Pdngen also ran the M7 straps 9 nm past the die at both ends (the router
warned of supply wires outside the die); the power grid stage clips them.
