# SLVT share and utilization of the free area of a layout (CHECK_LAYOUT_DEF, CHECK_SETTINGS)
source scripts/read_layout.tcl
open_report check-cells cells.rpt

set slvt_limit 28.0
# The specification (Floorplan) asks for 62% of the free area within half a point on the
# final layout, with the tree, repairs and hold buffers in.
set utilization_tolerance 0.5

read_layout
note "layout $layout_def, read with the tech, cell and macro LEFs of the settings (no timing views needed)"

# Standard cells, without taps, fill and decaps
set cell_count 0
set slvt_count 0
set cell_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# Free area: the rows, which the floorplan cut around the blocks, their rings and channels
# and the notch, and put back in the channel islands
set row_area 0.0
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  incr row_count
}

if {$cell_count == 0 || $row_area <= 0} {
  give_up "no standard cells ($cell_count) or no rows ($row_count) in the layout"
}

set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
note [format "standard cells %d (taps, fill and decaps left out: %d)" $cell_count $left_out]
note [format "SLVT %d of %d cells: %.1f%% (at most %.0f%%)" $slvt_count $cell_count $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
}

set target [expr {100.0 * $utilization_target}]
set utilization [expr {100.0 * $cell_area / $row_area}]
note [format "cell area %.1f um2 on %.1f um2 of rows (%d rows): utilization %.1f%% (target %.0f%%, allowed %.1f to %.1f)" \
  $cell_area $row_area $row_count $utilization $target \
  [expr {$target - $utilization_tolerance}] [expr {$target + $utilization_tolerance}]]
if {abs($utilization - $target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% more than %.1f points from %.0f%%" $utilization $utilization_tolerance $target]
}

finish
