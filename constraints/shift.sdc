# Scan shift at 100 MHz, times in ps and loads in fF

set clock_period 10000
set constraints_dir [file dirname [info script]]
source $constraints_dir/clock.sdc
source $constraints_dir/derate.sdc
source $constraints_dir/boundary.sdc

# scan_en is a tester input like the others, not held: its tree to the scan flops' and clock
# gates' SE pins is timed for setup and hold within the tester's budget, the scan paths and
# the functional paths through the scan multiplexers both at 100 MHz, and the clock passes
# the gates through their SE pins as the timer sees them.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester budget on every port, scan_en included
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
