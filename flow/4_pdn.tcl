# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source flow/settings.tcl
source $build_dir/outline.tcl
read_checkpoint 3_pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid spans the core, which stands in from the outline by the margin, so the straps and
# their vias end inside it. The tool counts offsets from the core's corner.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# A set of M5 straps runs down the middle of every channel, so each island's rails reach
# both nets. The other sets fall at a quarter pair apart, over the macros' M4 supply rails.
set channel_middle [expr {[lindex $column_left 0] + $macro_width + $channel_width / 2}]
set m5_pitch [expr {$pair_width / $m5_straps_per_pair}]
set m5_offset [expr {fmod($channel_middle - $m5_strap_width - $m5_strap_spacing / 2, $m5_pitch)}]
# A set of straps within a few microns of the west edge put its vias' M4 pads beside the
# header pins there (731 router faults in run r13), so the pattern starts one pitch later.
if {$m5_offset < $edge_strap_clearance} {
  set m5_offset [expr {$m5_offset + $m5_pitch}]
}
set m7_pitch [expr {$pair_width / $m7_straps_per_pair}]
set m7_offset [expr {fmod($channel_middle - $m7_strap_width - $m7_strap_spacing / 2, $m7_pitch)}]
if {$m7_offset < $edge_strap_clearance} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_pitch -offset [expr {$m5_offset - $core_left}]
# One more M5 pair near the west edge: the rails of the cells between the header pins and
# the first set ran 9 um to a strap, and the static drop there reached 3.85% (run r14).
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $die_width -offset [expr {$m5_west_strap_offset - $core_left}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_offset - $core_bottom}]
# The M7 straps are the supply pins, so they alone run on to the south and north edges.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_pitch -offset [expr {$m7_offset - $core_left}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart, where the kit's rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The macros' supply rails lie on M4, under the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 4_pdn
