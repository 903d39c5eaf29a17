name,figure,value
maardu_ecmp,bench_cycles,2965
maardu_ecmp,bench_lookups_per_cycle,4
maardu_ecmp,bench_max_read_latency,8
maardu_ecmp,bench_max_write_latency,12
maardu_ecmp,bench_small_group_max_write_latency,12
maardu_ecmp,bench_steady_end_ns,1998.58
maardu_ecmp,bench_steady_start_ns,642.575
maardu_ecmp,cell_area_um2,16301.9
maardu_ecmp,core_area_um2,101946
maardu_ecmp,die_area_um2,102132
maardu_ecmp,excepted_endpoints,0
maardu_ecmp,exceptions,1
maardu_ecmp,hold_slack_ns,0.005535
maardu_ecmp,period_ns,0.678
maardu_ecmp,power_mw,274.293
maardu_ecmp,setup_slack_ns,0.030759
maardu_ecmp,synth_cells,78953
maardu_ecmp,timed_endpoints,121711
maardu_ecmp,wire_length_um,1.51002e+06
