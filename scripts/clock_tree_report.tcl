# Clock tree by gate and by pipeline stage at SS: insertion, depth, and where adjacent stages part
source scripts/read_layout.tcl
open_report clock-tree clock_tree.rpt
read_layout
read_timing_views
require_files [list $func_sdc]
note "layout $layout_def"
note [read_parasitics]
set ::clock_tree_built 1
read_sdc $func_sdc

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Walk from the port: each clock pin's chain of drivers up to the port
set parent [dict create]
set depth [dict create]
set bterm [$block findBTerm clk]
set nets [list [list [$bterm getNet] "" 0]]
set buffers 0
set gate_pins {}
set sink_pins {}
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net driver level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        dict set parent $name $driver
        dict set depth $name $level
        if {[string match ICG* $master]} {
          lappend gate_pins $iterm
          set output [$inst findITerm GCLK]
        } else {
          incr buffers
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $name [expr {$level + 1}]]
        }
      } else {
        dict set parent "$name/[[$iterm getMTerm] getName]" $driver
        dict set depth "$name/[[$iterm getMTerm] getName]" $level
        lappend sink_pins $iterm
      }
    }
  }
  set nets $next
}

proc chain {name} {
  set result {}
  while {$name ne ""} {
    lappend result $name
    set name [dict get $::parent $name]
  }
  return $result
}

# Sink arrivals: insertion and spread of the registers, and the SRAMs apart, since their
# clocks are advanced on purpose
set total 0.0
set count 0
set register_arrivals [dict create]
set sram_arrivals {}
foreach iterm $sink_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [arrival [get_pins $pin_name]]
  if {$value eq ""} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_arrivals [list $pin_name $value]
    continue
  }
  dict set register_arrivals $pin_name $value
  set total [expr {$total + $value}]
  incr count
}
set mean [expr {$total / $count}]
set ordered [lsort -real -stride 2 -index 1 $register_arrivals]
set low [lindex $ordered 1]
set high [lindex $ordered end]
note [format "clock tree: %d buffers and inverters, %d gates, %d registers, %d SRAMs" $buffers [llength $gate_pins] $count \
  [llength $sram_arrivals]]
note [format "register insertion at SS: mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" $mean $low $high [expr {$high - $low}]]
note "earliest and latest registers:"
foreach {pin_name value} [concat [lrange $ordered 0 9] [lrange $ordered end-9 end]] {
  note [format "  %-70s %7.1f ps %+7.1f" $pin_name $value [expr {$value - $mean}]]
}
set values [lsort -real [lmap entry $sram_arrivals {expr {[lindex $entry 1] - $mean}}]]
if {[llength $values]} {
  note [format "SRAM clock pins: %d, from %+.1f to %+.1f ps of the register mean" [llength $values] [lindex $values 0] [lindex $values end]]
}

# Gates: depth, arrival, the mean and spread of their registers, levels below
set gate_mean [dict create]
set below [dict create]
dict for {pin_name value} $register_arrivals {
  foreach name [chain [dict get $parent $pin_name]] {
    if {[regexp {u_icg$} $name] || [string match *icg* $name]} {
      dict lappend below $name [list $value [dict get $depth $pin_name]]
      break
    }
  }
}
note ""
note [format "%-45s %5s %8s %6s %9s %9s %6s" gate depth "at (ps)" sinks "mean" "spread" levels]
foreach iterm $gate_pins {
  set name [[$iterm getInst] getName]
  set gate_arrival [arrival [get_pins $name/CLK]]
  set entries [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
  if {[llength $entries] == 0} {
    continue
  }
  set sum 0.0
  set first 1e9
  set last -1e9
  set deepest 0
  foreach entry $entries {
    lassign $entry value level
    set sum [expr {$sum + $value}]
    set first [expr {min($first, $value)}]
    set last [expr {max($last, $value)}]
    set deepest [expr {max($deepest, $level - [dict get $depth $name] - 1)}]
  }
  set register_mean [expr {$sum / [llength $entries]}]
  dict set gate_mean $name $register_mean
  note [format "%-45s %5d %8.1f %6d %+9.1f %9.1f %6d" $name [dict get $depth $name] $gate_arrival [llength $entries] \
    [expr {$register_mean - $mean}] [expr {$last - $first}] $deepest]
}

# Adjacent stages of each lane: skew between their registers' means and the point where
# their clock paths part
note ""
note [format "%-12s %-7s %9s %-30s %8s %6s" lane stages "skew" "paths part at" "at (ps)" "below"]
foreach lane {0 1 2 3} {
  for {set stage 0} {$stage < 7} {incr stage} {
    set from "g_lane\\\[$lane\\\].u_lane.u_gate_h$stage.u_icg"
    set to "g_lane\\\[$lane\\\].u_lane.u_gate_h[expr {$stage + 1}].u_icg"
    if {![dict exists $gate_mean $from] || ![dict exists $gate_mean $to]} {
      continue
    }
    set from_chain [chain $from]
    set common ""
    foreach name [chain $to] {
      if {[lsearch -exact $from_chain $name] >= 0} {
        set common $name
        break
      }
    }
    set common_arrival [expr {$common eq "" ? 0.0 : [arrival [get_pins $common/Y]]}]
    set skew [expr {[dict get $gate_mean $to] - [dict get $gate_mean $from]}]
    note [format "g_lane\[%d\]   h%d-h%d %+9.1f %-30s %8.1f %6.1f" $lane $stage [expr {$stage + 1}] $skew $common $common_arrival \
      [expr {[dict get $gate_mean $to] - $common_arrival}]]
  }
}
finish
