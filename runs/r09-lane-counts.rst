r09: synthesis and testbench at two and three lanes
===================================================

The design was synthesized once at ``LANES`` = 2 and 3 (``make synth-lanes2``
and ``make synth-lanes3``) with the same script and constraints as r08, and the
testbench's random run passed at both sizes (``make lanes``).

========  ========  ========  =======  =====================  ================
LANES     cells     flops     macros   ideal-clock slack      layout estimate
========  ========  ========  =======  =====================  ================
2         38,848    11,561    20       -69.7 ps               met, 0 ps spare
3         58,662    17,117    30       -76.4 ps               met, 2 ps spare
4 (r08)   78,860    22,675    40       -90.1 ps               met
========  ========  ========  =======  =====================  ================

The rotation modulo ``LANES`` elaborates and simulates at three lanes, where
the pairing of the original plan would have addressed a bank group that does
not exist (DR-12). Neither size was placed.
