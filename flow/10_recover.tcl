# Area recovery at SS on the routed design, after the last setup repair
source flow/settings.tcl
source flow/eco_route.tcl
source flow/downsize.tcl
read_checkpoint 10_setup
read_timing_setup $build_dir/9_route_reference.txt

read_spef $build_dir/10_setup.spef
report_slack $build_dir/reports/10_recover_before.txt

# Setup slack at SS kept in hand, and the least hold slack at SS of a cell that may shrink.
# Kept at 25 ps, the new routing took SS setup to 10.1 ps once extracted (trial x31).
# The hold repairs at FF and TT that follow time their own corner alone. Shrunk without a hold
# floor, paths into the SRAMs were left at 25 ps, and the delay cells that FF then put on them
# took SS setup to -14.4 ps (trial x28). Run after the hold repairs instead, the new routing of
# 10,684 cells moved clock wires and cost FF hold up to 7.7 ps (trial x29).
set recover_setup_margin 40
set downsize_hold_floor 40
repair_routed [list downsize_cells $recover_setup_margin]
report_slack $build_dir/reports/10_recover_after.txt
detailed_route -output_drc $build_dir/reports/10_recover_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint 10_recover
