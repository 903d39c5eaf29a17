# Global route, timing repair on its wires, and the congestion report
source flow/settings.tcl
read_checkpoint 7_cts
read_timing_setup

# Capacity kept back on each layer. Over the macros only M5 to M7 are free, and M6 is the
# one horizontal layer there, so it keeps back almost nothing.
set routing_adjustments {M2 0.45 M3 0.3 M4 0.15 M5 0.2 M6 0.05 M7 0.2}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/8_grt_congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack $build_dir/reports/8_grt_first.txt

# Repair on the routed estimates, then route again over the moved cells
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/reports/8_grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_slack $build_dir/reports/8_grt.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/8_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/8_grt_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_grt_limits.txt
check_antennas -report_file $build_dir/reports/8_grt_antennas.txt

# Detailed routing starts only from a global route without overflow; one with overflow is
# kept under another name for a look
set congestion [open $build_dir/reports/8_grt_congestion.rpt]
set overflowing [regexp -all {violation type} [read $congestion]]
close $congestion
if {$overflowing > 0} {
  write_checkpoint 8_grt_overflow
  error "global route leaves $overflowing gcell edges over capacity"
}
write_guides $build_dir/8_grt.guide
write_checkpoint 8_grt
