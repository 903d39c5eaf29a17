# Scan chains in the order of their clock leaves, once the tree is built
#
# Each chain keeps its flops, but flops on one leaf net now follow each other, so that a
# shift step between two flops sees the skew of two leaves only where the chain moves on to
# the next leaf. Leaves are taken in the order in which the placed chain first reaches them.
# Stitched by location alone, about a quarter of the hold buffers sat on scan inputs.
set block [ord::get_db_block]

# Repair may have put buffers or inverter pairs between a flop and the next scan input
proc repeater_kind {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

proc scan_input_after {net} {
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
          return $iterm
        }
        set kind [repeater_kind $master]
        if {$kind ne ""} {
          lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc is_special_register {name} {
  foreach pattern $::scan_special_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set listing [open $build_dir/reports/scan_chains.txt w]
set chain 0
set hops_before 0
set hops_after 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # The chain as stitched
  set head [scan_input_after [$scan_in getNet]]
  if {$head eq ""} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
  set head_net [$head getNet]
  set members {}
  set seen [dict create]
  set current $head
  while {$current ne ""} {
    set inst [$current getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set current [scan_input_after [[$inst findITerm QN] getNet]]
  }

  # scan_out gets a buffer of its own for the new end. The repeaters that drove it from the
  # old end may drive functional loads too, so they are only cut off the port; those left
  # without loads go below.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set old_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver $iterm
    }
  }
  if {$old_driver eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  set old_box [[$old_driver getInst] getBBox]
  $port_buffer setLocation [$old_box xMin] [$old_box yMin]
  $port_buffer setPlacementStatus PLACED
  $old_driver disconnect
  [$port_buffer findITerm Y] connect $port_net
  set tail_load [$port_buffer findITerm A]

  # Leaves in order of first visit; a stable sort keeps the placed order within a leaf
  set leaf_rank [dict create]
  set keyed {}
  set previous_leaf ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]
    if {![dict exists $leaf_rank $leaf_name]} {
      dict set leaf_rank $leaf_name [dict size $leaf_rank]
    }
    if {$leaf_name ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf_name
    lappend keyed [list [dict get $leaf_rank $leaf_name] $inst $leaf_name]
  }
  set ordered [lsort -integer -index 0 $keyed]

  # No chain may end on a reset tree register
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0 && [is_special_register [[lindex $ordered $index 1] getName]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only special registers"
  }
  if {$index != $last} {
    set ordinary [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index [lindex $ordered $last]]
    set ordered [lreplace $ordered $last $last $ordinary]
  }

  # Stitch again
  foreach entry $ordered {
    [[lindex $entry 1] findITerm SI] disconnect
  }
  set previous $head_net
  set previous_leaf ""
  set position 0
  foreach entry $ordered {
    lassign $entry rank inst leaf_name
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$leaf_name ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf_name
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
  $tail_load connect $previous
  incr chain
}
close $listing

# Buffers and inverters that only fed a scan input before go
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[repeater_kind [[$inst getMaster] getName]] eq "" || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr buffers_removed
    }
  }
}
puts "scan reorder: $chain chains, leaf changes along the chains $hops_before before and $hops_after after, $buffers_removed idle buffers removed"
