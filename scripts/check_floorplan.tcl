# Placed design and layout settings against the floorplan plan (CHECK_DEF, CHECK_SETTINGS)
source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set failures 0

proc verdict {item passed text} {
  puts [format "%-5s %-20s %s" [expr {$passed ? "pass" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failures
  }
}
proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
proc overlaps {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Routing layers in the settings
set top_level [layer_level M7]
set above {}
foreach name [concat $signal_top_layer $clock_top_layer $supply_top_layer $supply_pin_layer \
                $pin_layers_horizontal $pin_layers_vertical $clock_pin_layer] {
  if {[layer_level $name] > $top_level} {
    lappend above $name
  }
}
verdict layers-settings [expr {[llength $above] == 0}] \
  "signal $signal_bottom_layer-$signal_top_layer, clock $clock_bottom_layer-$clock_top_layer, supply to $supply_top_layer, pins [concat $pin_layers_horizontal $pin_layers_vertical]; above M7: [expr {[llength $above] ? $above : "none"}]"

# Routing layers in the layout: pins and supply wires
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
verdict layers-layout [expr {[llength $above] == 0}] \
  "pins and supply wires above M7: [llength $above] [lrange [lsort -unique $above] 0 4]"

# Notch: its size, its obstructions and nothing in it
set notch_width [expr {$notch_width_share * $die_width}]
set notch_height [expr {$notch_height_share * $die_height}]
set notch [list [expr {$die_width - $notch_width}] [expr {$die_height - $notch_height}] $die_width $die_height]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set covered [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  # Sizes are snapped to sites and rows, so the notch may differ from its shares by one of each.
  if {abs([lindex $covered 0] - [lindex $notch 0]) < 0.06 && abs([lindex $covered 1] - [lindex $notch 1]) < 0.28
      && [lindex $covered 2] >= $die_width && [lindex $covered 3] >= $die_height} {
    lappend blocked_layers [$layer getName]
    set drawn_notch $covered
  }
}
# The notch as drawn, once it matches the shares, so that shapes at its snapped edge are
# judged against that edge
if {[info exists drawn_notch]} {
  set notch $drawn_notch
}
set missing {}
foreach name $obstruction_layers {
  if {[lsearch $blocked_layers $name] < 0} {
    lappend missing $name
  }
}
verdict notch-keepout [expr {[llength $missing] == 0}] \
  [format "%.2f x %.2f um at (%.2f, %.2f); obstructed on %d layers, missing: %s" $notch_width $notch_height \
    [lindex $notch 0] [lindex $notch 1] [llength [lsort -unique $blocked_layers]] [expr {[llength $missing] ? $missing : "none"}]]

set inner [list [expr {[lindex $notch 0] + 0.06}] [expr {[lindex $notch 1] + 0.28}] $die_width $die_height]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of $inst] $inner]} {
    lappend intruders [$inst getName]
  }
}
set notch_pins {}
set touching [list [lindex $notch 0] [lindex $notch 1] [expr {$die_width + 1}] [expr {$die_height + 1}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $touching]} {
        lappend notch_pins [$bterm getName]
      }
    }
  }
}
set notch_pins [lsort -unique $notch_pins]
set notch_wires {}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_of $box] $inner]} {
        lappend notch_wires [$net getName]
      }
    }
  }
  # A routed wire's bounding box is not readable here, so its shapes are walked one by one
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      if {[overlaps [box_of [$wire_shape cget -shape]] $inner]} {
        lappend notch_wires [$net getName]
      }
    }
  }
}
verdict notch-empty [expr {[llength $intruders] + [llength $notch_pins] + [llength $notch_wires] == 0}] \
  "cells [llength $intruders] [lrange $intruders 0 2], pins [llength $notch_pins] [lrange $notch_pins 0 2], nets with wires [llength [lsort -unique $notch_wires]]"

