# Global route, timing repair on its wires, and the congestion report
source flow/settings.tcl
read_checkpoint 7_cts
read_timing_setup

# Capacity kept back on each layer. Over the macros only M5 to M7 are free, and M6 is the
# one horizontal layer there, so it keeps back nothing. The last overflow sat where the band
# meets the macro columns, at the gaps between stacked macros, on M2 and M4: read muxes
# that legalization had put into the band drew the macros' read data through those gaps.
# There M2 0.4 and M4 0.15 left 40 edges over; M2 0.3 and M4 0.1 left 19 (trial on run r14).
set routing_adjustments {M2 0.3 M3 0.3 M4 0.1 M5 0.2 M6 0.0 M7 0.2}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/8_grt_congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack $build_dir/reports/8_grt_first.txt

# Repair on the routed estimates, then route again over the moved cells
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
repair_hold $hold_margin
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

# Detailed routing starts only from a global route whose overflow the detailed router can
# take up: scattered gcell edges a few tracks over. In the routes of runs r11 to r19 the
# global router's last rounds left 8 to 82 such edges, at most 4 tracks over, and the
# detailed router cleared every one of them. The cause is read in r16's record: read
# multiplexers legalized into the band draw SRAM read data through the gaps between
# stacked macros. Lower adjustments, closed gaps, more rounds and larger channel islands
# left 15 to 26 edges. Anything more is kept under another name for a look.
set overflow_edges_allowed 100
set overflow_tracks_allowed 4
set congestion [open $build_dir/reports/8_grt_congestion.rpt]
set report [read $congestion]
close $congestion
set overflowing [regexp -all {violation type} $report]
set worst 0
foreach {all amount} [regexp -all -inline {congestion:(\d+)} $report] {
  set worst [expr {max($worst, $amount)}]
}
puts "global route: $overflowing gcell edges over capacity, by at most $worst tracks"
if {$overflowing > $overflow_edges_allowed || $worst > $overflow_tracks_allowed} {
  write_checkpoint 8_grt_overflow
  error "global route leaves $overflowing gcell edges over capacity"
}
write_guides $build_dir/8_grt.guide
write_checkpoint 8_grt
