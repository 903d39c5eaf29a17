# Downsizing on the routed design at SS. Each logic or repair cell whose output has setup
# slack to spare takes the next smaller cell of its function, or leaves SLVT for LVT, in
# batches from the most slack down. A batch is timed once, and every cell of it whose output
# then falls under the margin, or whose output slew passes the bound, goes back.
set downsize_skip_prefixes {clkbuf sram_clock scan_en hold port_buffer scan_out}
set downsize_families {^(INV|BUF|CKINVDC|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)}
set downsize_slew_bound 120
set downsize_batch 400

proc cell_family {name} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $name all base drive fast flavor]} {
    return ""
  }
  return $base
}

proc cell_area {master} {
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# Smaller cells of each function in LVT, by area, that repairs may use
proc downsize_targets {} {
  set by_family [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match *_ASAP7_75t_L $name] || ![regexp $::downsize_families $name]} {
        continue
      }
      set banned 0
      foreach pattern $::repair_dont_use_cells {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      set family [cell_family $name]
      if {$banned || $family eq ""} {
        continue
      }
      dict lappend by_family $family [list [cell_area $master] $name]
    }
  }
  dict for {family members} $by_family {
    dict set by_family $family [lsort -real -index 0 $members]
  }
  return $by_family
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc next_smaller {targets master_name} {
  set family [cell_family $master_name]
  if {$family eq "" || ![dict exists $targets $family]} {
    return ""
  }
  set master [[ord::get_db] findMaster $master_name]
  set area [cell_area $master]
  set lvt [regsub {_SL$} $master_name {_L}]
  # SLVT first goes to the same size in LVT, which has the same footprint
  if {$lvt ne $master_name && [lsearch -exact -index 1 [dict get $targets $family] $lvt] >= 0} {
    return $lvt
  }
  set choice ""
  foreach member [dict get $targets $family] {
    lassign $member member_area name
    if {$member_area < $area} {
      set choice $name
    }
  }
  return $choice
}

proc downsize_cells {margin} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {[downsize_pass $margin] < 100} {
      break
    }
  }
}

proc downsize_pass {margin} {
  set block [ord::get_db_block]
  set targets [downsize_targets]
  set area_before 0.0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach prefix $::downsize_skip_prefixes {
      if {[string match $prefix* $name]} {
        set skip 1
      }
    }
    if {$skip || [next_smaller $targets [$master getName]] eq ""} {
      continue
    }
    set pin [output_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set slack [pin_slack $pin]
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold ne "INF" && $hold < $::downsize_hold_floor} {
      continue
    }
    if {$slack > $margin + 5} {
      lappend candidates [list $slack $name]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "downsize: [llength $candidates] cells with more than [expr {$margin + 5}] ps at their outputs"

  set changed 0
  set saved 0.0
  for {set first 0} {$first < [llength $candidates]} {incr first $::downsize_batch} {
    set batch {}
    foreach candidate [lrange $candidates $first [expr {$first + $::downsize_batch - 1}]] {
      set name [lindex $candidate 1]
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set new [next_smaller $targets $old]
      if {$new eq "" || ![replace_cell $name $new]} {
        continue
      }
      lappend batch [list $name $old $new]
    }
    # Undo the cells that now miss, until none of the batch does
    while {[llength $batch]} {
      set kept {}
      set undone 0
      foreach change $batch {
        lassign $change name old new
        set pin [output_pin [$block findInst $name]]
        set slew [get_property $pin slew_max]
        if {[pin_slack $pin] < $margin || ($slew ne "" && $slew > $::downsize_slew_bound)} {
          replace_cell $name $old
          incr undone
        } else {
          lappend kept $change
        }
      }
      set batch $kept
      if {$undone == 0} {
        break
      }
    }
    foreach change $batch {
      lassign $change name old new
      set saved [expr {$saved + [cell_area [[ord::get_db] findMaster $old]] - [cell_area [[ord::get_db] findMaster $new]]}]
      incr changed
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "downsize: %d cells smaller or LVT, %.1f um2 less" $changed [expr {$saved / double($dbu * $dbu)}]]
  return $changed
}
