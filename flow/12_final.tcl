# Fill, the final database and netlist
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 11_hold_typical
read_timing_setup $build_dir/9_route_reference.txt

# Utilization of the free area, taps left out as the floorplan's plan leaves them out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final_area 0.0
set final_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set final_area [expr {$final_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr final_count
}
set report [open $build_dir/reports/12_final_utilization.txt w]
puts $report [format "cells without taps and fillers: %d, %.1f um2" $final_count $final_area]
puts $report [format "free area %.1f um2: utilization %.1f%%" $row_area [expr {100 * $final_area / $row_area}]]
puts $report [format "growth over the scan netlist's %.1f um2: %.1f%%" [expr {$planned_area / (1 + $tree_and_repair_allowance)}] \
  [expr {100 * ($final_area * (1 + $tree_and_repair_allowance) / $planned_area - 1)}]]
close $report

# Filler of every flavor in use (taps are RVT, cells LVT and SLVT). Decap cells would have
# to go in before detailed routing, since their metal can break spacing to routed wires.
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Parasitics and the final reports follow from the DEF, in sessions of their own
write_checkpoint final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
