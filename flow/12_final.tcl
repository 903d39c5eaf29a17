# Fill, the final database, netlist and parasitics
source flow/settings.tcl
read_checkpoint 9_route
read_timing_setup

set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches
write_checkpoint final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_slack $build_dir/reports/10_final.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/10_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/10_final_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/10_final_limits.txt
report_clock_skew > $build_dir/reports/10_final_skew.txt
