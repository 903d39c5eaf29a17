# Flat synthesis at the slow corner: gatesyn tools/synth.tcl TOP OUTPUT_DIR RTL_FILES..

lassign $argv top output_dir
set rtl_files [lrange $argv 2 end]
file mkdir $output_dir

# Four threads, because synthesis often runs beside a layout stage on the same machine
set_thread_count 4

# Standard cells at SS, LVT first for the time unit
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# RVT buffers only model the port drivers of the constraints
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SRAM macros, typical view only
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# Scan insertion swaps every flop for SDFH, which has only QN, so the Q-only DFFHQx4 is barred.
# The rest follows the platform's own list, which placement repair uses too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# SLVT counts as 5% larger than its LVT twin, to keep it on the paths that need it.
set_layout_estimate -figures {leak_price 0.05}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Registers stay as written, each storing its own polarity, so the RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_design_rules -same_polarity -keep_macros

# A top parameter may be set from the environment, for the one-off runs at other lane counts
set parameters {}
if {[info exists ::env(SYNTH_LANES)]} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# An always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $output_dir/stages

# Reports
report_results > $output_dir/results.rpt
report_checks -group_path_count 20 > $output_dir/paths.rpt
report_estimate -path_count 4 > $output_dir/estimate.rpt
report_cell_usage -flat > $output_dir/cell_usage.rpt

set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    dict incr count $type
    dict set area $type [get_property $cell area]
}
set totals [dict create cells 0 macros 0 flops 0 clock_gates 0 lvt 0 slvt 0 cell_area 0.0 macro_area 0.0]
dict for {type number} $count {
    set type_area [expr {$number * [dict get $area $type]}]
    if {[string match fakeram* $type]} {
        dict incr totals macros $number
        dict set totals macro_area [expr {[dict get $totals macro_area] + $type_area}]
        continue
    }
    dict incr totals cells $number
    dict set totals cell_area [expr {[dict get $totals cell_area] + $type_area}]
    if {[string match DFF* $type]} { dict incr totals flops $number }
    if {[string match ICG* $type]} { dict incr totals clock_gates $number }
    if {[string match *_SL $type]} { dict incr totals slvt $number } else { dict incr totals lvt $number }
}

set report [open $output_dir/cells.rpt w]
puts $report "top                 $top"
puts $report "standard cells      [dict get $totals cells]"
puts $report "flops               [dict get $totals flops]"
puts $report "clock gates         [dict get $totals clock_gates]"
puts $report "macros              [dict get $totals macros]"
puts $report [format "cell area um2       %.1f" [dict get $totals cell_area]]
puts $report [format "macro area um2      %.1f" [dict get $totals macro_area]]
puts $report [format "SLVT share %%        %.1f" [expr {100.0 * [dict get $totals slvt] / max(1, [dict get $totals cells])}]]
puts $report [format "worst slack ps      %.1f" [worst_slack -max]]
puts $report ""
puts $report [format "%-28s %8s %12s" type count area_um2]
foreach {type number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
    puts $report [format "%-28s %8d %12.2f" $type $number [expr {$number * [dict get $area $type]}]]
}
close $report

write_netlist $output_dir/$top.v
