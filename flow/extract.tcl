# Parasitics of a routed layout by the open extractor, with the kit's rules and via resistances
source flow/settings.tcl
set layout_def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set tech [ord::get_db_tech]
foreach {name ohms} $cut_resistance {
  [$tech findLayer $name] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
