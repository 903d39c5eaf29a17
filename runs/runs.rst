Runs
====

One line per run of synthesis or layout that decided something. Slack is the
setup slack at SS with 5% derates, 10% on the SRAM views, 20 ps uncertainty and
ideal clocks; synthesis slack is by ideal clocks and fan-out wires before any
repair. Hold, overflow and DRC need the clock tree and routing, which no run
has reached yet. Area is the standard-cell area; utilization is of the free
area. Each run's record is the file of its name.

=====  =========  =====================  =========  ==========  ========  ========  =====  ===================  ==================
run    stage      change                 WNS (ps)   TNS (ns)    hold      overflow  DRC    area (um2)           cells, flops
=====  =========  =====================  =========  ==========  ========  ========  =====  ===================  ==================
r01    synthesis  first full RTL         -147.5     -13.9       not run   not run   n/a    10,626               65,896, 19,134
r02    synthesis  member index rewrite   -84.6      -5.10       not run   not run   n/a    10,693               66,282, 19,296
r03    placement  first placement        -706.7     -41.6       not run   not run   n/a    12,966 (60.6%)       66,282, 19,296
r04    placement  register copies        -465.0     -49.7       not run   not run   n/a    15,282 (60.3%)       80,055, 22,787
r05    placement  Booth, setup repair    -115.2     -13.0       not run   not run   n/a    15,164 (59.4%)       79,863, 23,023
r06    placement  bank group selects     -57.2      -2.57       not run   not run   n/a    15,502 (59.5%)       81,583, 23,319
r07    placement  compare copy, CRC      -67.1      -3.36       not run   not run   n/a    15,128 (59.6%)       78,883, 22,675
r08    placement  repair price, 24 scan  -40.0      -1.08       not run   not run   n/a    15,152 (59.6%)       78,860, 22,675
r09    synthesis  LANES 3 (2: -69.7)     -76.4      n/a         not run   not run   n/a    n/a                  58,662, 17,117
=====  =========  =====================  =========  ==========  ========  ========  =====  ===================  ==================
