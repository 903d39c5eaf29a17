# Clock gates copied beside their registers
#
# A gate of the RTL serves up to 769 registers spread over a lane's stage, and the tree built
# below it was three to five levels deep, so the gated registers parted from the rest high in
# the tree (run r24). Each copy takes one compact group of the registers, sits among them, and
# is a sink of the register tree like a leaf buffer. The copies share the gate's enable and
# test enable, so each is the same enable on fewer registers.

proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [inst_center [$iterm getInst]] $axis] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_by_place [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $ordered $half end] $size]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        error "clock gate [$gate getName] drives [[$iterm getInst] getName], not a register"
      }
      lappend sinks $iterm
    }
  }
  set groups [split_by_place $sinks $clock_gate_registers]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_copy_${index}_gclk"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $copy setLocation [expr {$sum_x / (2 * $count)}] [expr {$sum_y / (2 * $count)}]
    $copy setPlacementStatus PLACED
    set_dont_touch [get_cells [$copy getName]]
    incr index
  }
}
puts "clock gates: [llength $gates] gates, $copies copies, at most $clock_gate_registers registers each"
