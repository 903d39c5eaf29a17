# Layout settings for maardu_ecmp, by stage

# Design and files
set design maardu_ecmp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/maardu_ecmp.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set thread_count 8

# Views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set member_macro fakeram_256x128
set group_macro fakeram_256x64
set macro_lefs [list $platform_dir/lef/$member_macro.lef $platform_dir/lef/$group_macro.lef]

# LVT is the working flavor. SLVT and RVT are read so that any cell of the netlist
# or the SDC's driving cell links, but repairs may not pick them.
set slow_libs {}
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$member_macro.lib $platform_dir/lib/NLDM/$group_macro.lib

# The fast corner, for the last hold repair. The macros have one view, which serves both.
# The kit holds SIMPLE RVT at FF under two names, one a link to the other, so one is read.
set fast_libs {}
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_*.lib.gz]] 0]
  }
  lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_FF_nldm_*.lib]
}
lappend fast_libs $platform_dir/lib/NLDM/$member_macro.lib $platform_dir/lib/NLDM/$group_macro.lib
# The typical corner, for the final reports alone
set typical_libs {}
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib.gz]
  }
  lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_2*.lib]
}
lappend typical_libs $platform_dir/lib/NLDM/$member_macro.lib $platform_dir/lib/NLDM/$group_macro.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Floorplan
set site_name asap7sc7p5t
set utilization_target 0.62
set notch_width_share 0.40
set notch_height_share 0.45
set channel_width 3.0
set block_ring 1.0
set band_pin_halo 2.0
set spine_height_min 38.0
set band_width_min 20.0
set island_width 3.0
set island_height 3.0
set island_margin 0.3
set south_pair_columns 6
set north_pair_columns 3
set tiers 2
# Macros stacked in a column stand apart by a small gap: where they abutted, a pin at the top
# of the lower macro and one at the bottom of the upper lay too close for the router to reach
# both (32 spacing faults, all at such corners). The gap is a whole number of M4 tracks, and
# half of it parts the two group macros of a tier.
set tier_gap 0.96
# Rows, rails and straps stand clear of every edge of the outline, the notch's two included,
# so that a neighbour abutted there meets none of the block's shapes. Past a row's top and
# bottom edge the kit's cells draw their front-end layers 22 nm, the rails 9 nm and the strap
# vias on the rails up to 23 nm (r21's GDS). The floorplan rounds these 23 nm up to one site
# (0.054 um) across and one row (0.270 um) up and down.
set edge_margin 0.023

# Cells that the netlist does not hold yet. The scan swap is counted exactly from the
# flop masters. Tree, repair and hold buffers took 25.8% of the scan netlist's cell area in
# run r13 and 14.4% in r17, but only 12.0% in r21, which left 60.5% of the free area used.
# With hold repaired on extracted routes at three corners they took 13.8% in run r23, so
# the band is sized for 14% (13.3% in r24, the released layout: 61.7% used).
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tree_and_repair_allowance 0.14

# Macros
# Member table bank groups by south pair column, west to east, and the north block's columns.
set south_columns {BG0 BG0 BG1 BG1 BG2 BG2}
set north_columns {GROUP BG3 BG3}
set orientation(south,left) MY
set orientation(south,right) R0
set orientation(north,left) R180
set orientation(north,right) MX
# The group table pair's west macros face the west band, where the lanes that read them
# sit: with their pins in the channel, their wires crossed the macro on M6, the only
# horizontal layer over it, and global routing overflowed there.
set orientation(group,left) MX

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
# The south edge's pins stay below the M5 and M7 straps, which they met in the router's
# spacing rules at the edge
set pin_layers_vertical {M3 M3}
set pin_corner_margin 1.0
set clock_pin_layer M6

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.6
set m5_straps_per_pair 4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 1.0
set m7_straps_per_pair 2
set m6_m7_cut_pitch 0.078
set edge_strap_clearance 2.0
set m5_west_strap_offset 3.0
set supply_pin_layer M7

# Routing layers
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M4
set clock_top_layer M7
set supply_top_layer M7
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Scan chains and the scan enable tree
set scan_band_height 5.4
set scan_special_registers {*u_reset*}
# Enable tree levels from the SE pins up: name, tile half-width in um, loads, cell
set scan_tree_levels {
  {leaf 5.0 16 BUFx6f_ASAP7_75t_L}
  {branch 30.0 16 BUFx12f_ASAP7_75t_L}
  {trunk 80.0 8 BUFx16f_ASAP7_75t_L}
}
set scan_root_buffer BUFx16f_ASAP7_75t_L

# Placement
set place_density 0.70
set crossbar_cells {*u_crossbar.*}
set crossbar_region_size {}
set port_buffer_cell BUFx2_ASAP7_75t_L
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set setup_repair_margin 0
set wire_rc_script $platform_dir/setRC.tcl

# One corner a session, as sign-off times them: with both loaded, the clock gates' branches
# took the slow latency at the fast corner too, and repair saw 14,599 hold misses where
# sign-off found 302.
proc read_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_slow_views {} {
  read_views
}

proc read_fast_views {} {
  foreach lib $::fast_libs {
    read_liberty $lib
  }
}

proc read_typical_views {} {
  foreach lib $::typical_libs {
    read_liberty $lib
  }
}

proc read_checkpoint {name} {
  read_db $::build_dir/$name.odb
  read_views
  set_thread_count $::thread_count
}

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Settings of the clock tree and routing stages, kept apart so that a change there
# reruns only those stages
source [file dirname [info script]]/settings_route.tcl
