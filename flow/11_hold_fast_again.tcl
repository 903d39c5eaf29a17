# Hold repair at the fast corner once more, on the extracted routes of the first pass. Its delay
# cells were timed on estimated wires, and routed they gave up to 5 ps less: an input ended at
# 3.6 ps of FF hold slack (trials x31 and x32).
set hold_corner ff
set hold_input 11_hold_fast
set hold_stage 11_hold_fast_again
source flow/hold_repair.tcl
