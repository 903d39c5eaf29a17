# Register clock arrivals of the routed design at one corner
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
read_db $build_dir/9_route.odb
switch $corner {
  ss { read_slow_views }
  tt { read_typical_views }
  ff { read_fast_views }
  default { error "no corner $corner" }
}
set_thread_count $thread_count
read_timing_setup
read_spef $build_dir/9_route.spef

file mkdir $build_dir/arrivals
set arrivals [open $build_dir/arrivals/$corner.txt w]
dict for {scene sinks} [::clock_arrival::sinks clk] {
  dict for {pin time} $sinks {
    puts $arrivals "[get_full_name $pin] [format %.3f $time]"
  }
}
close $arrivals
set latency [open $build_dir/arrivals/${corner}_latency.txt w]
puts $latency "mean_arrival_ps [format %.1f [mean_clock_arrival clk]]"
close $latency
