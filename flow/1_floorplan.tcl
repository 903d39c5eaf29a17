# Outline, rows and keep-outs, sized from the macro rows and the synthesized cell area
source flow/settings.tcl
file mkdir $build_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_views
read_verilog $netlist
link_design $design
set_thread_count $thread_count

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sizes [open $build_dir/reports/1_floorplan_sizes.txt w]
proc report_size {text} {
  puts $text
  puts $::sizes $text
}

# Cell area of the netlist
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macro_count 0
array set twin $scan_twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} {
    set scan_master [[ord::get_db] findMaster $twin($base)_ASAP7_75t_$flavor]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_and_repair_allowance)}]
set free_needed [expr {$planned_area / $utilization_target}]
report_size [format "netlist: %d cells, %d macros, %d flops to swap" \
  [expr {[llength [$block getInsts]] - $macro_count}] $macro_count $flop_count]
report_size [format "cell area %.1f um2, scan swap +%.1f, tree and repair +%.0f%%: planned %.1f um2" \
  $cell_area $scan_growth [expr {100 * $tree_and_repair_allowance}] $planned_area]
report_size [format "free area needed at %.0f%%: %.1f um2" [expr {100 * $utilization_target}] $free_needed]

# Macro rows
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set member [[ord::get_db] findMaster $member_macro]
set group [[ord::get_db] findMaster $group_macro]
set macro_width [expr {max([$member getWidth], [$group getWidth]) / double($dbu)}]
set tier_height [expr {[$member getHeight] / double($dbu)}]
set group_height [expr {[$group getHeight] / double($dbu)}]
if {2 * $group_height > $tier_height} {
  error "two $group_macro do not fit one tier of $member_macro"
}
set pair_width [expr {2 * $macro_width + $channel_width}]
set south_width [expr {$south_pair_columns * $pair_width + 2 * $block_ring}]
set north_width [expr {$north_pair_columns * $pair_width + 2 * $block_ring}]
set block_height [expr {$tiers * $tier_height + ($tiers - 1) * $tier_gap + $tier_gap / 2 + 2 * $block_ring}]
report_size [format "pair %.2f um (two macros of %.2f, channel %.2f); tier %.2f um" \
  $pair_width $macro_width $channel_width $tier_height]
report_size [format "south block %.2f x %.2f um, north block %.2f x %.2f um" \
  $south_width $block_height $north_width $block_height]

# Height from the blocks and the spine, so that the north block fits the notch
proc to_nanometres {value} {
  return [expr {round($value * 1000) / 1000.0}]
}
proc snap_up {value step} {
  return [to_nanometres [expr {ceil($value / $step - 1e-6) * $step}]]
}
proc snap_near {value step} {
  return [to_nanometres [expr {round($value / $step) * $step}]]
}
set die_height [snap_up [expr {max(2 * $block_height + $spine_height_min, $block_height / $notch_height_share)}] $row_height]
set notch_height [snap_near [expr {$notch_height_share * $die_height}] $row_height]
set spine_bottom $block_height
set spine_top [to_nanometres [expr {$die_height - $notch_height}]]
set north_bottom [to_nanometres [expr {$die_height - $block_height}]]
set islands_area [expr {($south_pair_columns + $north_pair_columns) * $island_width * $island_height}]
set inset_x [snap_up $edge_margin $site_width]
set inset_y [snap_up $edge_margin $row_height]

