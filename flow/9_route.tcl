# Detailed route on the global route's guides
source flow/settings.tcl
read_checkpoint 8_grt
read_timing_setup
read_guides $build_dir/8_grt.guide

detailed_route -output_drc $build_dir/reports/9_route_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
check_antennas -report_file $build_dir/reports/9_route_antennas.txt

write_checkpoint 9_route
