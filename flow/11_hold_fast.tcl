# Hold repair at the fast corner
set hold_corner ff
set hold_input 10_recover
set hold_stage 11_hold_fast
source flow/hold_repair.tcl
