# Timing-driven global placement, scan stitching, design repair and legal placement at the slow corner
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 5_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $func_sdc
source $wire_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer

# Settings of the place-and-route tool itself, kept with the other tool files
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# The crossbar's registers are held below the notch's inner corner, where the plan puts the
# crossbar between the lanes' request wires and the four bank groups
if {[llength $crossbar_region_size]} {
  lassign $crossbar_region_size region_width region_height
  set region [odb::dbRegion_create $block crossbar]
  odb::dbBox_create $region [expr {round(($notch_left - $region_width / 2) * $dbu)}] \
    [expr {round(($spine_top - $region_height) * $dbu)}] [expr {round(($notch_left + $region_width / 2) * $dbu)}] \
    [expr {round($spine_top * $dbu)}]
  $region setRegionType INCLUSIVE
  set crossbar [odb::dbGroup_create $region crossbar]
  foreach inst [$block getInsts] {
    if {[string match $crossbar_cells [$inst getName]]} {
      $crossbar addInst $inst
    }
  }
  puts "crossbar: [llength [$crossbar getInsts]] cells held in $region_width x $region_height um below the notch corner"
}

# Each channel island keeps a place in its bottom row, clear of end caps and taps, for the
# far tier's clock buffer, which the clock tree stage puts there
set island_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set reserved_width [$island_clock_master getWidth]
foreach island $islands {
  lassign $island left bottom right top
  set reserved_left [expr {round($left * $dbu)}]
  set row_bottom [expr {round($bottom * $dbu)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && [$box yMin] == $row_bottom && [$box xMin] < $reserved_left + $reserved_width
          && [$box xMax] > $reserved_left} {
        set reserved_left [$box xMax]
        set moved 1
      }
    }
  }
  odb::dbBlockage_create $block $reserved_left $row_bottom [expr {$reserved_left + $reserved_width}] \
    [expr {$row_bottom + [$island_clock_master getHeight]}]
}

# A first placement for the scan chains' order and the enable tree's clusters, then the
# timing-driven one with both in place
global_placement -density $place_density
source flow/scan_chains.tcl

# An input that reaches anything but a register's data pin, such as a clock gate's enable,
# gets a buffer at its pin, since sign-off asks for one at every port that switches
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en} || $net eq "NULL"} {
    continue
  }
  set direct 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {!([regexp {^(SDFH|BUF)} [$master getName]] && [[$iterm getMTerm] getName] in {D A})} {
      set direct 0
    }
  }
  if {$direct} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set inner [odb::dbNet_create $block port_buffer_${buffered}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$buffered]
  incr buffered
}
puts "port buffers: $buffered inputs reach more than a register's data pin"
# The timing-driven placement strung inverter pairs along scan_en, and the enable tree was
# then built under them on two loads (run r24). Held, the net keeps its loads for the tree.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
source flow/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at placement, so the placed slack judges the RTL rather than unsized wires.
# SLVT is allowed here only; its share is counted against the limit after the stage.
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report [open $build_dir/reports/6_place.txt w]
set cell_area 0.0
set tap_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach line [list \
  "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps" \
  "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps" \
  [format "SLVT %d of %d cells: %.1f%%" $slvt_count $cell_count [expr {100.0 * $slvt_count / max(1, $cell_count)}]] \
  [format "cells %.1f um2 and taps %.1f um2 on %.1f um2 of rows: %.1f%% (%.1f%% with taps)" \
    $cell_area $tap_area $row_area [expr {100 * $cell_area / $row_area}] \
    [expr {100 * ($cell_area + $tap_area) / $row_area}]]] {
  puts $line
  puts $report $line
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/reports/6_place_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/6_place_limits.txt

write_checkpoint 6_place
write_verilog $build_dir/6_place.v