# Width from the west band, which takes up what the cells need
proc outline_width {band} {
  global south_width north_width notch_width_share
  return [expr {max($band + $south_width, ($band + $north_width) / (1.0 - $notch_width_share))}]
}
proc free_area {band} {
  global die_height notch_height notch_width_share south_width north_width block_height islands_area band_pin_halo
  global inset_x inset_y spine_top
  set width [outline_width $band]
  set north_keepout [expr {(1.0 - $notch_width_share) * $width - $band + $band_pin_halo}]
  # Edges that have rows lose a strip of the inset's depth; south and north, only outside the blocks
  set south_edge [expr {$width - $south_width}]
  set north_edge [expr {$band - $band_pin_halo}]
  set notch_edge [expr {$notch_width_share * $width}]
  set edge_strips [expr {$inset_y * ($south_edge + $north_edge + $notch_edge) + $inset_x * ($die_height + $spine_top)}]
  return [expr {$width * $die_height - $notch_width_share * $width * $notch_height \
    - ($south_width + $north_keepout) * $block_height + $islands_area - $edge_strips}]
}
set low $band_width_min
set high 1000.0
if {[free_area $low] >= $free_needed} {
  set band $low
  report_size [format "cells need less than the narrowest band of %.1f um gives" $low]
} else {
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[free_area $middle] < $free_needed} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set band $high
}
set band [snap_up $band $site_width]
set die_width [snap_up [outline_width $band] $site_width]
set notch_width [snap_near [expr {$notch_width_share * $die_width}] $site_width]
set notch_left [to_nanometres [expr {$die_width - $notch_width}]]
if {$band + $north_width > $notch_left + 1e-6} {
  error "north block does not fit west of the notch"
}

# Macro origins
set column_left {}
for {set column 0} {$column < $south_pair_columns} {incr column} {
  lappend column_left [to_nanometres [expr {$band + $block_ring + $column * $pair_width}]]
}
# M4 pins sit 0.060 um above the macro's edge, on tracks of 0.048 um from 0.012.
# Mirrored macros take their origin half a track higher to keep the pins on track.
set track_step 0.048
set south_tier_bottom {}
set north_tier_bottom {}
for {set tier 0} {$tier < $tiers} {incr tier} {
  lappend south_tier_bottom [snap_up [expr {$block_ring + $tier * ($tier_height + $tier_gap)}] $track_step]
  set bottom [expr {$north_bottom + $block_ring + $tier * ($tier_height + $tier_gap) - 0.024}]
  lappend north_tier_bottom [to_nanometres [expr {[snap_up $bottom $track_step] + 0.024}]]
}

report_size [format "die %.3f x %.3f um (%.1f um2); west band %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $band]
report_size [format "notch %.3f x %.3f um from (%.3f, %.3f), %.1f%% x %.1f%%" \
  $notch_width $notch_height $notch_left $spine_top \
  [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}]]
report_size [format "spine y %.3f to %.3f um (%.3f high); gap between north block and notch %.3f um" \
  $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}] [expr {$notch_left - $band - $north_width}]]
report_size [format "rows in from every edge, the notch's too, by %.3f um across and %.3f um up and down (margin %.3f um)" \
  $inset_x $inset_y $edge_margin]

# Die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [to_nanometres [expr {$die_width - $inset_x}]] [to_nanometres [expr {$die_height - $inset_y}]]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The north block's keep-out runs on to the notch: a strip of a few microns between them
# took cells that drew BG3's and the spine's wires into it, and global routing overflowed there.
# On the west it reaches a little into the band, to leave room for the wires into the
# group table macros' pins, which face the band.
set south_block [list $band 0 [expr {$band + $south_width}] $block_height]
set north_block [list [expr {$band - $band_pin_halo}] $north_bottom $notch_left $die_height]
set notch [list $notch_left $spine_top $die_width $die_height]

# One island in each channel at the tier boundary, snapped inward to sites and rows and kept
# clear of the macros, whose obstructions the island rows' rails would otherwise meet
set islands {}
foreach {column_count tier_bottoms} [list $south_pair_columns $south_tier_bottom $north_pair_columns $north_tier_bottom] {
  set boundary [expr {[lindex $tier_bottoms 1] - $tier_gap / 2}]
  set island_bottom [snap_near [expr {$boundary - $island_height / 2}] $row_height]
  set island_top [to_nanometres [expr {$island_bottom + [snap_near $island_height $row_height]}]]
  for {set column 0} {$column < $column_count} {incr column} {
    set channel_left [expr {[lindex $column_left $column] + $macro_width}]
    set island_left [snap_up [expr {$channel_left + $island_margin}] $site_width]
    set island_right [to_nanometres [expr {floor(($channel_left + $channel_width - $island_margin) / $site_width + 1e-6) * $site_width}]]
    lappend islands [list $island_left $island_bottom $island_right $island_top]
  }
}

