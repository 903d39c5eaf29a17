# Hold repair at the fast corner on the routed design, timed with extracted parasitics. This
# session loads the fast views alone, as sign-off times each corner on its own.
source flow/settings.tcl
source flow/eco_route.tcl
read_db $build_dir/9_route.odb
read_fast_views
set_thread_count $thread_count
read_timing_setup

extract_routed $build_dir/10_hold_before.spef
report_slack $build_dir/reports/10_hold_before.txt

repair_routed [list repair_hold $routed_hold_margin]
detailed_route -output_drc $build_dir/reports/10_hold_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint 10_hold
