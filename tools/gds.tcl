# GDS of the final layout, with the cells' own layouts merged in. The fakeram macros
# ship no layout, so they stay as empty cells of their LEF size.
source flow/settings.tcl
read_checkpoint final

set cell_layouts {}
foreach flavor {R L SL} {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram_.*} \
  $build_dir/final.gds
