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
      $island_buffer setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
      $island_buffer setPlacementStatus PLACED
      [$island_buffer findITerm A] connect $net
      set net [odb::dbNet_create $block sram_clock_island_${index}_net]
      [$island_buffer findITerm Y] connect $net
    }
    foreach pin $loads {
      $pin connect $net
    }
    lappend branches [list $kind $index [$driver findITerm A] [lindex $loads 0] $channel_x $mouth_y]
  }
}
# Pins that face the west band rather than a channel get a buffer in the band beside
# them, one for each tier
set band_pins(near) {}
set band_pins(far) {}
foreach pin $sram_pins {
  if {[$pin getNet] eq "NULL"} {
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
    lappend band_pins($kind) $pin
  }
}
foreach kind {near far} {
  set loads $band_pins($kind)
  if {[llength $loads] == 0} {
    continue
  }
  set sum_y 0.0
  foreach pin $loads {
    set sum_y [expr {$sum_y + [lindex [pin_center $pin] 1]}]
  }
  set x [expr {$band - 2.0}]
  set y [expr {$sum_y / [llength $loads]}]
  set driver [odb::dbInst_create $block $sram_buffer_master sram_clock_band_$kind]
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_band_${kind}_net]
  [$driver findITerm Y] connect $net
  foreach pin $loads {
    $pin connect $net
  }
  lappend branches [list $kind band [$driver findITerm A] [lindex $loads 0] $x $y]
}

# Each branch taps the tree where its SRAMs then see the mean register arrival less the
# advance of their tier. A first tap near the mouth measures the branch's own delay.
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
foreach branch $branches {
  lassign $branch kind index input load x y
  $input connect [[nearest_tap $x $y] getNet]
}
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
puts [format "mean register clock arrival %.1f ps" $register_arrival]

set report [open $build_dir/reports/7_cts_sram_clocks.txt w]
puts $report [format "mean register clock arrival %.1f ps at SS, placement parasitics" $register_arrival]
foreach branch $branches {
  lassign $branch kind index input load x y
  set tap_arrival [clock_arrival [tap_name [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]]
  set own_delay [expr {[clock_arrival [tap_name $load]] - $tap_arrival}]
  set wanted [expr {$register_arrival - [set ::sram_clock_advance_$kind] - $own_delay}]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign [pin_center $tap] tap_x tap_y
    set arrival [clock_arrival [tap_name $tap]]
    if {$arrival eq "" || $arrival > $wanted} {
      continue
    }
    set cost [expr {($wanted - $arrival) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tap early enough for the $kind SRAM clocks of channel $index"
  }
  $input disconnect
  $input connect [$best getNet]
  puts $report [format "channel %s %s: branch delay %.1f ps, tap %s" $index $kind $own_delay [tap_name $best]]
}

# The branches are wired by hand, so repairs keep them as they are
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# Timing repair on the built tree: setup first, then hold with a small margin
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_margin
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