proc subtract_interval {pieces cut_low cut_high} {
  set result {}
  foreach piece $pieces {
    lassign $piece low high
    if {$cut_high <= $low || $cut_low >= $high} {
      lappend result $piece
      continue
    }
    if {$cut_low > $low} {
      lappend result [list $low $cut_low]
    }
    if {$cut_high < $high} {
      lappend result [list $cut_high $high]
    }
  }
  return $result
}

# Rows keep the margin from the notch's edges as from the outer ones, so the row just under
# the notch stops short of its west edge.
set notch_for_rows [list [expr {$notch_left - $inset_x}] [expr {$spine_top - $inset_y}] $die_width $die_height]
set row_area 0.0
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {[$box yMin] / double($dbu)}]
  set row_top [expr {[$box yMax] / double($dbu)}]
  set orient [$row getOrient]
  set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach area [list $south_block $north_block $notch_for_rows] {
    lassign $area left bottom right top
    if {$row_top > $bottom + 1e-6 && $row_bottom < $top - 1e-6} {
      set pieces [subtract_interval $pieces $left $right]
    }
  }
  foreach island $islands {
    lassign $island left bottom right top
    if {$row_bottom >= $bottom - 1e-6 && $row_top <= $top + 1e-6} {
      lappend pieces [list $left $right]
    }
  }
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {int(ceil($low / $site_width - 1e-6))}]
    set last [expr {int(floor($high / $site_width + 1e-6))}]
    set sites [expr {$last - $first}]
    if {$sites < 8} {
      continue
    }
    odb::dbRow_create $block ROW_$row_count $site [expr {$first * [$site getWidth]}] [$box yMin] \
      $orient HORIZONTAL $sites [$site getWidth]
    incr row_count
    set row_area [expr {$row_area + $sites * $site_width * $row_height}]
  }
}

# Keep-outs: the notch on every layer, the blocks' rings and channels but for the islands
proc microns_to_dbu {values} {
  set result {}
  foreach value $values {
    lappend result [expr {round($value * $::dbu)}]
  }
  return $result
}
odb::dbBlockage_create $block {*}[microns_to_dbu $notch]
foreach layer_name $obstruction_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[microns_to_dbu $notch]
}
set keepout_count 1
foreach area [list $south_block $north_block] {
  lassign $area left bottom right top
  set inside {}
  foreach island $islands {
    if {[lindex $island 1] > $bottom && [lindex $island 3] < $top} {
      lappend inside $island
    }
  }
  set island_bottom [lindex $inside 0 1]
  set island_top [lindex $inside 0 3]
  set keepouts [list [list $left $bottom $right $island_bottom] [list $left $island_top $right $top]]
  set gaps [list [list $left $right]]
  foreach island $inside {
    set gaps [subtract_interval $gaps [lindex $island 0] [lindex $island 2]]
  }
  foreach gap $gaps {
    lappend keepouts [list [lindex $gap 0] $island_bottom [lindex $gap 1] $island_top]
  }
  foreach keepout $keepouts {
    odb::dbBlockage_create $block {*}[microns_to_dbu $keepout]
    incr keepout_count
  }
}

set free_area [expr {$row_area}]
report_size [format "rows: %d pieces, %.1f um2 of free area (%.1f computed before snapping)" \
  $row_count $row_area [free_area $band]]
report_size [format "planned utilization of the free area: %.1f%%; netlist cells alone: %.1f%%" \
  [expr {100 * $planned_area / $row_area}] [expr {100 * $cell_area / $row_area}]]
report_size [format "placement keep-outs: %d, notch obstructed on %s" $keepout_count $obstruction_layers]
close $sizes

# Outline for the later stages
set outline [open $build_dir/outline.tcl w]
puts $outline "# Written by flow/1_floorplan.tcl"
foreach name {band die_width die_height notch_left spine_bottom spine_top north_bottom block_height
              macro_width tier_height tier_gap group_height pair_width channel_width column_left
              south_tier_bottom north_tier_bottom islands inset_x inset_y cell_area planned_area row_area} {
  puts $outline [list set $name [set $name]]
}
close $outline

write_checkpoint 1_floorplan
