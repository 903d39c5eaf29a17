# Place-and-route tool settings, sourced by the placement stage through PNR_HOOKS.
# Cell area counts for little here (the free area is sized for 62% utilization), so a
# per cent of the period is priced at 20% of area instead of the default 1.2%, and the
# setup repair runs more rounds. r08 took the placed slack from -67 ps to -26 ps this way.
set_opt_config -area_per_period 20
set_effort high

# Clock tree: skew bounded, so that the port registers stay near the mean arrival that
# the port budgets count from (sign-off allows 5% of the period on ASAP7).
set ::pnr_cts_options {-max_skew 25}

# Hold repair pads only the ends that miss the margin. By default it also pads ends that
# meet hold narrowly: at the fast corner on the routed layout of run r16 that took 7,092
# buffers for 264 failing ends, against 470 with this option and a 2 ps margin.
set ::pnr_hold_options {-hold_missed_only}
