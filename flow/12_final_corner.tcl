# Final timing at one corner a session, on the final DEF and its parasitics, in OpenROAD's
# own timer as sign-off times them. The port budgets come from the SDC as written, so the
# session picks the register nearest this corner's mean arrival, as sign-off does. The
# router's timer counts an output's budget from the reference register's arrival on the
# opposite edge of the check, with reconvergence credit, and so read output paths about
# 37 ps worse at SS than sign-off on trial x26; inputs agreed within 0.1 ps.
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def
switch $corner {
  ss { read_slow_views }
  tt { read_typical_views }
  ff { read_fast_views }
  default { error "no corner $corner" }
}
set_thread_count $thread_count

# Parasitics go in ahead of the SDC, whose reference register is chosen from the arrivals
# on the extracted wires
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The slow corner keeps the reports' old names
set name [expr {$corner eq "ss" ? "12_final" : "12_final_$corner"}]
report_slack $build_dir/reports/$name.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${name}_limits.txt
report_clock_skew > $build_dir/reports/${name}_skew.txt
