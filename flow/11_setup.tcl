# Setup repair at the slow corner on the routed design, after the hold repair, which slows
# some paths that had setup to spare at global route
source flow/settings.tcl
source flow/eco_route.tcl
read_checkpoint 10_hold
read_timing_setup

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::pnr_extract_options
write_spef $build_dir/11_setup_before.spef
read_spef $build_dir/11_setup_before.spef
report_slack $build_dir/reports/11_setup_before.txt

set setup_repair_margin 5
repair_routed [list repair_timing -setup -setup_margin $setup_repair_margin]
detailed_route -output_drc $build_dir/reports/11_setup_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint 11_setup
