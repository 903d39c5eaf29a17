# The hand-off shift SDC alone in the open timer

set corner $::env(SHIFT_CORNER)
set views $::env(HANDOFF_DIR)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count 4

# Kit views of the corner, the newest file of each group
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort -decreasing [glob $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_2*.lib]
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

read_verilog $views/maardu_ecmp.v
link_design maardu_ecmp
read_spef $views/maardu_ecmp_[string tolower $corner].spef
read_sdc $::env(SHIFT_SDC)

with_output_to_variable findings { check_setup -no_clock -unconstrained_endpoints }
set sinks [llength [all_registers -clock_pins]]
set from_scan_in [llength [find_timing_paths -from [get_ports scan_in*] -group_path_count 100 -endpoint_path_count 1]]
set to_scan_out [llength [find_timing_paths -to [get_ports scan_out*] -group_path_count 100 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts -nonewline $findings
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3
puts [format "shift_sdc_timing: %s, %d clock sinks, %d paths from scan_in, %d to scan_out, worst setup %.1f ps, worst hold %.1f ps, %d hold misses" \
  $corner $sinks $from_scan_in $to_scan_out [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $hold_misses]

if {[string trim $findings] ne "" || $sinks == 0 || $from_scan_in == 0 || $to_scan_out == 0} {
  puts "shift_sdc_timing: FAIL"
  exit 1
}
puts "shift_sdc_timing: pass"
