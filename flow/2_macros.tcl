# Macro rows by bank group, then taps
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 1_floorplan
set block [ord::get_db_block]

# Macros by master and hierarchy; flat names may use '.', '/' or escapes
set members {}
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq $member_macro} {
    if {![regexp {g_bank\[(\d+)\][./]u_bank_group[./]g_macro\[(\d+)\]} $name -> bank macro]} {
      error "member macro $name is not under g_bank\[G\].u_bank_group.g_macro\[M\]"
    }
    set member_inst(BG$bank,$macro) $inst
  } elseif {$master eq $group_macro} {
    if {![regexp {g_lane\[(\d+)\][./]u_group_copy[./]g_macro\[(\d+)\]} $name -> lane macro]} {
      error "group macro $name is not under g_lane\[L\].u_group_copy.g_macro\[M\]"
    }
    set group_inst($lane,$macro) $inst
  }
}
if {[array size member_inst] != 32 || [array size group_inst] != 8} {
  error "expected 32 $member_macro and 8 $group_macro, found [array size member_inst] and [array size group_inst]"
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# Within a bank group, macro 4c+2t+s sits in its pair column c, tier t counted from the
# spine and side s (0 west, 1 east), so the near tier holds macros 0, 1, 4 and 5.
set near_south [expr {$tiers - 1}]
foreach block_name {south north} {
  set columns [set ${block_name}_columns]
  set bottoms [set ${block_name}_tier_bottom]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set owner [lindex $columns $column]
    set first [lsearch $columns $owner]
    set left [lindex $column_left $column]
    set right [expr {$left + $macro_width + $channel_width}]
    for {set side 0} {$side < 2} {incr side} {
      set x [expr {$side == 0 ? $left : $right}]
      set orient $orientation($block_name,[expr {$side == 0 ? "left" : "right"}])
      if {$owner eq "GROUP" && $side == 0} {
        set orient $orientation(group,left)
      }
      for {set tier 0} {$tier < $tiers} {incr tier} {
        set from_spine [expr {$block_name eq "south" ? $tiers - 1 - $tier : $tier}]
        set y [lindex $bottoms $tier]
        if {$owner eq "GROUP"} {
          for {set half 0} {$half < 2} {incr half} {
            set lane [expr {2 * $tier + $half}]
            put_macro $group_inst($lane,$side) $x [expr {$y + $half * ($group_height + $tier_gap / 2)}] $orient
          }
        } else {
          set macro [expr {4 * ($column - $first) + 2 * $from_spine + $side}]
          put_macro $member_inst($owner,$macro) $x $y $orient
        }
      }
    }
  }
}

# Taps: the rows already keep clear of the blocks, so no halo is cut here
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

write_checkpoint 2_macros