# Macros: blocks, columns, owners and orientation
set spine_middle [expr {($die_height - $notch_height + $die_height - $notch_height) / 2}]
set macros(south) {}
set macros(north) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\][./]u_bank_group[./]g_macro\[(\d+)\]} $name -> bank macro]} {
    set owner BG$bank
  } elseif {[regexp {g_lane\[(\d+)\][./]u_group_copy[./]g_macro\[(\d+)\]} $name -> lane macro]} {
    set owner GROUP
  } else {
    set owner unknown
  }
  lassign [box_of $inst] left bottom right top
  set side [expr {($bottom + $top) / 2 < $die_height / 2 ? "south" : "north"}]
  lappend macros($side) [list $inst $owner $left $bottom $right $top]
}
set wrong_orient {}
set wrong_owner {}
set pair_lefts(south) {}
set pair_lefts(north) {}
foreach side {south north} {
  set west [tcl::mathfunc::min {*}[lmap entry $macros($side) {lindex $entry 2}]]
  set columns [set ${side}_columns]
  foreach entry $macros($side) {
    lassign $entry inst owner left bottom right top
    set macro_width [expr {$right - $left}]
    set pair_width [expr {2 * $macro_width + $channel_width}]
    set column [expr {int(floor(($left - $west + 0.01) / $pair_width))}]
    set position [expr {$left - $west - $column * $pair_width}]
    set half [expr {$position < $macro_width / 2 ? "left" : "right"}]
    if {$half eq "left"} {
      lappend pair_lefts($side) [format %.3f $left]
    }
    set expected $orientation($side,$half)
    if {$owner eq "GROUP" && $half eq "left"} {
      set expected $orientation(group,left)
    }
    if {[$inst getOrient] ne $expected} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    if {[lindex $columns $column] ne $owner} {
      lappend wrong_owner "[$inst getName] in $side column $column"
    }
  }
}
verdict macro-count [expr {[llength $macros(south)] == 24 && [llength $macros(north)] == 16}] \
  "south block [llength $macros(south)], north block [llength $macros(north)]"
verdict macro-orientation [expr {[llength $wrong_orient] == 0}] \
  "pairs $orientation(south,left)/$orientation(south,right) south, $orientation(north,left)/$orientation(north,right) north, group table west $orientation(group,left); wrong: [llength $wrong_orient] [lrange $wrong_orient 0 2]"
verdict macro-columns [expr {[llength $wrong_owner] == 0}] \
  "south $south_columns, north $north_columns; misplaced: [llength $wrong_owner] [lrange $wrong_owner 0 2]"
set unaligned {}
foreach left [lsort -unique $pair_lefts(north)] {
  if {[lsearch $pair_lefts(south) $left] < 0} {
    lappend unaligned $left
  }
}
verdict channels-aligned [expr {[llength $unaligned] == 0 && [llength $pair_lefts(north)] > 0}] \
  "north pair columns that miss a south one: [llength $unaligned]"

