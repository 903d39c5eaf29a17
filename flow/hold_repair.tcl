# Hold repair at one corner on the routed design, with extracted parasitics, in a session that
# loads that corner's views alone, as sign-off times each corner on its own
source flow/settings.tcl
source flow/eco_route.tcl
read_db $build_dir/$hold_input.odb
switch $hold_corner {
  ff { read_fast_views }
  tt { read_typical_views }
}
set_thread_count $thread_count
read_timing_setup $build_dir/9_route_reference.txt

read_spef $build_dir/$hold_input.spef
report_slack $build_dir/reports/${hold_stage}_before.txt

repair_routed [list repair_hold $routed_hold_margin]
detailed_route -output_drc $build_dir/reports/${hold_stage}_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint $hold_stage
