# Scan enable buffer tree over the timing-driven placement. Built on the first placement,
# its leaves lost their loads to the second one, and repair then drove four enable pins
# 88 um apart from one small buffer (run r15).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan enable tree: at each level one buffer for each tile of loads, and a root beside the port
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
$scan_enable setDoNotTouch 0
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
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
set scan_pins 0
set stray_pins 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "scan_en"} {
      incr scan_pins
    } else {
      incr stray_pins
    }
  }
}
if {$stray_pins > 0} {
  error "scan enable: $stray_pins SE pins are not on scan_en itself, $scan_pins are"
}
set inputs $enable_loads
set level_count 0
foreach level $scan_tree_levels {
  lassign $level name tile loads master
  set inputs [buffer_tree_level $scan_enable $inputs $tile $master scan_en_$name $loads]
  puts "scan enable: [llength $inputs] $name buffers"
  incr level_count
}

# Root beside the port
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_root_buffer] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
foreach input $inputs {
  $input disconnect
  $input connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [$pin_box yMin]
$root setPlacementStatus PLACED
incr level_count
puts "scan enable: [llength $enable_loads] loads, [llength $inputs] top buffers under the root, $level_count levels"

foreach inst $held_cells {
  $inst setDoNotTouch 1
}

# Repairs leave the tree below the root alone. The root's own net reaches every trunk across
# the die, and one buffer drove it at 1.4 ns of slew once routed (run r25a), which placement's
# estimates did not show. So the root and its net stay free until the first repair on the
# routed design, which then holds them too.
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_(leaf|branch|trunk)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
global_connect
