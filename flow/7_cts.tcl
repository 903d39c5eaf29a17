# Clock tree: the register tree from the east root, SRAM clocks from the channel mouths and islands
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 6_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $func_sdc
source $wire_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# SRAM clock pins leave the clock net while the register tree is built, since the tree
# builder would otherwise hang them on a macro branch of its own, far ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    $pin disconnect
    lappend sram_pins $pin
  }
}

# Clock gates in the tree's flavor. Left LVT under the SLVT buffers, the gated subtrees came
# out uneven and result registers up to 45 ps behind the mean (runs r25b and r25c).
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Register tree
set cts_options {}
if {[info exists ::pnr_cts_options]} {
  set cts_options $::pnr_cts_options
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter \
  {*}$cts_options

# From here on the clock is propagated and the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    set arrival [clock_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Taps: outputs of the tree's buffers in the clock's own phase, found by walking from the
# port through buffers and inverters. Clock gate outputs are left out.
set taps {}
set frontier [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set phase [expr {[string match INV* $master] ? !$inverted : $inverted}]
      if {!$phase} {
        lappend taps $output
      }
      lappend next [list [$output getNet] $phase]
    }
  }
  set frontier $next
}
puts "clock tree: [llength $taps] taps in phase"

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc tap_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc nearest_tap {x y} {
  set best ""
  set best_distance 1e9
  foreach tap $::taps {
    lassign [pin_center $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Port registers at the mean. The header's registers sit behind one clock gate in each lane,
# the result registers behind another. Each of these gates takes its clock through a buffer
# of its own, from the tap that brings its registers the input advance ahead of the ungated
# registers' mean: the header gates came late from the tree builder, and with the SLVT tree
# the result gates 30 ps late (run r25b). Only these gates move: taps added to the upper nets
# for every gate slowed the whole tree and spread it wider (trial on run r15).
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}
proc takes_port {register} {
  set net [[$register findITerm D] getNet]
  foreach hop {0 1} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc drives_port {register} {
  foreach pin {QN Q} {
    set iterm [$register findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [clock_arrival [tap_name $iterm]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set gates {}
set gated_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    set port_registers 0
    foreach iterm $registers {
      dict set gated_registers [[$iterm getInst] getName] 1
      incr port_registers [expr {[takes_port [$iterm getInst]] || [drives_port [$iterm getInst]]}]
    }
    lappend gates [list $inst $registers [expr {2 * $port_registers > [llength $registers]}]]
  }
}
set ungated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $gated_registers [$inst getName]]} {
    lappend ungated [$inst findITerm CLK]
  }
}
set gate_report [open $build_dir/reports/7_cts_gate_taps.txt w]
set gate_buffer_master [[ord::get_db] findMaster $gate_clock_buffer]
set gate_index 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set ungated_mean [mean_arrival $ungated]
  set largest_gap 0.0
  foreach gate $gates {
    lassign $gate inst registers input_domain
    if {$input_domain} {
      set gap [expr {[mean_arrival $registers] - $ungated_mean + $input_register_advance}]
      set largest_gap [expr {max($largest_gap, abs($gap))}]
    }
  }
  puts $gate_report [format "round %d: ungated register mean %.1f ps at SS, placement parasitics; largest gap %.1f ps" \
    $round $ungated_mean $largest_gap]
  foreach gate $gates {
    lassign $gate inst registers input_domain
    set clock_pin [$inst findITerm CLK]
    if {!$input_domain} {
      continue
    }
    set target [expr {$ungated_mean - $input_register_advance}]
    set gate_arrival [clock_arrival [tap_name $clock_pin]]
    set register_mean [mean_arrival $registers]
    if {$gate_arrival eq "" || $register_mean eq "" || abs($register_mean - $target) <= $gate_tap_tolerance} {
      continue
    }

    # A buffer of its own beside the gate, first on the nearest tap to measure its delay
    set driver [[$clock_pin getNet] getName]
    if {![string match clock_gate_tap_* $driver]} {
      lassign [pin_center $clock_pin] x y
      set buffer [odb::dbInst_create $block $gate_buffer_master clock_gate_tap_$gate_index]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_gate_tap_${gate_index}_net]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect [[nearest_tap $x $y] getNet]
      incr gate_index
      estimate_parasitics -placement
    }
    set buffer_input [lindex [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] findITerm A] : [continue]}}] 0]
    set tap_arrival [clock_arrival [tap_name [lindex [lmap iterm [[$buffer_input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]]
    set own_delay [expr {[mean_arrival $registers] - $tap_arrival}]
    set wanted [expr {$target - $own_delay}]
    lassign [pin_center $clock_pin] x y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      set arrival [clock_arrival [tap_name $tap]]
      if {$arrival eq "" || $arrival > $wanted + $gate_tap_tolerance} {
        continue
      }
      lassign [pin_center $tap] tap_x tap_y
      set cost [expr {abs($wanted - $arrival) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y))}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts $gate_report "[$inst getName]: no tap early enough for [format %.1f $wanted] ps"
      continue
    }
    $buffer_input disconnect
    $buffer_input connect [$best getNet]
    puts $gate_report [format "%-50s %4d registers%s: at %.1f ps for %.1f, tap %s" [$inst getName] [llength $registers] \
      [expr {$input_domain ? " (ports)" : ""}] $register_mean $target [tap_name $best]]
  }
}
estimate_parasitics -placement
set ungated_mean [mean_arrival $ungated]
puts $gate_report [format "after the taps: ungated register mean %.1f ps" $ungated_mean]
foreach gate $gates {
  lassign $gate inst registers input_domain
  puts $gate_report [format "%-50s %4d registers%s: %+.1f ps from the ungated mean" [$inst getName] [llength $registers] \
    [expr {$input_domain ? " (ports)" : ""}] [expr {[mean_arrival $registers] - $ungated_mean}]]
}
close $gate_report
puts "clock gates: $gate_index gates of input registers tapped by arrival"

