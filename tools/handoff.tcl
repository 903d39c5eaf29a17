# Hand-off views from the final database, one corner a session
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_sdc $::env(HANDOFF_SDC)
if {$mode ni {func shift}} {
  puts stderr "handoff: no mode $mode"
  exit 1
}
# The functional session names its files by corner alone, the shift session adds its mode.
set label [expr {$mode eq "func" ? $corner : "shift_$corner"}]

foreach path [list $build_dir/final.odb $build_dir/final.spef $handoff_sdc] {
  if {![file readable $path]} {
    puts stderr "handoff: cannot read $path"
    exit 1
  }
}
file mkdir $handoff_dir
read_db $build_dir/final.odb
set_thread_count 4

# Physical views at the functional SS session only. The netlist with supply pins keeps
# every instance of the GDS, taps and fillers too, so that an LVS of the GDS finds them.
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.raw.lef
  write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
}

# Cell views of the corner, the layout stages' own lists; the SRAM macros have one typical
# view at every corner
switch $corner {
  ss { read_slow_views }
  tt { read_typical_views }
  ff { read_fast_views }
  default {
    puts stderr "handoff: no corner $corner"
    exit 1
  }
}

# Parasitics go in ahead of the SDC, whose port budgets take the clock arrivals.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]

# Clock arrival at every sink, for the reference register that is nearest the mean at every corner
set arrivals [open $handoff_dir/clock_arrivals_$label.txt w]
dict for {scene sinks} [::clock_arrival::sinks clk] {
  dict for {pin time} $sinks {
    puts $arrivals "[get_full_name $pin] [format %.3f $time]"
  }
}
close $arrivals

# Clock arrival at the registers
set latency [open $handoff_dir/clock_latency_$label.txt w]
puts $latency "corner $corner"
puts $latency "mode $mode"
puts $latency "mean_arrival_ps [format %.1f [mean_clock_arrival clk]]"
set outside [at_mean_arrival clk]
set reference [lsearch -exact $outside -reference_pin]
if {$reference >= 0} {
  puts $latency "reference_pin [get_full_name [lindex $outside $reference+1]]"
}

# Port registers: the first register behind each input and the last ahead of each output
set port_registers {}
set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]
set starts [get_fanin -to [all_outputs] -startpoints_only -only_cells]
foreach cell [concat $ends $starts] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set port_registers $name 1
  }
}

set port_latencies {}
dict for {scene sinks} [::clock_arrival::sinks clk] {
  dict for {pin time} $sinks {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_latencies $time
    }
  }
}
if {[llength $port_latencies] == 0} {
  puts stderr "handoff: no port register found among the clock tree's sinks"
  exit 1
}
set port_latencies [lsort -real $port_latencies]
puts $latency "port_registers [llength $port_latencies]"
puts $latency "port_register_min_ps [format %.1f [lindex $port_latencies 0]]"
puts $latency "port_register_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies]}]]"
puts $latency "port_register_max_ps [format %.1f [lindex $port_latencies end]]"
close $latency

write_timing_model -library_name ${design}_$label -cell_name $design $handoff_dir/${design}_$label.raw.lib
