# Final timing at the typical or the fast corner, a session a corner as sign-off times them
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
read_db $build_dir/final.odb
switch $corner {
  tt { read_typical_views }
  ff { read_fast_views }
  default { error "no corner $corner" }
}
set_thread_count $thread_count
read_timing_setup
read_spef $build_dir/final.spef

report_slack $build_dir/reports/12_final_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/12_final_${corner}_hold.txt