# Port registers that the tree left far from the mean move to another leaf of their own
# gate's subtree, or of the ungated tree. A result register alone on a leaf ended 45 ps
# behind the mean (run r25c), past the port registers' window.
proc taps_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend found $output {*}[taps_below [$output getNet]]
    }
  }
  return $found
}
set moved 0
set port_report [open $build_dir/reports/7_cts_port_registers.txt w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || !([takes_port $inst] || [drives_port $inst])} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [clock_arrival [tap_name $clock_pin]]
  if {$arrival eq "" || abs($arrival - $ungated_mean) <= $port_register_window} {
    continue
  }
  # The root of its subtree: the gate above it, else the clock port's net
  set net [$clock_pin getNet]
  set root ""
  while {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root [[$block findBTerm clk] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set root $net
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  lassign [pin_center $clock_pin] x y
  set best ""
  set best_cost 1e9
  foreach tap [taps_below $root] {
    set tap_arrival [clock_arrival [tap_name $tap]]
    if {$tap_arrival eq ""} {
      continue
    }
    lassign [pin_center $tap] tap_x tap_y
    # A leaf's registers sit about 5 ps after its buffer's output
    set cost [expr {abs($tap_arrival + 5.0 - $ungated_mean) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best ne "" && [$best getNet] ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect [$best getNet]
    incr moved
    puts $port_report [format "%-60s %+.1f ps from the mean, moved to %s" [$inst getName] [expr {$arrival - $ungated_mean}] \
      [tap_name $best]]
  }
}
close $port_report
puts "port registers: $moved moved to a leaf nearer the mean arrival"

# Channels: the mouth on the spine and the island at the tier boundary
set channels {}
set row_height 0.27
foreach {side count mouth_y} [list south [llength $column_left] [expr {$spine_bottom + 1.5 * $row_height}] \
                                  north [expr {[llength $islands] - [llength $column_left]}] [expr {$spine_top - 1.5 * $row_height}]] {
  for {set column 0} {$column < $count} {incr column} {
    set channel_x [expr {[lindex $column_left $column] + $macro_width + $channel_width / 2}]
    lappend channels [list $channel_x $mouth_y $side]
  }
}

# The islands' reserved places are freed for their clock buffers
set island_buffer_left {}
foreach island $islands {
  lassign $island left bottom right top
  set found ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == round($bottom * $dbu) && [$box xMin] >= round($left * $dbu) && [$box xMax] <= round($right * $dbu)} {
      set found [$box xMin]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
  if {$found eq ""} {
    error "island at ($left, $bottom) has no place kept for its clock buffer"
  }
  lappend island_buffer_left $found
}

# Each SRAM clock pin goes to its channel's mouth or island, whichever is nearer
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set branches {}
for {set index 0} {$index < [llength $channels]} {incr index} {
  lassign [lindex $channels $index] channel_x mouth_y side
  lassign [lindex $islands $index] left bottom right top
  set island_x [expr {($left + $right) / 2}]
  set island_y [expr {($bottom + $top) / 2}]
  set near {}
  set far {}
  foreach pin $sram_pins {
    lassign [pin_center $pin] x y
    if {abs($x - $channel_x) > $channel_width || ($side eq "south") != ($y < $spine_bottom)} {
      continue
    }
    if {abs($y - $mouth_y) <= abs($y - $island_y)} {
      lappend near $pin
    } else {
      lappend far $pin
    }
  }

  foreach kind {near far} {
    set loads [set $kind]
    if {[llength $loads] == 0} {
      continue
    }
    set offset [expr {$kind eq "near" ? -1.0 : 1.0}]
    set driver [odb::dbInst_create $block $sram_buffer_master sram_clock_${kind}_$index]
    $driver setLocation [expr {round(($channel_x + $offset) * $dbu)}] [expr {round($mouth_y * $dbu)}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_${kind}_${index}_net]
    [$driver findITerm Y] connect $net
    if {$kind eq "far"} {
      set island_buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_island_$index]
      # It takes its row's orientation and stays put: placed as R0 on a flipped row of the
      # north islands, legalization moved it into the band or the next island (run r21).
      set island_y [expr {round($bottom * $dbu)}]
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $island_y} {
          $island_buffer setOrient [$row getOrient]
          break
        }
      }
      $island_buffer setLocation [lindex $island_buffer_left $index] $island_y
      $island_buffer setPlacementStatus FIRM
      [$island_buffer findITerm A] connect $net
      set net [odb::dbNet_create $block sram_clock_island_${index}_net]
      [$island_buffer findITerm Y] connect $net
    }
    foreach pin $loads {
      $pin connect $net
    }
    lappend branches [list $kind $index [$driver findITerm A] $loads $channel_x $mouth_y]
  }
}
# Pins that face the west band rather than a channel get a buffer in the band beside each
# of them. One buffer for each tier, at the middle of its pins, left the four pins of a tier
# 83 ps apart (run r25c).
set band_index 0
foreach pin $sram_pins {
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [pin_center $pin] x y
  if {$x > $band + $channel_width} {
    error "SRAM clock pin of [[$pin getInst] getName] at ($x, $y) faces neither a channel nor the band"
  }
  set tier_boundary [expr {$y < $spine_bottom ? [lindex $south_tier_bottom 1] : [lindex $north_tier_bottom 1]}]
  if {$y < $spine_bottom} {
    set kind [expr {$y >= $tier_boundary ? "near" : "far"}]
  } else {
    set kind [expr {$y < $tier_boundary ? "near" : "far"}]
  }
  set x [expr {$band - 2.0}]
  set driver [odb::dbInst_create $block $sram_buffer_master sram_clock_band_$band_index]
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_band_${band_index}_net]
  [$driver findITerm Y] connect $net
  $pin connect $net
  lappend branches [list $kind band$band_index [$driver findITerm A] [list $pin] $x $y]
  incr band_index
}

