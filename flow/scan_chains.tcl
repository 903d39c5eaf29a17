# Scan chains stitched by location, and the scan enable's buffer tree, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops in serpentine order: bands of a few rows, west to east and back
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [inst_center $inst] x y
    set band [expr {int($y / (2.0 * $scan_band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan: $flop_count flops in $chain_count chains of at most $chain_length"
if {$chain_length > 1000} {
  error "scan chains of $chain_length flops are over 1000"
}

# Chains and their list
set listing [open $build_dir/reports/scan_chains.txt w]
set tie_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # No chain may end on a reset tree register: swap it with the nearest ordinary flop.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set special 0
    foreach pattern $scan_special_registers {
      if {[string match $pattern [lindex $members $index 2]]} {
        set special 1
      }
    }
    if {!$special} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only special registers"
  }
  if {$index != $last} {
    set ordinary [lindex $members $index]
    set members [lreplace $members $index $index [lindex $members $last]]
    set members [lreplace $members $last $last $ordinary]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach member $members {
    set inst [lindex $member 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    puts $listing "$chain $position [lindex $member 2]"
    incr position
  }

  # The port's buffer, which drove a tie cell's low level, now takes the chain's end.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set driver_input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set old_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_cells [$iterm getInst]
    }
  }
}
close $listing

# Tie cells left without a load go
foreach inst [lsort -unique $tie_cells] {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Scan enable: one leaf buffer for each small tile of loads, one branch buffer for each
# large tile of leaf buffers, all driven from the port. Repair sizes the root's wire later.
proc cluster_by_tile {iterms tile} {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set span [expr {2.0 * $tile * $::dbu}]
    dict lappend groups "[expr {int($x / $span)}],[expr {int($y / $span)}]" $iterm
  }
  return $groups
}
proc buffer_tree_level {source_net loads tile master prefix max_loads} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set inputs {}
  set index 0
  set groups {}
  dict for {tile_key members} [cluster_by_tile $loads $tile] {
    set ordered [lsort -command compare_x $members]
    for {set first 0} {$first < [llength $ordered]} {incr first $max_loads} {
      lappend groups [lrange $ordered $first [expr {$first + $max_loads - 1}]]
    }
  }
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $buffer setLocation [expr {$sum_x / (2 * $count)}] [expr {$sum_y / (2 * $count)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $source_net
    lappend inputs $input
    incr index
  }
  return $inputs
}
# A dense tile splits into neighbours of at most max_loads loads, west to east
proc compare_x {first second} {
  return [expr {[lindex [inst_center [$first getInst]] 0] - [lindex [inst_center [$second getInst]] 0]}]
}

# Buffers that placement's repair put on the enable are taken out first, so the tree is
# built once, over all of its loads.
set scan_enable [$block findNet scan_en]
set enable_loads {}
set frontier [list $scan_enable]
set buffers {}
set removed 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        lappend buffers $inst
      } else {
        lappend enable_loads $iterm
      }
    }
  }
  set frontier $next
}
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst [lreverse $buffers] {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan enable: $removed buffers of placement's repair removed"
set leaf_inputs [buffer_tree_level $scan_enable $enable_loads $scan_leaf_tile $scan_leaf_buffer scan_en_leaf \
  $scan_leaf_loads]
set branch_inputs [buffer_tree_level $scan_enable $leaf_inputs $scan_branch_tile $scan_branch_buffer scan_en_branch \
  $scan_branch_loads]
puts "scan enable: [llength $enable_loads] loads, [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"

# Repairs keep the tree as it is built; the port's own net stays free for them
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
global_connect
