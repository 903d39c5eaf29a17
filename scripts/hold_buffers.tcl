# Hold buffers of a layout by path class: where the paths through each buffer start and end
source scripts/read_layout.tcl
open_report hold-buffers hold_buffers.rpt
read_layout

# Hold buffers carry the repair's own name prefix
set hold_pattern [expr {[info exists ::env(HOLD_BUFFER_PATTERN)] ? $::env(HOLD_BUFFER_PATTERN) : "hold*"}]

proc instance_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return register
  }
  return logic
}

# Start kinds of a net: ports, registers and SRAMs whose outputs reach it through logic
proc net_starts {net} {
  set key [$net getId]
  if {[info exists ::starts($key)]} {
    return $::starts($key)
  }
  set ::starts($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found input
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [instance_kind $inst]
    if {$kind ne "logic"} {
      lappend found $kind
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend found {*}[net_starts [$input getNet]]
      }
    }
  }
  set ::starts($key) [lsort -unique $found]
  return $::starts($key)
}

# End kinds of a net: registers, SRAMs and output ports that it reaches through logic
proc net_ends {net} {
  set key [$net getId]
  if {[info exists ::ends($key)]} {
    return $::ends($key)
  }
  set ::ends($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found output
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [instance_kind $inst]
    if {$kind eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
      set kind "scan input"
    }
    if {$kind ne "logic"} {
      lappend found $kind
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[net_ends [$output getNet]]
      }
    }
  }
  set ::ends($key) [lsort -unique $found]
  return $::ends($key)
}

set total 0
set area 0.0
array set count {}
foreach inst [$block getInsts] {
  if {![string match $hold_pattern [$inst getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL" || $output_net eq "" || $output_net eq "NULL"} {
    give_up "hold buffer [$inst getName] is not connected"
  }
  set class "[join [net_starts $input_net] +] to [join [net_ends $output_net] +]"
  if {![info exists count($class)]} {
    set count($class) 0
  }
  incr count($class)
}
if {$total == 0} {
  give_up "no cell matches $hold_pattern in $layout_def"
}

note "hold buffers in $layout_def: $total, [format %.1f $area] um2"
foreach class [lsort [array names count]] {
  note [format "  %-40s %6d" $class $count($class)]
}

# The total cell area, fillers and taps left out, for the before-and-after table
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
note [format "standard cells without fillers and taps: %d, %.1f um2" $cells $cell_area]
finish
