# Hold repair at the typical corner, where the input registers' hold can be the thinnest
set hold_corner tt
set hold_input 11_hold_fast_again
set hold_stage 11_hold_typical
source flow/hold_repair.tcl
