# Fill, the final database and netlist
source flow/settings.tcl
read_checkpoint 11_hold_typical
read_timing_setup

# Filler of every flavor in use (taps are RVT, cells LVT and SLVT). Decap cells would have
# to go in before detailed routing, since their metal can break spacing to routed wires.
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Parasitics and the final reports follow from the DEF, in sessions of their own
write_checkpoint final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
