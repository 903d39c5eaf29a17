# Fill, the final database, netlist and parasitics
source flow/settings.tcl
read_checkpoint 11_setup
read_timing_setup

# Filler of every flavor in use (taps are RVT, cells LVT and SLVT). Decap cells would have
# to go in before detailed routing, since their metal can break spacing to routed wires.
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches
write_checkpoint final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

extract_routed $build_dir/final.spef
report_slack $build_dir/reports/12_final.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/12_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/12_final_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/12_final_limits.txt
report_clock_skew > $build_dir/reports/12_final_skew.txt
