# Clock insertion and skew at SS with propagated clocks, and the SRAM clock window
source scripts/read_layout.tcl
open_report check-clocks clocks.rpt

# The Maardu-ECMP specification (Clocking and power) has the SRAM clock pins "timed with their
# registers or a few tens of picoseconds ahead of them, never behind". We take "their registers"
# as those that launch into or capture from the group's macros, allow 10 ps behind their mean
# for the spread of the tree, and at most 100 ps ahead.
set sram_late_tolerance 10.0
set sram_lead_limit 100.0
# A built tree leaves a few tens of sinks on a net. More than this on one clock net means
# that part of the network was never buffered, and its arrivals would mean nothing.
set clock_net_sink_limit 64

read_layout
read_timing_views
require_files [list $func_sdc]
note "layout $layout_def"
note [read_parasitics]

# Clock tree present
set network [clock_network clk]
note [format "clock network from clk: %d buffers and inverters, %d clock gates, %d sinks, at most %d sinks on one net (%s)" \
  [dict get $network repeaters] [dict get $network gates] [dict get $network sinks] \
  [dict get $network widest] [plain_name [dict get $network widest_net]]]
if {[dict get $network sinks] == 0} {
  give_up "no clock network: the port clk reaches no clock pin"
}
if {[dict get $network repeaters] == 0} {
  give_up "no clock tree: clk reaches [dict get $network sinks] clock pins through no buffer"
}
if {[dict get $network widest] > $clock_net_sink_limit} {
  give_up "no clock tree on part of the network: [plain_name [dict get $network widest_net]] drives [dict get $network widest] clock pins"
}

# clock.sdc turns on propagated clocks when it sees the flag
set ::clock_tree_built 1
read_sdc $func_sdc
note "views at SS from the settings, constraints $func_sdc with propagated clocks"

# Register and macro clock pins, by instance
array set clock_pin {}
set sram_macros {}
foreach pin [all_registers -clock_pins] {
  set name [regsub {/[^/]*$} [get_full_name $pin] ""]
  set clock_pin($name) $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [plain_name [$inst getName]]
    lappend sram_macros $name
    set macro_inst($name) $inst
  }
}
set registers {}
foreach name [lsort [array names clock_pin]] {
  if {![info exists macro_inst($name)]} {
    lappend registers $name
  }
}

# Registers reached from a set of nets, forward through the logic or backward to it.
# The walk stops at registers, macros and clock gates.
proc reached_registers {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]
      if {[info exists ::clock_pin($name)]} {
        if {![info exists ::macro_inst($name)]} {
          dict set found $name 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_nets {pattern io_type} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq $io_type && [string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

set input_registers [reached_registers [concat [port_nets hdr_* INPUT] [port_nets cfg_* INPUT]] forward]
set output_registers [reached_registers [concat [port_nets res_* OUTPUT] [port_nets cfg_* OUTPUT]] backward]

# SRAM groups and the registers each exchanges data with
set groups {BG0 BG1 BG2 BG3 table}
foreach group $groups {
  set group_macros($group) {}
}
foreach name $sram_macros {
  if {[regexp {^g_bank\[(\d+)\]\.u_bank_group\.} $name -> bank]} {
    lappend group_macros(BG$bank) $name
  } elseif {[regexp {^g_lane\[\d+\]\.u_group_copy\.} $name]} {
    lappend group_macros(table) $name
  } else {
    give_up "macro $name belongs to no bank group and not to the group table"
  }
}
foreach group $groups {
  set into {}
  set out_of {}
  foreach name $group_macros($group) {
    foreach iterm [$macro_inst($name) getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend into [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        lappend out_of [$iterm getNet]
      }
    }
  }
  set group_registers($group) [lsort -unique [concat [reached_registers $into backward] [reached_registers $out_of forward]]]
}

# Arrival of the rising clock at a pin, midway between its early and late arrival,
# as the SDC's port budgets count it
array set arrival {}
proc arrival_of {name} {
  if {![info exists ::arrival($name)]} {
    if {![info exists ::clock_pin($name)]} {
      give_up "no clock pin found on $name"
    }
    set pin $::clock_pin($name)
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      give_up "no clock arrival at [get_full_name $pin] ($early, $late)"
    }
    set ::arrival($name) [expr {($early + $late) / 2.0}]
  }
  return $::arrival($name)
}

proc spread {names} {
  if {![llength $names]} {
    give_up "an empty set of clock pins"
  }
  set times [lmap name $names {arrival_of $name}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Insertion and skew by set
note "arrivals in ps at the clock pins, each midway between early and late; skew is the spread max - min"
note [format "%-40s %6s %8s %8s %8s %8s" set pins min mean max skew]
set rows [list \
  "registers behind hdr_*, cfg_* inputs" $input_registers \
  "registers driving res_*, cfg_* outputs" $output_registers \
  "all registers" $registers]
foreach group $groups {
  set label [expr {$group eq "table" ? "group table" : "bank group $group"}]
  lappend rows "SRAM clock pins, $label" $group_macros($group)
}
foreach {label names} $rows {
  note [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}[spread $names]]
}

# SRAM clock window against each group's own registers
note ""
note [format "SRAM clock pins against the mean of the registers they exchange data with: from %.0f ps ahead to %.0f ps behind" \
  $sram_lead_limit $sram_late_tolerance]
note "(the last column is for reference only: the latest SRAM pin against the mean of all registers)"
note [format "%-12s %9s %10s %10s %10s  %-7s %10s" group registers "reg. mean" "max ahead" "max behind" verdict "all regs"]
set all_mean [lindex [spread $registers] 2]
foreach group $groups {
  if {![llength $group_macros($group)] || ![llength $group_registers($group)]} {
    give_up "$group: no macros ([llength $group_macros($group)]) or no registers ([llength $group_registers($group)]) found"
  }
  lassign [spread $group_registers($group)] count low mean high
  set worst_late -1e9
  set worst_ahead -1e9
  foreach name $group_macros($group) {
    set offset [expr {[arrival_of $name] - $mean}]
    if {$offset > $worst_late} {
      set worst_late $offset
      set late_macro $name
    }
    if {-$offset > $worst_ahead} {
      set worst_ahead [expr {-$offset}]
      set ahead_macro $name
    }
  }
  set problems {}
  if {$worst_late > $sram_late_tolerance} {
    lappend problems [format "%s clock %.1f ps behind its registers" $late_macro $worst_late]
  }
  if {$worst_ahead > $sram_lead_limit} {
    lappend problems [format "%s clock %.1f ps ahead of its registers" $ahead_macro $worst_ahead]
  }
  note [format "%-12s %9d %10.1f %10.1f %10.1f  %-7s %10.1f" $group $count $mean $worst_ahead $worst_late \
    [expr {[llength $problems] ? "FAIL" : "pass"}] [expr {$worst_late + $mean - $all_mean}]]
  foreach problem $problems {
    fail "SRAM $group: $problem"
  }
}

finish
