# Scan enable tree at SS in shift mode: levels and delay from the port to every SE pin
source scripts/read_layout.tcl
open_report scan-enable scan_enable.rpt
read_layout
read_timing_views
require_files [list constraints/shift.sdc]
note "layout $layout_def"
note [read_parasitics]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Walk from the port through the tree's buffers. Delays count from the earliest pin on the
# port's own net, since the timer keeps no arrival on a port.
set port_arrival 1e9
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set value [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$value ne ""} {
    set port_arrival [expr {min($port_arrival, $value)}]
  }
}
if {$port_arrival == 1e9} {
  give_up "scan_en has no arrival in shift mode"
}
set level_count [dict create]
set cells [dict create]
set pins {}
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        dict incr cells $master
        lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        dict incr level_count $level
        lappend pins [list "[$inst getName]/SE" $level]
      }
    }
  }
  set nets $next
}

set worst ""
set worst_delay -1e9
set total 0.0
foreach entry $pins {
  lassign $entry pin_name level
  set value [arrival [get_pins $pin_name]]
  if {$value eq ""} {
    fail "no arrival at $pin_name"
    continue
  }
  set delay [expr {$value - $port_arrival}]
  set total [expr {$total + $delay}]
  if {$delay > $worst_delay} {
    set worst_delay $delay
    set worst $pin_name
  }
}
note [format "SE pins: %d, cells on the way: %s" [llength $pins] [lsort -stride 2 $cells]]
dict for {level count} [lsort -stride 2 -integer $level_count] {
  note [format "  %d pins behind %d cells" $count $level]
}
note [format "delay from the port at SS: mean %.1f ps, farthest %.1f ps at %s" [expr {$total / max(1, [llength $pins])}] \
  $worst_delay $worst]
finish
