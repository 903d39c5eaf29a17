# Scan chains stitched by location after a first global placement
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
