# Layout settings of the clock tree and the stages after it

# Clock tree
set clock_wire_layer M5
# SLVT buffers: the tree is 10 to 12 levels deep, and LVT put the registers 419 ps after
# the port at SS (run r24), against 355 ps with SLVT (run r25a). About 1,300 cells, well
# inside the SLVT share.
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_sink_cluster_size 32
set cts_sink_cluster_diameter 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_pin clk
set sram_clock_advance_near 40
set sram_clock_advance_far 60
set sram_tap_window 30
set sram_tap_tolerance 8
set clock_gate_cell ICGx1_ASAP7_75t_SL

# Clock gates of the input registers tapped by arrival. Tapped 15 ps ahead at the tree,
# they ended 21 to 39 ps ahead of the mean after routing (run r19), past the port
# registers' window of 5% of the period (33.9 ps), since the repairs after the tree
# delay the ungated registers more. So they are tapped to the mean and come out ahead.
set gate_clock_buffer BUFx4f_ASAP7_75t_L
set gate_tap_tolerance 5
set input_register_advance 0
set port_register_window 15

# Hold repair, with the kit's hold delay cells freed from the platform's pattern for it alone
set hold_margin 0
# On the routed design, at SS, FF and TT in turn, each in a session of its own. Sign-off asks
# for 5 ps at every corner, and the later stages took up to 2 ps off the margin (run r24).
set routed_hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
  set options {}
  if {[info exists ::pnr_hold_options]} {
    set options $::pnr_hold_options
  }
  # Shift mode times scan_en with the early edge that func.sdc gives it, 0 ps from the mean
  # arrival, so with its case analysis lifted the same repair covers the enable tree and the
  # scan paths. Left held, an SE pin next to the enable tree's first leaf missed hold in
  # shift by 37 ps at SS (run r21).
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::hold_cells
  grow_hold_buffers $margin
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::hold_cells
  set_case_analysis 0 [get_ports scan_en]
}

# A hold buffer in front of an end that still misses takes the next larger delay cell before
# any new cell goes in. New cells made chains of two to four buffers on 4,077 of r25's 11,053,
# where one larger cell gives the same delay in fewer sites (HB1 to HB4 take 4 to 7 sites for
# about 12 to 32 ps at FF).
proc grow_hold_buffers {margin} {
  set block [ord::get_db_block]
  set grown 0
  for {set round 0} {$round < 3} {incr round} {
    set changes {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $::hold_cells $master]
      if {$index < 0 || $index == [llength $::hold_cells] - 1} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/Y] slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
        lappend changes [$inst getName] [lindex $::hold_cells [expr {$index + 1}]]
      }
    }
    foreach {name master} $changes {
      replace_cell $name $master
    }
    incr grown [expr {[llength $changes] / 2}]
    if {[llength $changes] == 0} {
      break
    }
  }
  puts "hold: $grown steps of hold buffers to a larger delay cell"
}

# Timing set-up of the stages after the clock tree. On the routed stages the port budgets
# count from the register that sign-off takes, the one nearest the mean arrival at every
# corner. Left to the SDC, a session that loads one corner picks the register nearest that
# corner's mean, which at FF read input hold 6.6 ps better than sign-off (run r25a).
proc read_timing_setup {{reference_file ""}} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  if {$reference_file ne ""} {
    set pin ""
    foreach line [split [read [set channel [open $reference_file]]] "\n"] {
      if {[lindex $line 0] eq "reference_pin"} {
        set pin [lindex $line 1]
      }
    }
    close $channel
    if {$pin eq ""} {
      error "no reference_pin in $reference_file"
    }
    set budgets $::build_dir/port_budgets_[pid].sdc
    set channel [open $budgets w]
    puts $channel "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
    foreach part {header result config test} {
      puts $channel "source [file dirname $::func_sdc]/$part.sdc"
    }
    close $channel
    read_sdc $budgets
    file delete $budgets
  }
  set_propagated_clock [all_clocks]
  source $::wire_rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::repair_dont_use_cells
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer -clock $::clock_bottom_layer-$::clock_top_layer
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    uplevel #0 source $::env(PNR_HOOKS)
  }
}

# Parasitics of the routed design come from the open extractor, with the kit's rules and these
# via resistances in ohms per cut (flow/extract.tcl). The router's own extractor read about 10%
# less capacitance on the clock nets, and hold 4.7 ps better than sign-off at FF on run r21.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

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

