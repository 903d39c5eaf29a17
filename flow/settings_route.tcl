# Layout settings of the clock tree and the stages after it

# Clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_sink_cluster_size 32
set cts_sink_cluster_diameter 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_pin clk
set sram_clock_advance_near 40
set sram_clock_advance_far 60

# Clock gates of the input registers tapped by arrival. Tapped 15 ps ahead at the tree,
# they ended 21 to 39 ps ahead of the mean after routing (run r19), past the port
# registers' window of 5% of the period (33.9 ps), since the repairs after the tree
# delay the ungated registers more. So they are tapped to the mean and come out ahead.
set gate_clock_buffer BUFx4f_ASAP7_75t_L
set gate_tap_tolerance 5
set input_register_advance 0

# Hold repair, with the kit's hold delay cells freed from the platform's pattern for it alone
set hold_margin 0
# On the routed design, at FF and then at SS, each in a session of its own. Sign-off asks
# for 5 ps at every corner; the extra picosecond covers the flow's extraction against its own.
set routed_hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
  set options {}
  if {[info exists ::pnr_hold_options]} {
    set options $::pnr_hold_options
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::hold_cells
}

# Timing set-up of the stages after the clock tree
proc read_timing_setup {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  source $::wire_rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::repair_dont_use_cells
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer -clock $::clock_bottom_layer-$::clock_top_layer
  set ::pnr_extract_options {}
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    uplevel #0 source $::env(PNR_HOOKS)
  }
}

# Via resistance per cut in ohms, the kit's values. The platform's RC script leaves them in the
# technology in kilohms for its estimates, which the extractor takes as ohms: the flow's parasitics
# then had vias a thousand times too light and read hold 4.7 ps better than sign-off at FF
# (run r21, the same path in both). They are set for the extraction alone and put back after.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} $::cut_resistance {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::pnr_extract_options
  foreach {layer value} $kept {
    $layer setResistance $value
  }
  write_spef $spef
  read_spef $spef
}

proc report_slack {file} {
  set report [open $file w]
  foreach {text delay} {setup max hold min} {
    foreach line [list \
      "$text worst slack [sta::format_time [sta::worst_slack_cmd $delay] 1] ps" \
      "$text total negative slack [sta::format_time [sta::total_negative_slack_cmd $delay] 1] ps"] {
      puts $line
      puts $report $line
    }
  }
  close $report
}