# Each branch taps the tree where its SRAMs then see the mean register arrival less the
# advance of their tier. A first tap near the mouth measures the branch's own delay.
foreach branch $branches {
  lassign $branch kind index input load x y
  $input connect [[nearest_tap $x $y] getNet]
}
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
puts [format "mean register clock arrival %.1f ps" $register_arrival]

set report [open $build_dir/reports/7_cts_sram_clocks.txt w]
puts $report [format "mean register clock arrival %.1f ps at SS, placement parasitics" $register_arrival]

# Rounds: each branch's pins are timed where they stand, and a branch that misses its target
# by more than the tolerance moves to the tap that makes up the miss. Picked in one step from
# the delay measured on a first tap, the SRAM clocks missed by up to 60 ps, since the wire
# from the new tap was not counted (runs r25c, x17 and x20).
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set register_arrival [mean_register_arrival]
  set moved 0
  foreach branch $branches {
    lassign $branch kind index input loads x y
    set target [expr {$register_arrival - [set ::sram_clock_advance_$kind]}]
    set miss [expr {[mean_arrival $loads] - $target}]
    if {$round > 1 && abs($miss) <= $sram_tap_tolerance} {
      continue
    }
    set driver [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set wanted [expr {[clock_arrival [tap_name $driver]] - $miss}]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      set arrival [clock_arrival [tap_name $tap]]
      if {$arrival eq "" || abs($arrival - $wanted) > $sram_tap_window} {
        continue
      }
      lassign [pin_center $tap] tap_x tap_y
      set cost [expr {abs($wanted - $arrival) + 0.2 * (abs($tap_x - $x) + abs($tap_y - $y))}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best eq "" || [$best getNet] eq [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect [$best getNet]
    incr moved
  }
  puts $report [format "round %d: register mean %.1f ps, %d branches moved" $round $register_arrival $moved]
}
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
foreach branch $branches {
  lassign $branch kind index input loads x y
  set driver [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  puts $report [format "channel %s %s: pins %+.1f ps from the register mean, tap %s" $index $kind \
    [expr {[mean_arrival $loads] - $register_arrival}] [tap_name $driver]]
}

# The branches are wired by hand, so repairs keep them as they are
foreach inst [$block getInsts] {
  if {[regexp {^(sram_clock_|clock_gate_tap_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement

source flow/scan_reorder.tcl
detailed_placement

# Setup repair on the built tree. Hold waits for the routed wires: repaired here on
# placement estimates, it took 12,416 buffers of which the global route then judged many
# needless and asked for 9,138 more elsewhere (run r15).
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
report_checks -path_delay min -format summary -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  > $build_dir/reports/7_cts_hold_endpoints.txt
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
puts $report [format "after repair: mean register clock arrival %.1f ps" $register_arrival]
foreach pin $sram_pins {
  set arrival [clock_arrival [tap_name $pin]]
  puts $report [format "%-60s %7.1f ps  %+6.1f ps from the registers' mean" \
    [[$pin getInst] getName] $arrival [expr {$arrival - $register_arrival}]]
}
close $report
set summary [open $build_dir/reports/7_cts.txt w]
foreach line [list \
  "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps" \
  "setup total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps" \
  "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps" \
  "hold total negative slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"] {
  puts $line
  puts $summary $line
}
close $summary
report_clock_skew > $build_dir/reports/7_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_cts_limits.txt

write_checkpoint 7_cts
