# Distance from the crossbar and worst setup slack of each bank group, as a table for the README
source scripts/read_layout.tcl
open_report bank-group-table bank_group_table.rpt

read_layout
read_timing_views
require_files [list $func_sdc]
note "layout $layout_def"
note [read_parasitics]

# Propagated clocks where the layout has a tree, ideal ones before it
set network [clock_network clk]
set ::clock_tree_built [expr {[dict get $network repeaters] > 0}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks (the layout has no clock tree)"}]
read_sdc $func_sdc
note "views at SS from the settings, constraints $func_sdc, $clocks"

# Crossbar centroid
set crossbar_count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_crossbar.* [plain_name [$inst getName]]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr crossbar_count
  }
}
if {$crossbar_count == 0} {
  give_up "no cells named u_crossbar.* in the layout"
}
set center_x [expr {$sum_x / $crossbar_count}]
set center_y [expr {$sum_y / $crossbar_count}]
note [format "crossbar: %d cells named u_crossbar.*, centroid at (%.2f, %.2f) um" $crossbar_count $center_x $center_y]

# Macros and the clock pins of registers and macros, by bank group
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^g_bank\[(\d+)\]\.u_bank_group\.g_macro\[(\d+)\]} $name -> bank macro]} {
    lappend group_macros(BG$bank) [list $inst $macro]
  }
}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^g_bank\[(\d+)\]\.u_bank_group\.} [get_full_name $pin] -> bank]} {
    lappend group_members(BG$bank) [$pin instance]
  }
}

set rows {}
foreach group {BG0 BG1 BG2 BG3} {
  if {![info exists group_macros($group)] || ![info exists group_members($group)]} {
    give_up "$group: no macros or no registers found"
  }

  # Farthest clock or address pin, by Manhattan distance along the routing directions
  set farthest -1.0
  foreach entry $group_macros($group) {
    lassign $entry inst macro
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ne "clk" && ![string match addr_in* $pin_name]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin "g_macro\[$macro\]/$pin_name"
      }
    }
  }
  if {$farthest < 0} {
    give_up "$group: no clock or address pins on its macros"
  }

  # Worst setup path that starts or ends at the group's macros or registers
  set worst ""
  foreach side {-from -to} {
    foreach path [find_timing_paths $side $group_members($group) -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq "" || ![string is double -strict $worst] || abs($worst) > 1e6} {
    give_up "$group: no timed setup path from or to its macros and registers"
  }

  note [format "%s: %d macros, %d registers and macros, farthest pin %s at %.1f um, worst setup slack %.1f ps (%s)" \
    $group [llength $group_macros($group)] [llength $group_members($group)] $farthest_pin $farthest $worst $worst_path]
  lappend rows [list $group [llength $group_macros($group)] $farthest_pin [format %.1f $farthest] [format %.1f $worst]]
}

# reStructuredText table
set header {"Bank group" "Macros" "Farthest clock or address pin" "Distance (um)" "Worst setup slack (ps)"}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts "  "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]
set table [open $check_dir/bank_group_table.rst w]
puts $table "Distance from the crossbar's centroid (Manhattan) and worst setup slack at SS of each"
puts $table "bank group, from [file tail $layout_def] with $clocks and [expr {$layout_spef ne "" ? "extracted parasitics" : "placement-estimated parasitics"}]."
puts $table ""
puts $table $rule
puts $table [table_line $header $widths]
puts $table $rule
foreach row $rows {
  puts $table [table_line $row $widths]
}
puts $table $rule
close $table
note "table written to $check_dir/bank_group_table.rst"

finish
