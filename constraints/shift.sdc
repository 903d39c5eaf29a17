# Scan shift at 100 MHz, times in ps and loads in fF

set clock_period 10000
set constraints_dir [file dirname [info script]]
source $constraints_dir/clock.sdc
source $constraints_dir/derate.sdc
source $constraints_dir/boundary.sdc

# Shift holds scan_en high, so every flop loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester budget on every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
