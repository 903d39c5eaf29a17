# Pins: headers west by lane, results and clock east at the spine, configuration and test south
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 2_macros
set block [ord::get_db_block]

# Port bits by name, with the lane of each lane bus bit
set lanes [llength [get_ports hdr_valid*]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    lappend bits($bus) [list $bit $name]
  } else {
    set bits($name) [list [list 0 $name]]
  }
}
proc bus_pins {bus {lane -1}} {
  global bits lanes
  set sorted [lsort -integer -index 0 $bits($bus)]
  if {$lane < 0} {
    return [lmap entry $sorted {lindex $entry 1}]
  }
  set width [expr {[llength $sorted] / $lanes}]
  return [lmap entry [lrange $sorted [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]] {lindex $entry 1}]
}

# Spread a run of pins evenly over an edge segment, alternating the two layers
proc spread_pins {pins edge low high layers} {
  global die_width die_height
  set step [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    set layer [lindex $layers [expr {$index % 2}]]
    if {$pin eq "clk"} {
      set layer $::clock_pin_layer
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Headers: each lane takes its own quarter of the west edge, lane 0 at the south end
set lane_height [expr {$die_height / $lanes}]
set planned {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach field {valid flow_label dst next_header bytes group} {
    lappend pins {*}[bus_pins hdr_$field $lane]
  }
  set low [expr {max($lane * $lane_height, $pin_corner_margin)}]
  set high [expr {min(($lane + 1) * $lane_height, $die_height - $pin_corner_margin)}]
  spread_pins $pins west $low $high $pin_layers_horizontal
  lappend planned {*}$pins
}

# Results at the spine's east end, lane 0 lowest, with the clock between lanes 1 and 2
set pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend pins clk
  }
  foreach field {valid next_hop port member hash} {
    lappend pins {*}[bus_pins res_$field $lane]
  }
}
spread_pins $pins east [expr {$spine_bottom + $pin_corner_margin}] [expr {$spine_top - $pin_corner_margin}] \
  $pin_layers_horizontal
lappend planned {*}$pins

# Configuration, then reset and test, on the west band's share of the south edge
set pins {}
foreach bus {cfg_in_valid cfg_in_ready cfg_in_data cfg_in_last cfg_out_valid cfg_out_ready cfg_out_data cfg_out_last
             rst_n scan_en scan_in scan_out} {
  lappend pins {*}[bus_pins $bus]
}
spread_pins $pins south $pin_corner_margin [expr {$band - $pin_corner_margin}] $pin_layers_vertical
lappend planned {*}$pins

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $planned [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

write_checkpoint 3_pins
