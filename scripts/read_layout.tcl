# Layout, views and report handling shared by the layout and timing checks
source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set layout_def [expr {[info exists ::env(CHECK_LAYOUT_DEF)] ? $::env(CHECK_LAYOUT_DEF) : "build/flow/final.def"}]
set layout_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
file mkdir $check_dir

# Report lines go to the terminal and the report file alike
proc open_report {check name} {
  set ::check_name $check
  set ::report_channel [open $::check_dir/$name w]
  set ::failures {}
}
proc note {text} {
  puts $text
  puts $::report_channel $text
}
proc fail {reason} {
  lappend ::failures $reason
}
proc finish {} {
  if {[llength $::failures]} {
    note "$::check_name: FAIL ([join $::failures {, }])"
  } else {
    note "$::check_name: pass"
  }
  close $::report_channel
  exit [expr {[llength $::failures] ? 1 : 0}]
}
# A check that cannot read its figures stops here, with the reason as its verdict.
proc give_up {reason} {
  fail $reason
  finish
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      give_up "cannot read $path"
    }
  }
}

# Physical views and the layout
proc read_layout {} {
  require_files [concat [list $::tech_lef] $::cell_lefs $::macro_lefs [list $::layout_def]]
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $::layout_def
  set ::block [ord::get_db_block]
  set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
}

# The figures are SS figures, so every standard-cell view must be an SS one.
# The SRAM macros come with a typical view only, which the SDC derates.
proc read_timing_views {} {
  require_files $::slow_libs
  set other {}
  foreach lib $::slow_libs {
    set name [file tail $lib]
    if {[string match asap7sc7p5t_* $name] && ![string match *_SS_* $name]} {
      lappend other $name
    }
  }
  if {[llength $other]} {
    give_up "views not at the SS corner: [llength $other] files such as [lindex $other 0]"
  }
  read_slow_views
  # The checks often run beside a layout stage, so they take four threads, not the flow's eight.
  set_thread_count 4
}

# Routed designs come with extracted parasitics, placed ones get the placement estimate
proc read_parasitics {} {
  if {$::layout_spef ne ""} {
    require_files [list $::layout_spef]
    read_spef $::layout_spef
    return "parasitics from $::layout_spef"
  }
  source $::wire_rc_script
  estimate_parasitics -placement
  return "parasitics estimated from the placement (estimate_parasitics -placement), no SPEF read"
}

# Clock network from the clock port: repeaters, clock gates, sinks and the widest net.
# Sinks are the pins where the walk ends, register and macro clock pins.
proc clock_network {port} {
  set summary [dict create repeaters 0 gates 0 sinks 0 widest 0 widest_net ""]
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $summary
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set kind [cell_kind [$master getName] [$master isBlock]]
      if {$kind eq "sink"} {
        incr sinks
        continue
      }
      dict incr summary [expr {$kind eq "gate" ? "gates" : "repeaters"}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    dict incr summary sinks $sinks
    if {$sinks > [dict get $summary widest]} {
      dict set summary widest $sinks
      dict set summary widest_net [$net getName]
    }
  }
  return $summary
}

proc cell_kind {master is_block} {
  if {[info exists ::kind_of($master)]} {
    return $::kind_of($master)
  }
  set kind sink
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {!$is_block && $cell ne ""} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } elseif {[string match ICG* $master]} {
      set kind gate
    }
  }
  set ::kind_of($master) $kind
  return $kind
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}
