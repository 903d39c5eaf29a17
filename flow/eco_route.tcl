# Timing repair on a routed design: only new and resized cells move, and only their nets are
# routed again. Sourced by the hold and setup repair stages, which give the repair command.
proc repair_routed {repair} {
  global build_dir signal_bottom_layer signal_top_layer
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }

  global_route -start_incremental
  uplevel #0 $repair

  set changed {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
}

# The scan enable tree above its trunks, held once the first routed repair has buffered it
proc hold_scan_enable_tree {} {
  set held 0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend next [[$inst findITerm Y] getNet]
          incr held
        }
      }
    }
    set nets $next
  }
  puts "scan enable: $held cells above the trunks held"
}