# Free area and utilization
proc bounds {entries} {
  set left [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]]
  set right [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 4}]]
  set top [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 5}]]
  return [list [expr {$left - $::block_ring}] [expr {$bottom - $::block_ring}] [expr {$right + $::block_ring}] [expr {$top + $::block_ring}]]
}
set block_boxes [list [bounds $macros(south)] [bounds $macros(north)]]
set island_area 0.0
foreach row [$block getRows] {
  set row_box [box_of $row]
  foreach block_box $block_boxes {
    if {[overlaps $row_box $block_box]} {
      lassign $row_box left bottom right top
      set island_area [expr {$island_area + ($right - $left) * ($top - $bottom)}]
    }
  }
}
set free_area [expr {$die_width * $die_height - $notch_width * $notch_height + $island_area}]
foreach block_box $block_boxes {
  lassign $block_box left bottom right top
  set free_area [expr {$free_area - ($right - $left) * ($top - $bottom)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
# At placement the clock tree and the later repairs are still to come, so the placed cells
# may fall short of the target by that allowance. Two points either way are tolerated.
set utilization [expr {100 * $cell_area / $free_area}]
set highest [expr {100 * $utilization_target + 2}]
set lowest [expr {100 * $utilization_target / (1 + $tree_and_repair_allowance) - 2}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "cells %.0f um2 on %.0f um2 of free area: %.1f%% (allowed %.1f to %.1f)" \
    $cell_area $free_area $utilization $lowest $highest]

# Pins: sides and lane order
set lanes 0
foreach bterm [$block getBTerms] {
  if {[regexp {^hdr_valid} [$bterm getName]]} {
    incr lanes
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [box_of $bterm] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set edge [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
  set pin($name) [list $edge $x $y]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    lappend bus_bits($bus) $bit
  }
}
proc lane_of {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return 0
  }
  return [expr {$bit / ([llength $::bus_bits($bus)] / $::lanes)}]
}
proc side_and_order {prefix edge axis limit} {
  set wrong {}
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    set low($lane) 1e9
    set high($lane) -1e9
  }
  foreach name [array names ::pin $prefix*] {
    lassign $::pin($name) at x y
    set along [expr {$axis eq "y" ? $y : $x}]
    if {$at ne $edge || $along > $limit} {
      lappend wrong $name
    }
    set lane [lane_of $name]
    set low($lane) [expr {min($low($lane), $along)}]
    set high($lane) [expr {max($high($lane), $along)}]
  }
  set order 1
  for {set lane 1} {$lane < $::lanes} {incr lane} {
    if {$low($lane) <= $high([expr {$lane - 1}])} {
      set order 0
    }
  }
  return [list $wrong $order [array get low] [array get high]]
}
lassign [side_and_order hdr_ west y $die_height] wrong order
verdict pins-header [expr {[llength $wrong] == 0 && $order}] \
  "[llength [array names pin hdr_*]] on the west edge, lanes apart from south to north: [expr {$order ? "yes" : "no"}]; misplaced: [llength $wrong] [lrange $wrong 0 2]"
lassign [side_and_order res_ east y [lindex $notch 1]] wrong order low high
array set result_low $low
array set result_high $high
lassign $pin(clk) clock_edge clock_x clock_y
set middle_lane [expr {$lanes / 2}]
set clock_placed [expr {$clock_edge eq "east" && $clock_y > $result_high([expr {$middle_lane - 1}]) && $clock_y < $result_low($middle_lane)}]
verdict pins-result [expr {[llength $wrong] == 0 && $order && $clock_placed}] \
  [format "%d on the east edge below the notch, lanes apart from south to north: %s; clk at y %.2f between lanes %d and %d: %s; misplaced: %d %s" \
    [llength [array names pin res_*]] [expr {$order ? "yes" : "no"}] $clock_y [expr {$middle_lane - 1}] $middle_lane \
    [expr {$clock_placed ? "yes" : "no"}] [llength $wrong] [lrange $wrong 0 2]]
set band_edge [lindex [bounds $macros(south)] 0]
set wrong {}
set south_count 0
foreach name [array names pin] {
  if {![regexp {^(cfg_in_|cfg_out_|rst_n$|scan_en$|scan_in|scan_out)} $name]} {
    continue
  }
  incr south_count
  lassign $pin($name) edge x y
  if {$edge ne "south" || $x > $band_edge} {
    lappend wrong $name
  }
}
verdict pins-south [expr {[llength $wrong] == 0}] \
  [format "%d configuration, reset and test pins on the south edge west of x %.2f; misplaced: %d %s" \
    $south_count $band_edge [llength $wrong] [lrange $wrong 0 2]]
set others {}
foreach name [array names pin] {
  if {![regexp {^(hdr_|res_|clk$|cfg_in_|cfg_out_|rst_n$|scan_en$|scan_in|scan_out)} $name] || [lindex $pin($name) 0] eq "north"} {
    lappend others $name
  }
}
verdict pins-other [expr {[llength $others] == 0}] "pins outside the plan or on the north edge: [llength $others] [lrange $others 0 2]"

# Scan: every flop swapped, every scan enable from scan_en through buffers only
# The repair builds the enable's tree from buffers and inverter pairs.
proc enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "~" : ""}][$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB\d|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan_count 0
set bad_enable {}
array set source_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    incr scan_count
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend bad_enable [$inst getName]
      continue
    }
    if {![info exists source_of($net)]} {
      set source_of($net) [enable_source $net]
    }
    if {$source_of($net) ne "scan_en"} {
      lappend bad_enable [$inst getName]
    }
  }
}
verdict scan-flops [expr {[llength $plain] == 0 && $scan_count > 0 && [llength $bad_enable] == 0}] \
  "$scan_count scan flops, [llength $plain] without scan [lrange $plain 0 2], [llength $bad_enable] with SE not from scan_en [lrange $bad_enable 0 2]"

puts [expr {$failures ? "floorplan check: $failures item(s) failed" : "floorplan check: all items pass"}]
exit [expr {$failures ? 1 : 0}]
