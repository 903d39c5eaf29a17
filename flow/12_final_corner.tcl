# Final timing at one corner a session, as sign-off times them
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
read_db $build_dir/final.odb
switch $corner {
  ss { read_slow_views }
  tt { read_typical_views }
  ff { read_fast_views }
  default { error "no corner $corner" }
}
set_thread_count $thread_count
read_timing_setup $build_dir/9_route_reference.txt
read_spef $build_dir/final.spef

# The slow corner keeps the reports' old names
set name [expr {$corner eq "ss" ? "12_final" : "12_final_$corner"}]
report_slack $build_dir/reports/$name.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${name}_limits.txt
report_clock_skew > $build_dir/reports/${name}_skew.txt
