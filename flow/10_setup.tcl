# Slew, setup and hold repair at the slow corner on the routed design
source flow/settings.tcl
source flow/eco_route.tcl
read_checkpoint 9_route
read_timing_setup $build_dir/9_route_reference.txt

read_spef $build_dir/9_route.spef
report_slack $build_dir/reports/10_setup_before.txt

# The scan enable tree stays as built below its trunks, so repair never strings buffers
# along it. Its root's net is buffered here on the extracted wires and then held.
set setup_repair_margin 5
repair_routed "repair_design -slew_margin 25
  hold_scan_enable_tree
  repair_timing -setup -setup_margin $setup_repair_margin
  repair_hold $routed_hold_margin"
detailed_route -output_drc $build_dir/reports/10_setup_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint 10_setup
