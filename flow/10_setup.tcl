# Slew, setup and hold repair at the slow corner on the routed design
source flow/settings.tcl
source flow/eco_route.tcl
read_checkpoint 9_route
read_timing_setup

read_spef $build_dir/9_route.spef
report_slack $build_dir/reports/10_setup_before.txt

# The scan enable's leaves were kept from the repairs until here. A few still drive their
# loads over the 320 ps slew limit (33 SE pins at sign-off in run r14), so this repair
# may size and buffer them too. Repair skips a net held constant, so the functional mode's
# case analysis on scan_en is lifted for it and set again after. The flow reads these slews
# lower than sign-off does (8 pins over, where sign-off found 33), hence the 25% margin.
set setup_repair_margin 5
repair_routed "unset_dont_touch \[get_cells scan_en_*\]
  unset_dont_touch \[get_nets scan_en_*\]
  unset_case_analysis \[get_ports scan_en\]
  repair_design -slew_margin 25
  set_case_analysis 0 \[get_ports scan_en\]
  repair_timing -setup -setup_margin $setup_repair_margin
  repair_hold $routed_hold_margin"
detailed_route -output_drc $build_dir/reports/10_setup_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1

write_checkpoint 10_setup
